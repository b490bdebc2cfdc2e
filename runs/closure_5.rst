==========================================
Fifth closure round: scan order and area
==========================================

The fourth round left the tile's utilization as an open miss: 77.1% of the
core routed against the own check's 65 to 76%, on the outline fixed at
the RTL freeze. This round finds where the routed area above the netlist
goes, reorders the tile's scan chains after the clock tree, and rebalances
the top's clock taps for the changed tile. Both levels were rebuilt by
``make layout`` on 8 threads (tile, commit 6575f4f) and 6 threads (top,
commit 98646a2), run ``closure_5``; the stage figures are in
``runs/runs.csv``.

1. Cause
========

Between the scan netlist at placement and the routed tile the cell area
grew by 6%, and a third of that growth was hold buffers: 3,783 of them,
294 um2 (run ``closure_2``). Nearly all sat on scan links. In the shift
paths of the tile at the tree stage, hold repair found 2,254 endpoints::

    [INFO RSZ-0046] Found 2254 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2736 hold buffers.

and in the trial layout 2,974 of the hold buffers' loads were scan inputs
(``SDFH/SI``), 193 data inputs. The chains are linked at placement in a
serpentine by location, before the tree exists, so that about one link in
six joins two flops on different clock leaves. A link from ``QN`` to
``SI`` is short, and two leaves' skew at FF is larger than the flop's
clock-to-output less its hold time.

2. Fix
======

After the tree, ``scan_order_by_leaf`` (``flow/scan.tcl``) takes each of
the tile's chains as linked at placement, keeps its flops and both ends,
and visits the inner flops one clock leaf at a time, on a nearest-neighbour
tour of the leaves' centres and of the flops inside each leaf. Each flop
keeps the net that fed its old successor's scan input, buffers that
placement repair put on it included, so that no functional net takes a new
load. Of the 14,309 links, 976 now join two leaves. Hold repair at the tree
stage then found 343 endpoints and inserted 766 buffers, and at global
route 30 and 487.

The changed tile moved the top's placement, and with it the arrival of the
top's four clock taps: the west tap's 1,211 registers came 16 to 22 ps
after the other three taps'. The trunk's rule of one 30 ps delay buffer
for every tap more than 20 ps early then delayed two taps past the west one,
and the top missed its insertion and spread targets at SS. Each tap may
now take one trim buffer of four sizes, whose delays are measured ahead of
the first tap (20.4, 25.3, 29.2 and 24.9 ps for BUFx16f, BUFx8, BUFx4 and
BUFx2), in the combination that gives the narrowest spread of the taps'
means: 4.5 ps, with the three early taps trimmed. The tile's mean insertion
at SS, which the top's tile pins are balanced to, is now 246.8 ps.

3. Trials
=========

The trials below ran in a scratch folder from committed netlists with the
scripts changed as the first column says. They are not reproducible from a
commit, except the rows marked committed.

======================================================  =======  ========  ========  =======  ===============
Trial                                                   Level    Setup     Hold      Cells    Utilization
======================================================  =======  ========  ========  =======  ===============
Before (``closure_2``)                                  tile     +8.4      +7.6      75,870   77.1%
Delay cells HB1 to HB4 freed for hold repair            tile     +10.2     +9.1      76,026   76.7%
Delay cells freed and chains by clock leaf              tile     +10.0     +11.4     73,159   75.7%
Chains by clock leaf (committed)                        tile     +14.9     +8.6      73,253   75.9%
======================================================  =======  ========  ========  =======  ===============

Figures are the flow's final timing in ps at SS and FF. The delay cells
halve the area of a hold buffer but not their number, since hold repair
puts one on each failing link. They also slowed the tile's scan inputs
(HB3 and HB2 at each pin in place of three BUFx4): the top's paths from
``scan_in`` into the tiles fell to -58.7 ps at global route, against -4.7
ps before, so they were left out. Ordering the top's own two chains by clock
leaf as well left long links across the top (-729 ps before repair) and
-45.0 ps at global route, so the top keeps its chains as linked at
placement.

