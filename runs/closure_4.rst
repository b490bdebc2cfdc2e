===========================================
Fourth closure round: the top's clock trunk
===========================================

The third round left the top signed off in every group but ir, with thin
setup margins (+3.7 ps in the flow's routed timing, +4.2 ps flat), one
SRAM clocked 202 ps ahead of its registers against the planned 60 ps, and
the clock as the layout tool's balanced tree from the pin rather than the
trunk that the specification plans (review finding R15). This round builds
that trunk at the top. The tile is unchanged from ``closure_2``. The top
was rebuilt by ``make layout`` on 8 threads from commit 71ad30f (run
``closure_4_top``, stage figures in ``runs/runs.csv``); commit 9014b0c
gives the same layout under other net names.

1. Cause
========

The tree from the pin (run ``closure_3``) reaches the tiles' clock pins
through twelve levels. A trace at the tree stage on the placement's wire
estimate, from the port to ``u_tile_0/core_clk``, shows four of them on the
way north, two of them BUFx4, taking 209 ps for 180 um, then five levels
west over 270 um, and two levels almost on top of each other::

    clkbuf_0_core_clk     BUFx16f   322.6  11.9   46.1 ps
    clkbuf_1_0_0_core_clk BUFx4     322.6  57.0   91.3 ps
    clkbuf_2_0_0_core_clk BUFx4     342.7 114.2  149.8 ps
    clkbuf_3_0_0_core_clk BUFx8     349.1 182.0  208.9 ps
    ...
    clkbuf_8_0_0_core_clk BUFx4      84.2 196.3  396.8 ps
    clkbuf_9_0_0_core_clk BUFx12f    84.3 196.0  418.4 ps
    clkbuf_leaf_0_core_clk BUFx4     80.0 300.5  482.9 ps

The top's registers are balanced to the tile pins plus the tile's insertion,
so every top register waited for that path: 669.1 ps mean at SS on the
routed top, 692.2 ps at the latest. The longer the uncommon part of two
registers' clock paths, the more the 5% derate takes from both setup and
hold.

The first trunk (run ``closure_1``, section 5) used the tree builder's
``-clk_nets`` below hand-placed taps. Built that way, the builder does not
balance gated branches against the others, and nearly all of the top's
8,962 registers sit behind 60 clock gates of 13 to 145 registers each. Its
taps also took the tiles' pins as the builder placed them.

2. Structure
============

``flow/shiraz_bdp/trunk.tcl`` places the trunk by query from the clock pin,
the SRAM rows (the centre strip lies between them) and the tiles' clock
pins (one column each), and ``flow/shiraz_bdp/cts.tcl`` builds the rest:

1. A BUFx16f root by the pin, repeaters every 70 um or less up the channel
   between the middle tile columns, a centre buffer in the strip, and on
   each side a repeater and a branch buffer midway between its two columns,
   which drives the two taps, so that every tap sees the same wire. Twelve
   BUFx16f in all.
2. Every clock pin on the port's net (60 clock gates, the ungated
   registers and the eight tile pins; the SRAM clock pins are off the tree
   by then) moves to its nearest tap.
3. Each tap's output is a clock of its own while the tree builder runs, so
   that it builds below each tap the balanced tree it would build from a
   port, gates and the tiles' Liberty insertion included. The temporary
   clocks are then deleted and the constraints read.
4. Taps whose registers' mean arrival lies more than two thirds of a 30 ps
   delay buffer before the latest tap's get delay buffers (none were needed:
   the taps' means lay within 20 ps).
5. The builder balances a tile pin against the tile's latest register (the
   Liberty's ``max_clock_tree_path``, 258 to 295 ps at SS), not its mean
   (246.3 ps), which left the tile pins about 45 ps early. Each tile pin
   more than two thirds of a buffer early gets a BUFx4 delay buffer at the
   pin; four tiles took one each.
6. The trunk is kept through repair, and the SRAM clock pins are hung on
   their column's tree about 60 ps ahead of their registers as before.

3. Trials
=========

The trials ran the tree stage and global route from the placement of run
``closure_3`` in a scratch folder on 4 threads, with the scripts of the
commit before 9014b0c changed as the first column says. They are not
reproducible from a commit; the last row's scripts are the committed ones,
and ``make layout`` rebuilt the same figures on 8 threads.

