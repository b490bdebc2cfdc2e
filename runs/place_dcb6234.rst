======================================
Placement of the finished RTL, dcb6234
======================================

Runs ``tile_place_dcb6234`` and ``top_place_dcb6234`` place both levels
from the netlists of commit dcb6234, the first with the finished tile
sequencer and the new norm unit (``make synth place``, 4 threads). Timing is
at SS with scan flops, 5% OCV, uncertainty and ideal clocks. The top reads
the timing views of the placed tile.

1. Result
=========

The figures are compared with the first placement of commit 349e042 in the
table below.

==============================  ===============  ===============
Figure                          349e042          dcb6234
==============================  ===============  ===============
Tile synthesized cells          58,948           60,371
Tile placed cells               62,837           64,304
Tile die                        152.9 x 103.1    155.5 x 104.2 um
Tile WNS / TNS                  +9.1 / 0 ps      +4.8 / 0 ps
Tile SLVT share (placed)        17.8%            12.8%
Top placed own cells            30,893           31,383
Top die                         640.7 x 407.4    651.0 x 409.6 um
Top WNS / TNS                   +9.4 / 0 ps      -31.0 / -52.5 ps
Top SLVT share (placed)         6.4%             5.5%
==============================  ===============  ===============

Both levels are within the placed target of -37 ps. ``signoff run --early``
passes lock, placement (taps), sdc, constrained and exceptions at both levels,
and the floorplan check passes 13 of 13 items on the tile and 51 of 51 on the
top.

2. Worst paths
==============

The tile's worst path now lies in the update-scalar multiplier of the norm
unit (``u_normrot.u_upd.x_tau_q`` to ``u_mul.sum_q``, a chain of seven full
adders), with +4.8 ps.

The top's two worst paths are both on the channel and weight ports:

* ``u_chan_feeder.in_user[13]`` to ``u_chan_feeder.chan_ready``: the tag
  compare and the next-ready decision in one cycle, 14 cells and two
  rebuffers, -31.0 ps.
* ``m_axis_wgt_tready`` to ``u_wgt_gather.job_sent``: the port's 370 ps
  budget leaves 345 ps for a path that crosses from the east edge into the
  gather's job counter.

Both are RTL fixes for the next pass: register the tag compare one cycle
ahead of the ready decision, and take ``job_sent`` from the skid buffer's
registered state rather than from the port.
