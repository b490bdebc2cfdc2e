===============================================
Sixth closure round: lane clock gate and trunk
===============================================

The fifth round left the bench time as the last open item that no fault of
the sign-off command explains: the eleven bench runs took 30 to 42 s of CPU
against the 40 s that sign-off asks, with no margin on a loaded machine
(*Bench run time*). This round gates the lanes' clock, which takes the
simulator's evaluation of idle lanes away, lays out both levels again, and
rebuilds the top's clock below the trunk, which the changed tile had pushed
past its insertion target. Both levels were laid out by ``make layout`` on
8 threads from commit 508ac4f, run ``closure_6``; the stage figures are in
``runs/runs.csv``.

1. Lane clock gate
==================

The lanes and the sequencer's lane fields from stage 2 on moved to
``lane_clk``, behind one clock gate enabled while an issue of the last
eight cycles was busy (commit e38b9ed, *Shiraz-BDP specification*,
section 2.2). An assertion in ``bdp_tile`` checks that a lane stops only
with zero products and sums (commit 653e366); a history one issue too short
fails it in four of the eleven runs, where every bench check had passed.
The change was read by a reader who had not written it, who bound an
ungated copy of the lanes into every tile and found no register that
differed in any cycle of the eleven runs (*Shiraz-BDP design review*,
section 4). The eleven runs take 12% to 15% less CPU (*Bench run time*,
section 5).

The tile's synthesized netlist holds 14,318 registers (14,311 before) and
87 clock gates, and its area is 10,173.8 um2 (10,201.3 um2 before). The
layout figures are listed below against run ``closure_5``.

===========================  ===============  ===============
Tile, flow figures           ``closure_5``    ``closure_6``
===========================  ===============  ===============
Cells                        73,253           72,710
Cell area                    11,875.9 um2     11,866.7 um2
Routed utilization           75.9%            75.8%
SLVT share                   16.7%            12.8%
Setup, hold (ps)             +14.9, +8.6      +10.8, +9.8
Insertion at SS, mean (ps)   246.8            249.5
Insertion at SS, latest      267.8            270.0
===========================  ===============  ===============

The first layout of commit e38b9ed also held a gate in front of each
reflector buffer's 32 entry gates, enabled in write cycles, which saved
about 1.5 s more of the bench. The tree builder balanced every register to
the entries behind two gates in series: the tile's mean insertion at SS
rose to 259.2 ps and its latest register to 282.8 ps, and the top's latest
register to 649.9 ps against its 620 ps target. Commit bbe6a4a took that
gate out again.

2. Top clock below the trunk
============================

With the lane-gated tile the top's latest register came to 662.3 ps at SS
and its spread to 45.5 ps, against 620 ps and 45 ps. The tree builder ran
with each tap as a clock of its own and the tiles' clock pins among the
sinks, and it balanced every register of a column against a tile pin three
or four levels down its tree plus the tile's latest register from the
Liberty view. The tile pins came from the builder at 100 to 119 ps after
their tap (83 to 94 ps in ``closure_5``), and the registers followed them.

``detach_tile_clocks`` (``flow/shiraz_bdp/trunk.tcl``) now takes the tile
pins off their taps while the builder runs, and ``attach_tile_clocks`` puts
them back on the tap nets after the taps are trimmed, where
``balance_tile_pins`` brings them to the arrival that the tile's mean
insertion needs, as before. The changes this brought with it are listed
below.

* Without the tile pins the builder's trees differ in depth from column to
  column: one tap's registers came 80 ps before the others'. A tap may now
  take up to three trim buffers in series, in 35 measured trims from 0 to
  82.1 ps, and the taps' means lie within 8.5 ps.
* The nearest ungated tree nets to some SRAMs now lie among their bank
  ports' registers, over 90 um away, so an SRAM clock may reach 150 um.
  A 150 um stub on a tree net made the registers below that net the top's
  latest by about 10 ps (the bank input registers of
  ``u_bank_port_2``), so a net farther than 60 um drives the SRAM's buffer
  from beside its own driver.
* Trunk nets, the tile pins' delay buffers among them, are held and left
  out of the SRAM clocks' candidates.