=====================================  ========  ========  =======  ========  ======  =========
Trial                                  Stage     WNS       TNS      Hold      Cells   Latency
=====================================  ========  ========  =======  ========  ======  =========
Tree from the pin (``closure_3``)      tree      -62.1     -2,046   +10.0     34,036  764.7
Tree from the pin (``closure_3``)      grt       -24.6     -1,238   +10.0     47,365  770.8
Trunk, tap padding in 20 ps steps      tree      -85.6     -749     +10.0     34,861  665.8
Trunk, padding from 2/3 of 30 ps       tree      -47.6     -292     +10.0     34,653  647.3
Trunk, padding from 2/3 of 30 ps       grt       -34.1     -154     +10.0     47,653  686.9
Trunk with tile pins brought in        tree      -38.4     -224     +10.0     34,813  647.4
Trunk with tile pins brought in        grt       -4.7      -15      +10.1     46,856  688.1
=====================================  ========  ========  =======  ========  ======  =========

Slack and TNS in ps at SS and FF from the flow's own timing, latency the
mean late arrival at the registers in ps. In the first trial one BUFx4
(about 30 ps, not 20) overshot two taps by up to 30 ps. In the second the
worst paths were the top's ``scan_in`` ports into the upper tiles (-34.1
ps), whose capture came 45 ps early with the tile pins.

4. Results
==========

Flow figures of the routed top (final stage, SS and FF, the flow's
extraction), against run ``closure_3``:

==========================================  ===============  ===============
Figure                                      ``closure_3``    ``closure_4``
==========================================  ===============  ===============
Setup slack                                 +3.7 ps          +10.4 ps
Hold slack                                  +7.2 ps          +9.8 ps
Cells                                       47,900           47,366
Hold buffers                                10,151           9,454
Clock buffers (tree, trunk, delay, SRAM)    1,074            1,372
Register insertion, mean and latest (late)  715.5, 740.6 ps  627.7, 648.8 ps
Router markers                              0                0
==========================================  ===============  ===============

Insertion from the own check (``make signoff-reports``), midway between
early and late, against the targets that the specification derives
(section 6.2):

======  ===================  ===================  ==============  ===============
Corner  Latest, target       ``closure_3``        ``closure_4``   Spread (target)
======  ===================  ===================  ==============  ===============
SS      620 ps               692.2 ps (FAIL)      604.7 ps        38.1 ps (45)
TT      470 ps               507.9 ps (FAIL)      456.9 ps        28.7 ps (35)
FF      390 ps               403.3 ps (FAIL)      374.1 ps        26.5 ps (30)
======  ===================  ===================  ==============  ===============

The ``closure_3`` column is the same check run on that commit's top, rebuilt
in a clean clone of commit 2ec5c3c; it also fails the spread at SS (46.2
ps). With the trunk, every tile's registers lie within -19.8 to +12.6 ps of
the top registers on their paths at SS (limit 30 ps; -26.9 to +9.4 before),
and the SRAM clock leads are 41.9 to 64.0 ps at SS, 29.4 to 47.3 at TT and
23.1 to 38.3 at FF (one SRAM was 202 ps ahead before). The port registers
lie within 16.0 ps of the mean at SS (limit 37 ps).

Flat timing across the hierarchy (``make signoff-reports``, both netlists
with every tile's SPEF) passes at SS and FF in both modes: setup +8.4 ps at
func SS, now on a path inside each tile (``u_normrot`` into ``u_seq``; it
was +4.2 ps on a weight output port), hold +6.5 ps at FF (+6.3 before),
every accumulator loop +55.2 ps setup and +67.0 ps hold, and the scan
outputs +30.2 ps at worst (``scan_out[0]``, from ``u_tile_0``, whose pin is
4.8 ps late against its top registers; ``scan_out[7]`` was +40.6 ps).

Global route left two gcell edges one track over capacity at the east end
of the centre strip, among the clock nets of the gather's gates; detailed
routing ended with no marker.

At SS the trunk reaches the taps at 260 to 266 ps late (34 to 40 ps a
stage), TT 202 to 206 ps, FF 169 to 172 ps, and the tile pins at 349 to
381 ps late.

5. Sign-off and own checks
==========================

Whole sign-off run ``signoff_top4`` (``signoff run signoff/shiraz_bdp.toml
-j 14 --record``, signoff 1.6d, on the top of commit 71ad30f and the tile
of ``closure_2``, 70 minutes, the own checks of ``make signoff-reports`` on
2 threads beside its first 20 minutes)::

    PASS  bench        15 of 15 items passed, 267 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 353 s
    PASS  gatesim      22 of 22 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 1359 s
    PASS  lvs          7 of 7 items passed, 1815 s
    PASS  routing      6 of 6 items passed, 2168 s
    OPEN  ir           0 of 2 items passed, 2258 s
            fail drop/VDD: 2.8521 % (at most 2), 20 mV at u_tile_7 (571.104, 55.803) [open: tool: ...]
            fail drop/VSS: 2.6999 % (at most 2), 18.9 mV at u_tile_7 (571.104, 56.187) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3973 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against ``signoff_top3`` (tree from the pin): setup +16.7 ps
(+16.5) on ``s_axis_chan_tuser[6]`` into the feeder at func SS; hold +5.9
ps (+9.4) on ``m_axis_wgt_tready`` into the weight skid buffer's
``spare_valid`` at FF; port-register skew 17.3 ps (24.5); power 467.4 mW
(466.3); wire 659,014 um (658,658); coverage 99.45% of lines and 98.65% of
branches; mutants 90% and 90%. The bench took 41.4 s of simulation against
the 40 s that sign-off asks (37.4 s in ``signoff_top3``), with the own
checks running beside it; it is listed as a miss for this run.

The ir item, the open 'tool:' row, was tried again with signoff 1.6d: the
command reads the same 2.85% and 2.70% at ``u_tile_7``, and the own check
``make ir-drop`` the same 1.70% and 1.59% (pass).

``make signoff-reports`` on the same layouts: SLVT share (tile 16.8%, top
8.1%), port-register skew (top 16.0 ps at SS against 37 ps), insertion with
its new targets at both levels, clock-tree slew and flat timing pass; the
tile's utilization fails as before (77.1% routed, 65 to 76% accepted).
``make equiv-final``, ``make scan-sim`` (18 chains) and ``make xsim`` pass.
``make views`` built and read back all 20 views, and ``make compare-views``
puts the top's Liberty within 1.33 ps of flat timing (``scan_out[11]``,
clock to output at SS; 1.17 ps before).