At the top, with the new tile:

=================================================  ========  ========  =======  ==============  ==============
Trial                                              Setup     Hold      Cells    Insertion, SS   Spread, SS/TT
=================================================  ========  ========  =======  ==============  ==============
One 30 ps buffer on taps more than 20 ps early     +10.5     +9.6      46,774   621.7 (FAIL)    48.7 / 31.4
A 30 ps buffer only where it narrows the spread    +11.0     +9.3      46,393   609.3           50.8 / 37.7
Trim buffers measured (committed)                  +2.3      +9.5      46,360   619.8           34.6 / 26.0
=================================================  ========  ========  =======  ==============  ==============

Insertion (latest register) and spread are the own check's, in ps, against
620 ps and 45/35 ps. The committed row meets both, with 0.2 ps to spare on
insertion at SS. Its flow setup slack is thin: the worst path is
``m_axis_wgt_tready`` into the weight skid buffer, whose input path carries
hold buffers and whose capture registers sit on an early branch.

4. Results
==========

Flow figures of the routed layouts (final stage, SS and FF, the flow's
extraction):

===================================  ===============  ===============  ===============  ===============
Figure                               Tile before      Tile after       Top before       Top after
===================================  ===============  ===============  ===============  ===============
Setup slack                          +8.4 ps          +14.9 ps         +10.4 ps         +2.3 ps
Hold slack                           +7.6 ps          +8.6 ps          +9.8 ps          +9.5 ps
Cells                                75,870           73,253           47,366           46,360
Hold buffers                         3,783            1,254            9,454            8,803
Cell area                            12,067.9 um2     11,875.9 um2     6,727.7 um2      6,654.1 um2
Router markers                       0                0                0                0
===================================  ===============  ===============  ===============  ===============

"Before" is run ``closure_2`` for the tile and ``closure_4`` for the top.
The whole design now has 8 x 73,253 + 46,360 = 632,384 routed cells
(654,326 before).

Global route of the tile left more overflow than before (327 tracks at
the grt stage against 220), from the longer scan links between leaves;
detailed routing ended with no marker at both levels.