The own insertion check on the final top reads the figures below.

======  ======================  ======================  ======================
Corner  Latest register         Spread                  Tile pins, mean
======  ======================  ======================  ======================
SS      596.2 ps (620)          39.1 ps (45)            343.5 ps
TT      451.1 ps (470)          28.2 ps (35)            264.7 ps
FF      367.5 ps (390)          20.9 ps (30)            219.8 ps
======  ======================  ======================  ======================

A tile's registers, at its pin plus its mean insertion, lie within 22.9 ps
of the mean of the top registers on its signals at SS (limit 30 ps; 11.1 ps
in ``closure_5``), since the pins are brought to the mean of all four taps.

3. The port path into the skid buffer
=====================================

With the new tree the routed repair left ``m_axis_wgt_tready`` into the
weight skid buffer's ``main_data`` at -4.0 ps in the flow, the path that
was thin in every earlier round. Its port net carried two hold buffers
(18.0 and 15.2 ps at SS), and every hold path through the first kept
20.9 ps of slack at FF against the buffer's 8.6 ps. The route stage now
ends with ``trade_hold_for_setup`` (``flow/common.tcl``): on each path that
still misses setup, the first hold buffer whose hold paths keep the route
margin (5 ps) without it goes out, and detailed routing wires the merged
net. A second routed repair after the trade padded 112 more endpoints for
hold, so only the merged nets are routed. On the top it took out one
buffer::

    eco: hold17013 out, setup -4.0 ps, hold through it 20.9 ps, its delay 8.6 ps
    post_route: 0 router markers left after timing repair

The tile has no setup miss after the repair, and its layout is byte for
byte the same with the procedure in the flow.

4. Figures
==========

The top's flow figures are listed below against run ``closure_5``.

===========================  ===============  ===============
Top, flow figures            ``closure_5``    ``closure_6``
===========================  ===============  ===============
Cells                        46,360           49,402
Cell area                    6,654.1 um2      6,872.2 um2
Setup, hold (ps)             +2.3, +9.5       +10.6, +10.8
Latest register at SS        619.8 ps         596.2 ps
Register spread at SS        34.6 ps          39.1 ps
===========================  ===============  ===============

Global routing leaves two gcell edges two tracks over at the top's final
stage, with free tracks beside them; detailed routing ends with no marker.

5. Trials
=========

The trials below ran on the working tree's build folder, each on the top
of the one before, and are not reproducible from one commit. Figures are
the flow's and the own insertion check's at SS.

=============================================  =========  =======  ========
Top trial                                      Latest     Spread   Setup
=============================================  =========  =======  ========
Tile pins in the builder, lane-gated tile      662.3 ps   45.5 ps  +2.1 ps
Tile pins off, two trims, SRAM reach 150 um    593.0 ps   49.5 ps  +10.6 ps
Up to three trims                              606.6 ps   48.9 ps  +2.4 ps
Builder skew limit 15 ps in place of 25 ps     no change  -        -
Far SRAM clocks buffered at their source       596.2 ps   39.1 ps  -4.1 ps
Hold buffer traded (final)                     596.2 ps   39.1 ps  +10.6 ps
=============================================  =========  =======  ========

The builder's trees already held 5 to 12 ps of skew, so its limit changed
nothing. One tile trial put each lane behind a gate of its own, with a fifth gate
for the sequencer's lane fields: the tree stage's latency rose to 293 to
309 ps against 270 to 290 ps with one gate, and it was dropped.

6. Sign-off
===========

The tile's whole run ``signoff_tile6`` (commit 653e366, ``-j 7``, beside
the top's layout runs) gives SIGNOFF PASS with 27 groups::

    figures: bench_job_cycles=4626 synth_cells=66298 die_area_um2=16208 core_area_um2=15652 cell_area_um2=11867 wire_length_um=4.2796e+05 power_mw=43.989 period_ns=0.74 setup_slack_ns=0.01772 hold_slack_ns=0.00965 timed_endpoints=57330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS bdp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Coverage is 99.50% of lines and 98.71% of branches, mutants 96.7% and 95%,
the bench 28.7 s of CPU, the port-register skew 8.6 ps and the tile's drop
0.38%.

