=================================================
Top placement: partial blockages in SRAM channels
=================================================

Run ``top_legalize_channel_partial`` on the top netlist of commit 349e042,
from the power grid database of the top, through timing-driven global
placement and legalization only.

1. Cause
========

A partial placement blockage at 60% density was put over each of the eight
bank port channels (14 um between the two SRAMs of a pair, less the 1.08 um
halos and the row end caps), to keep other logic from crowding the bank
ports. The legalizer treated the blockages as full: cells that global
placement had put in the channels were pushed out, up to 52 um::

   average displacement        6.4 u
   max displacement           51.6 u
   delta HPWL                   30 %

A blockage that also covers the row end caps fails ``check_placement``.

2. Fix
======

The channels carry no blockage. The halo of 1.08 um, by which rows are cut
round every macro, is the only keep-out. The bank ports still fill their own
channels, because they connect to the SRAM pins on both sides
(``reports/place.modules.rpt`` of the top).

3. Result
=========

The legalization figures with and without the blockages are listed below.

========================  =============  ==============
Figure                    No blockage    60% blockage
========================  =============  ==============
Average displacement      0.2 um         6.4 um
Largest displacement      85.4 um        51.6 um
HPWL growth at legalize   1%             30%
========================  =============  ==============

Timing was not taken in these runs.