The top's hold at FF in sign-off fell from +9.4 to +5.9 ps on a port path
whose input delay counts from the port reference; the flow's own hold was
+9.8 ps and flat timing reads +6.5 ps on the same path.

6. The tile's trunk, second and third attempts
==============================================

The same method was tried in the tile, in a scratch folder from the
placement of run ``closure_2`` on 3 threads (not reproducible from a
commit; the script sourced the committed ``trunk.tcl``): a BUFx16f root by
the tile's pin on the spine edge, a centre buffer, and an H to four taps at
the quadrants' centres (second attempt) or on to sixteen taps at the
centres of a 4 x 4 split (third attempt), every sink on its nearest tap,
the builder's tree below each tap as a clock of its own, and the taps
evened out by 30 ps delay buffers. The first attempt is that of run
``closure_1``, section 5.

=================================  ======  =======  =======  ======  =========
Tile, from the ``closure_2``       Stage   WNS      Hold     Cells   Latency
placement
=================================  ======  =======  =======  ======  =========
Balanced tree from the pin         tree    -27.8    -63.6    71,547  270.0
Balanced tree from the pin         cts     +7.0     +10.0    74,619  270.1
Balanced tree from the pin         grt     +12.3    +10.0    75,870  283.8
Trunk to 4 taps                    tree    -46.2    -70.6    71,691  355.1
Trunk to 4 taps                    cts     +6.1     -5.9     75,640  357.0
Trunk to 4 taps                    grt     +9.0     +10.0    76,998  372.8
Trunk to 16 taps                   tree    -42.5    -78.8    72,291  371.4
Trunk to 16 taps                   cts     +0.2     -1.5     76,679  372.2
=================================  ======  =======  =======  ======  =========

Slack in ps from the flow's timing at SS and FF, latency the mean late
arrival at the registers in ps. Both trunks were worse than the balanced
tree on every figure: about 90 ps more insertion, 1,100 to 2,100 more cells,
and hold still open after the tree stage's repair. The cause differs from
the top's. The tile's 14,311 registers and 86 clock gates fill its area
evenly, which is the case the builder's own H-tree is made for, so its tree
from the pin is already the structure that a trunk would draw; a trunk only
adds its own stages (root, centre, branches: three to four of about 35 ps),
and the tree below each tap is nearly as deep as the whole tile's, since its
depth follows the sinks' spread more than their number. With sixteen taps
the taps' trees differed by up to 130 ps (252 to 382 ps), because each holds
a different share of gated branches, and evening them out to the slowest
added the rest. The tile's trunk is therefore not built: three different
attempts (``closure_1`` and the two above) missed, each for the cause
stated.

7. What is left
===============

* The tile keeps the layout tool's balanced tree from its pin, after three
  trunk attempts that were worse (section 6).
* The delay buffers come in steps of about 30 ps, so the tile pins lie
  within about 20 ps of their target, not closer.
* ``tile_insertion`` in ``flow/shiraz_bdp/setup.tcl`` is the tile's mean
  insertion at SS copied from its insertion report; a changed tile needs it
  updated.
