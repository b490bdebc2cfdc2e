=============================
Top placement: first full run
=============================

Run ``top_place_first`` against ``top_place_channel_soft``, both on the top
netlist of commit 349e042 (22,657 cells before placement) with the tile
views of ``tile_place_ports_pinned``, at SS with scan flops, 5% OCV and ideal
clocks.

1. Cause
========

In the first full run the register port logic (``u_csr_port`` and
``u_csr_regs``) was placed in the 8 um channel between the lower tiles 5 and
6, below the spine, where the plan keeps the register file in the centre
strip. Soft blockages over the six channels between tiles kept logic out of
them and moved both modules about 30 um north, to the lower edge of the
spine. They also lengthened the scan input nets that reach the upper tiles
through the same channel, and the worst path missed::

   -26.5      8  scan_in[6]      u_tile_3/scan_in[0]

2. Fix
======

The soft blockages are taken out. The register port front end stays close
to its pins at the south edge, which its 1.8 ns budget on ``cfg_clk``
allows, and the scan nets keep their buffers in the channel.

3. Result
=========

The figures of both runs are listed below. Slack is after repair and
legalization.

==============================  ==============  ==============
Figure                          Soft blockages  No blockages
==============================  ==============  ==============
WNS / TNS                       -26.5 / -26.5   +9.4 / 0 ps
Hold WNS (ideal clock)          +29.8 ps        +29.9 ps
``u_csr_regs`` rows (y)         115 to 127 um   87 to 111 um
Cells / cell area               30,946 /        30,893 /
                                5,283 um2       5,278 um2
Global route overflow           0 tracks        1 track
==============================  ==============  ==============

The two worst paths of ``top_place_first`` are the scan inputs of the far
upper tile (``scan_in[7]`` and ``scan_in[6]`` to ``u_tile_3``, +9.4 and
+9.7 ps), which cross about 580 um of the die on the 30% budget of the test
ports in mode ``func``. Before repair the top missed by 472 ps on two scan
links of chain 16, which end at the register port, and by 126 ps on the
reset pipeline to the bank ports (``tile_reset_n`` to
``u_bank_port_4.tile_read[0]``, 8 levels). The upper tiles' views are those
of a placed tile with an ideal clock, so the top's figures are estimates
until the tile has its clock tree.