``make signoff-reports`` on both layouts passes every report. The tile's
utilization is 75.9% (65 to 76% accepted; it failed at 77.1%), its SLVT
share 16.7% and its port registers within 15.1 ps of the mean at SS. Tile
insertion is 267.8, 194.1 and 154.3 ps at SS, TT and FF (spread 38.2, 23.3
and 17.3 ps), and the tile's mean at SS, which the top balances to, 246.8
ps. The top's latest register is at 619.8, 466.6 and 383.5 ps (targets 620,
470 and 390 ps) with a spread of 34.6, 26.0 and 26.0 ps, every tile's
registers lie within -10.7 to +9.4 ps of the top registers on their paths
at SS, and the SRAM clock leads are 31.2 to 64.6 ps at SS. Flat timing
passes at SS and FF in both modes: setup +3.3 ps at func SS
(``m_axis_wgt_tready`` into the skid buffer's ``main_data[71]``), hold
+8.6 ps at FF (inside ``u_tile_4``), every accumulator loop +48.8 ps setup
and +65.2 ps hold, and the scan outputs +29.0 ps at worst
(``scan_out[5]``). ``make equiv-final``, ``make scan-sim`` (18 chains, the
tile's two chains in their new order) and ``make xsim`` pass. ``make
views`` built and read back all 20 views, and ``make compare-views`` puts
the top's Liberty within 1.29 ps of flat timing.

A clean clone of commit ea4f882 passed the 13 steps of ``make ci`` in
1,564 s beside the tile's whole run, and rebuilt the final DEF and GDS of
both levels byte for byte.

5. Sign-off
===========

Whole sign-off run ``signoff_tile5`` (``signoff run signoff/bdp_tile.toml
-j 7 --record``, signoff 1.6d, commit 26e5238, 60 minutes, CI beside its
first 25 minutes)::

    PASS  slack        30 of 30 items passed, 746 s
    PASS  bench        14 of 14 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  gatesim      22 of 22 items passed, 3412 s
    PASS  mutants      2 of 2 items passed, 3586 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bdp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Whole sign-off run ``signoff_top5`` (``signoff run signoff/shiraz_bdp.toml
-j 14 --record``, commit ea4f882, 62 minutes, with ``make ir-drop`` on 2
threads beside it once its power group had passed)::

    PASS  bench        15 of 15 items passed, 204 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 416 s
    PASS  gatesim      22 of 22 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  lvs          7 of 7 items passed, 1507 s
    PASS  routing      6 of 6 items passed, 1669 s
    OPEN  ir           0 of 2 items passed, 1913 s
            fail drop/VDD: 2.8454 % (at most 2), 19.9 mV at u_tile_7 (571.104, 55.803) [open: tool: ...]
            fail drop/VSS: 2.6934 % (at most 2), 18.9 mV at u_tile_7 (571.104, 56.187) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3708 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The figures of both runs against those before this round are listed below.

==================================  ===================  ===================
Figure                              Before               ``closure_5``
==================================  ===================  ===================
Tile setup, hold                    +13.2, +6.9 ps       +20.8, +8.2 ps
Top setup, hold                     +16.7, +5.9 ps       +6.5, +9.2 ps
Port-register skew, tile and top    11.5, 17.3 ps        13.9, 14.7 ps
Tile static drop                    0.39%                0.36%
Top static drop, sign-off           2.85%, 2.70%         2.85%, 2.69%
Top static drop, ``make ir-drop``   1.70%, 1.59%         1.69%, 1.59%
Power, tile and top                 44.9, 467.4 mW       44.8, 466.0 mW
Coverage, tile run                  99.44%, 98.53%       99.50%, 98.70%
Coverage, top run                   99.45%, 98.65%       99.51%, 98.80%
Mutants, tile run (all, control)    96.7%, 90%           96.7%, 95%
Mutants, top run (all, control)     90%, 90%             93.3%, 90%
Bench time, tile and top run        33.8, 41.4 s         33.6, 41.7 s
==================================  ===================  ===================

"Before" is ``signoff_tile`` for the tile and ``signoff_top4`` for the
top. The top's worst setup path is now ``m_axis_wgt_tready`` into the
skid buffer's ``main_data[71]`` (+6.5 ps), the same path that the flow
and flat timing read thinnest; its worst hold path is ``csr_wdata[14]``
into the register port at FF (+9.2 ps). Both mutant survivors of the last
whole runs are caught (top 27, tile 109), and the tile's mutant 100 was
proved equivalent in this run. The bench is a listed miss at the top
(``runs/bench_time.rst``).

The tile's release run ``signoff_tile5_release`` (``signoff run
signoff/bdp_tile.toml -j 14 --release``, commit 008d3ec, 40 minutes on an
otherwise idle machine) passes under the release bars, the record of
``signoff_tile5`` included::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS bdp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its bench took 30.0 s.

The top's release run ``top_release5`` (``signoff run
signoff/shiraz_bdp.toml -j 14 --release``, commit fe3b21e, 63 minutes on
an otherwise idle machine) fails on the open ir item alone, which the
release bars do not let stand. Every other group passes, the record of
``signoff_top5`` included::

    FAIL  ir           0 of 2 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 3729 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL shiraz_bdp (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

It read the same figures as ``signoff_top5`` (setup +6.5 ps, hold +9.2 ps,
power 466.0 mW, drop 2.85% and 2.69%, mutants 93.3% and 90%), and its
bench took 34.8 s with its own checks on 14 threads beside it.
