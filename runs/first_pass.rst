=====================================
First full pass to GDS, both levels
=====================================

This pass takes both levels from the netlists of the frozen RTL through
clock trees, routing, an engineering change for test-mode hold, fill and
GDS, and runs the sign-off command whole on each level in both modes. The
layouts are built by ``make layout`` (4 threads) from commit 21ea429, and
the tile's views at SS, TT and FF are written from its routed and
extracted database, one corner a session. The figures below are from
those builds, the whole sign-off runs ``signoff_tile`` and
``signoff_top``, and ``make signoff-reports``.

1. Stages
=========

The flow's stage figures follow in the table below. Timing is at SS with
5% OCV and uncertainty, with the fast corner loaded for hold. Placement
and global route time on estimated wires, the final row on the extracted
SPEF. Overflow is the global router's count of tracks over the adjusted
capacity, and DRC the router's markers left after its last repair.

=======================  =====  ==========  ========  ========  ========  ===  ==========  ======
Run                      Stage  WNS (ps)    TNS (ps)  Hold      Overflow  DRC  Area (um2)  Cells
=======================  =====  ==========  ========  ========  ========  ===  ==========  ======
``tile_first_pass``      place  +4.8        0         -7.1      8         -    10,583      64,304
``tile_first_pass``      cts    +7.3        0         +10.0     -         -    10,984      68,317
``tile_first_pass``      grt    +12.2       0         +10.0     5         -    11,102      69,608
``tile_first_pass``      final  +14.5       0         +5.7      23        0    11,102      69,608
``top_first_pass``       place  -86.3       -373.8    +30.3     1         -    5,286       31,170
``top_first_pass``       cts    -181.8      -2,734.3  +6.3      -         -    5,592       34,651
``top_first_pass``       grt    -38.0       -251.4    +10.7     6         -    6,647       47,285
``top_first_pass``       final  -2.5        -2.5      +11.3     9         0    6,687       47,806
=======================  =====  ==========  ========  ========  ========  ===  ==========  ======

Detailed routing starts from a global route whose last overflow lies on
5 to 23 gcell edges that all have free tracks; the router then ends with
no marker at both levels. The top's own cells grow from 31,170 placed to
47,806 at the end, mostly buffers for nets into and over the tiles
and hold buffers at the tiles' pins.

2. Clock trees
==============

The tile's tree is built from LVT buffers with M5 wire values and a skew
bound of 20 ps. Its insertion delay from the ``core_clk`` pin to the
registers is given below in ps, as measured on the routed tile by the
insertion report.

==========  ======  ======  ======
Corner      Min     Mean    Max
==========  ======  ======  ======
SS          249.4   262.5   279.6
TT          186.4   193.3   205.2
FF          148.6   154.3   164.3
==========  ======  ======  ======

At the top, the tiles' clock pins are reached 317 to 335 ps after the
clock port at SS, so that each tile's registers, taken as its pin plus its
mean insertion delay, lie within 16.1 ps of the top registers on its
paths. The top's own registers see the clock 587.6 ps after the port on
average at SS and 355.0 ps at FF.

At the top, the tree builder balances the tiles' clock pins with the
insertion delay that their Liberty gives. The SRAM clock pins are taken
off the net while the tree is built. Each is then driven by a buffer of
its own, fed from the ungated tree net that brings it closest to 60 ps
ahead of its bank input registers (review finding R8). The leads reached
after the tree lie between 25.0 and 68.7 ps (report
``sram_clocks.rpt`` of the clock tree stage). The router's hold repair
then put 115 hold buffers on 115 of the 2,208 SRAM input pins
(``scripts/sram_hold_buffers.py`` on the final netlist), against the two
to six a pin that finding R8 foresaw without the lead.

3. Sign-off runs
================

Run ``signoff_tile`` is the whole run of the tile's configuration on its
final layout (``signoff run signoff/bdp_tile.toml -j 8 --record``, 59
minutes). It ends in SIGNOFF PASS with 26 checks passed and 8 not
applicable. A first whole run on the same layout failed structure alone,
on the tile's ``test_mode`` input, which has no load inside the tile; it is
now listed with that reason. Its main figures are given below.

==============================  ==========================================
Figure                          Tile
==============================  ==========================================
Setup slack, worst corner       +16.8 ps (func, SS)
Hold slack, worst corner        +4.8 ps (func and shift, FF)
Clock latency and skew          261.8 ps, 28.3 ps; port skew 8.5 ps
Clock-pin slew at TT            31.3 ps
Power, workload                 42.2 mW (clock 6.3 mW, leakage 0.12 mW)
Static IR drop                  0.39% (2.7 mV), fed over its M6 pins
DRC, LVS, routing               clean (router markers 0)
Bench, coverage, mutants        14 of 14 items; 99.55% lines, 98.73%
                                branches; 96.7% and 90% of mutants
==============================  ==========================================

Run ``signoff_top`` is the first whole run of the top's configuration on
its final layout (``signoff run signoff/shiraz_bdp.toml -j 8 --record``,
started with an empty pending list). It ends in SIGNOFF FAIL with 24
checks passed and 5 failed. Its check results are given below. It took
over 160 minutes, most of them in the layout checks, which read
3.3 million filler cells.

===============  ==========================================================
Check            Result
===============  ==========================================================
lock, size,      pass
structure,
design
equiv, rtl       pass, final and synthesized netlists against the RTL
bench, coverage  pass: 15 of 15 items, 99.55% lines, 98.75% branches
mutants          pass: 93.3% of all, 90% of control mutants
gatesim          fail, 0 of 22: every run from a random or all-ones start
                 stopped at time 0 on the tile assertion ``start_alone``