The top's whole run ``signoff_top6`` (commit 508ac4f, ``-j 12``) was
stopped during drc, after 26 minutes, by the machine running out of
memory, while the clean clone below started its own sign-off runs beside
it. Every group it had finished passed but ir (2.80% on ``VDD`` and 2.65%
on ``VSS``, the open 'tool:' item), among them slack, electrical,
clocks, lvs, routing, gatesim, mutants (93.3% and 90%) and the bench
(29.9 s). The make of the own checks also rewrote the top's final
database, DEF, netlist and SPEF during that run, with the same bytes, since
a comment in the top's settings had changed. No figure of that run is in
``runs/signoff.csv``.

Run ``clean_signoff_16c3a71`` is ``make signoff SIGNOFF_THREADS=14
THREADS=8`` in a clean clone of commit 16c3a71, with an empty home folder,
on the machine that the stopped run had shared; it took 1 h 35 min and
ended with status 2. Both levels' final DEF, GDS and netlists are byte for
byte those of the working tree. The tile gives SIGNOFF PASS with 27 groups
(bench 25.9 s). The top passes 27 groups and fails two::

    figures: bench_job_cycles=4626 synth_cells=22739 die_area_um2=2.6665e+05 core_area_um2=2.6209e+05 cell_area_um2=6872.2 wire_length_um=6.7478e+05 power_mw=459.68 period_ns=0.74 setup_slack_ns=0.017609 hold_slack_ns=0.007138 timed_endpoints=43190 exceptions=14 excepted_endpoints=256 max_delays_ns=0.74
    SIGNOFF FAIL shiraz_bdp (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

ir is the open 'tool:' item (2.80% on ``VDD`` and 2.65% on ``VSS``). The
record check compares the run's figures with ``runs/signoff.csv``, which
still held the top's figures of run ``closure_5``: cell area 6,872.2 um2
against 6,654.1 um2 recorded (within 133 um2) and wire length 674,780 um
against 655,720 um. The whole run ``signoff_top7`` on the working tree,
with ``--record``, writes the new figures. The top's setup slack is
+17.6 ps and its hold slack +7.1 ps, the port-register skew 21.1 ps,
coverage 99.51% and 98.80%, mutants 93.3% and 90%, the bench 24.6 s and
the power 459.7 mW.

Every own check of ``make signoff`` passes in that clone: the equivalence
of both final netlists, the scan shift through all 18 chains, the
four-state reset checks, and the layout reports and the drop listed below.

===============================  ============================================
Own check                        Result
===============================  ============================================
SLVT share                       tile 12.8%, top 8.2% (limit 35%)
Tile utilization                 75.8% (65 to 76%)
Port-register skew               tile 9.0 ps, top 21.1 ps at SS (37 ps)
Insertion and spread             section 2, every corner within target
Clock-tree slew                  within limits at every corner
Flat timing                      setup +10.6 ps (``func`` SS), hold +5.8 ps
                                 (FF); accumulator loops +30.5 ps and
                                 +51.2 ps; scan outputs +30.3 ps
Static IR drop of the top        1.66% on ``VDD``, 1.56% on ``VSS`` (2.0%)
===============================  ============================================

The drop map is ``doc/images/shiraz_bdp_ir.png`` (``make images-ir`` in
that clone).

The whole run ``signoff_top7`` (working tree of commit 867076a, ``-j 14``,
``--record``, 53 minutes, the last 20 beside CI) ran on the same layout
and wrote the top's figures to ``runs/signoff.csv``::

    figures: bench_job_cycles=4626 synth_cells=22739 die_area_um2=2.6665e+05 core_area_um2=2.6209e+05 cell_area_um2=6872.2 wire_length_um=6.7478e+05 power_mw=459.68 period_ns=0.74 setup_slack_ns=0.017609 hold_slack_ns=0.007138 timed_endpoints=43190 exceptions=14 excepted_endpoints=256 max_delays_ns=0.74
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its bench read 24.7 s, its mutants 93.3% and 90% with the four survivors
argued in ``runs/verification.rst``, and its ir the same 2.80% and 2.65%.
The clean clone's ``make signoff`` was not run again after this record.