crossings        fail, 4 of 5: ``reset/core_rst_n`` reaches 427 flops
placement, grid  pass
lvs, drc         pass
power            pass
parasitics,      pass
corners, macros
slack            pass, 45 of 45: setup +179.7 ps (func, SS), hold +4.6 ps
                 (shift, FF), +16.4 ps (func, FF)
electrical       fail, 11 of 13: 40 ``scan_en`` pins at 354 ps slew at SS
clocks, sdc,     pass
constrained,
exceptions
ir               fail, 0 of 2: 3.31% on VDD and 3.12% on VSS, limit 2%
routing          pass
levels           fail: the tile's GDS differs from the one its run passed
record           figures written to ``runs/signoff.csv``
===============  ==========================================================



4. Own checks
=============

The project's own checks ran on the same final layouts (``make
equiv-final scan-sim xsim signoff-reports``). Their results are given
below.

====================================  ==========================================  ======
Check                                 Result                                      Status
====================================  ==========================================  ======
Final netlists against the RTL        equivalent at both levels, ``scan_en`` and  pass
                                      ``test_mode`` at 0, scan outputs left out
Scan shift, tile                      2 chains of 6,716 flops, pattern checked    pass
                                      bit by bit; a chain cut on purpose fails
Scan shift, top                       18 chains (16 through the tiles, 8,891 and  pass
                                      63 flops in chains 16 and 17); a chain cut
                                      on purpose fails
Four-state reset, tile                5 control outputs known after reset; with   pass
                                      reset held off 7 stay unknown
Four-state reset, top                 3 control outputs known after reset         pass
SLVT share                            tile 15.5%, top 7.8% (limit 35%)            pass
Tile utilization                      70.9% (65 to 76% accepted)                  pass
Port-register skew                    tile 9.2 ps, top 22.8 ps (limit 37 ps)      pass
Insertion delay and tile alignment    tiles within 16.1 ps of the top registers   pass
                                      on their paths (limit 30 ps)
Clock-tree slew                       worst 57.3 ps at TT on the top, 50.4 ps on  pass
                                      the tile (limit 60 ps at TT)
Flat timing, func                     setup -24.2 ps at SS, hold +14.4 ps at SS,  fail
                                      +5.7 ps at FF
Flat timing, shift                    setup +473 ps, hold +4.9 ps at FF           pass
Accumulator loops, 32                 setup +33.0 to +57.5 ps at SS, hold +62.6   pass
                                      ps or more at FF, no exception on any loop
====================================  ==========================================  ======

The worst loop path is ``u_acc.g_acc[0].value_re`` of every tile, 19 cells
of which 3 RVT, 3 LVT and 13 SLVT.

5. What failed, and why
=======================

* Top ``gatesim``. The tiles' reset reaches them through the top's
  registered reset pipeline, which holds its random start value for a few
  cycles, so the tile's assertions judged undefined state at time 0. The
  bench now turns assertions off until the first reset (commit a0f1b93);
  ``signoff run --only gatesim`` on the same layout then passed 22 of 22.
* Top ``crossings``. Synthesis built the reset synchronizer's test bypass
  ``test_mode ? core_rst_n : retime_2`` as an OA222 together with the
  logic behind it. Its consensus term keeps ``core_rst_n`` on a live arc
  with ``test_mode`` at 0, so the check sees the port reach functional
  flops without a synchronizer. The fix to try is to keep the bypass as a
  cell of its own, in synthesis or in the wrapper.
* Top ``electrical``. ``scan_en`` is repaired only as a functional-mode
  constant, so no step gave it a buffer tree, and 40 scan-enable pins of
  one bank port see 354 ps of slew against 320 ps.
* Top ``ir``. The feed points start 20 um in from the die edge, and the
  clock roots by the south-edge clock pins draw their current over the
  thin lower layers to the first row of points. Straps or feed points
  along the south edge are the fix to try.
* Top ``levels`` (expected). The tile's GDS was merged again after its
  passing run, and the merge wrote a new time stamp into its header. The
  merge now writes none (commit ab6faed); the tile's run has to be
  repeated on the new file.
* Flat timing, func at SS, -24.2 ps from the last flop of tile 3's chain 1
  to ``scan_out[7]``. In the flat session the port budgets count from the
  mean clock arrival over all registers, most of them inside the tiles,
  which see the clock about 90 ps before the top's own registers at the
  late derate. The top's own timing meets the same path by +6.0 ps.
* The flow's extracted timing of the top shows -2.5 ps from
  ``m_axis_wgt_tready`` to the enable of the skid buffer's clock gate.
  The sign-off run, which times clock gates itself, passes slack.

6. Not run or not checked
=========================

* The top's whole run was not repeated after the bench change.
* No timing views of the top level are written.
* The top's clock tree is the layout tool's balanced tree from the south
  pin, not the trunk along the spine that the specification describes.
* The scan shift and reset simulations run without delays; there is no
  timed gate-level run and no capture cycle.

7. RTL freeze
=============

The RTL is frozen at commit ab290e1. The last change before it took the
top's two worst placed paths off the ports' combinational cones (run
``top_place_dcb6234``). One more change was tried after it and dropped:
loading the skid buffer's and the feeder's input registers through plain
enables instead of clock gates, so that no port reaches a gate's enable.
With the same flow it turned one -2.5 ps endpoint into many of up to -16.9
ps, because ``m_axis_wgt_tready`` then fans out to 286 multiplexer selects.
Later RTL changes need a reason from a report, a review or a failing test.
The testbench changed after the freeze (commit a0f1b93) so that the
design's assertions are judged only from the first reset on.
