==================================================
Second closure round: frozen outline and the top
==================================================

This round lays out the R13 RTL on the outline frozen at the RTL freeze and
mends every sign-off miss of the first closure round at its cause. All
layouts were built by ``make layout`` on 8 threads from the commits named in
each row, with the RTL of those commits. The stage figures are the flow's own
timing at SS and are listed in ``runs/runs.csv``; sign-off figures come from
the runs named in each section.

1. Frozen tile outline
======================

The tile floorplan had sized the core from the cell area at 66%, so the R13
netlist (66,550 cells, 14,311 registers) grew the tile to 161.568 x 109.08 um
and the top over its locked die-area goal. The core is now fixed at
153.36 x 102.06 um, with the placement density raised from 0.72 to 0.80
above the floorplan's 71.8% (commit eb453f6).

==========================  ====================  ====================
Figure                      closure_1 (66% core)  closure_2_tile
==========================  ====================  ====================
Tile die                    161.568 x 109.08 um   155.52 x 104.22 um
Top die                     675.216 x 419.31 um   651.024 x 409.590 um
Utilization, floorplan      66.0%                 71.8%
Utilization, routed         71.3%                 77.1%
Routed cells                76,534                75,870
Setup, final (flow)         +16.8 ps              +8.4 ps
Router markers              0                     0
==========================  ====================  ====================

Both die-area goals pass in sign-off (tile 16,208 um2, top 266,653 um2).
The requirements' starting utilization of 66% and the own utilization
check's range of 65 to 76% are missed, since the same outline now holds
879 more registers; this stands in ``signoff/pending``.

2. Scan pins under their columns (R16)
======================================

From the middle of the south edge, the chains of the outer tiles ran up to
450 um: ``scan_in[6]`` to tile 3 took seven repeaters and 240 ps and missed
setup by 20.3 ps (``closure_1_top6``), and ``scan_out[7]`` kept +3.1 ps in
flat timing. Each tile's chains now enter and leave on the south edge under
its tile column, below the tiles' test pins (commit eb453f6). The worst scan
path at the top's flow then has +63 ps, and flat timing reads
``scan_out[7]`` at +98.1 ps at func SS. The floorplan check holds the new
pin ranges.

3. Input ports into clock-gate enables
======================================

With the scan paths mended, the top's worst paths were input ports into the
enable of a clock gate: ``m_axis_wgt_tready`` into both skid-buffer gates
(-16.8 ps in sign-off on ``closure_1_top6``, -30.9 ps at the flow's global
route) and, once the port had its own buffer, ``s_axis_chan_tvalid`` into
the channel input's gate (-6.9 ps, ``closure_2_top5``). A gate is clocked
about 200 ps ahead of the gated registers whose mean arrival sets the port
budget, and needs 63 ps of setup, so such a port loses a third of its
budget::

    u_wgt_gather.u_skid.u_main_gate.u_icg/CLK   1.1592  (0.419 after the edge)
    reference u_wgt_gather.g_slot[0].data_q[102]/CLK  0.6184
    library setup time                          -0.0633
    slack (VIOLATED)                            -0.0168

Both units now keep the ports off the gates (commits 1cf7410 and 8069bed):
the skid buffer's main register holds through its own select under a gate
enabled by pending data, its spare is written on every accepted word, and
the channel input register is written in every ready cycle and read only
when valid. The bench passes 15 of 15 with the same job cycles, and both
synthesized netlists are proved equal to the RTL. The ready port then
reaches 143 register selects at +10.7 ps in the flow.

Timing-driven placement had also taken out the port buffer of
``m_axis_wgt_tready`` (electrical, port buffers), so the top's port buffers
are now BUFx4f and kept through repair (commit 760c092).

4. Tile electrical
==================

The first whole run of the frozen-outline tile (``closure_2_tile1``, layout
of commit eb453f6) failed electrical and slack::

    fail slew/func/SS: 5 pins over; worst u_seq.lane_stage2[14]$_DFF_P_/SE 0.3732 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    fail setup/func/SS: -0.002462 ns (at least 0), rst_n to u_seq.result_pipe[1][8]$_SDFF_PP0_/D

The ``scan_en`` tree is built at placement and kept, while the clock tree
and repair move its loads: at 77% the tree fell behind. It is now released
and repaired again on the global route's wires. Stitching connected each
chain's last flop straight to its scan output, so every scan output now
gets a buffer of its own at the pin. Sign-off read the tile's setup 3 ps
worse than the flow and the top's port paths 6 ps worse, so routed setup
repair keeps 5 ps in the tile and 10 ps at the top (commits 65be2e7 and
54cd46b). The shift-mode clear-pin repair keeps 20 ps, since sign-off read
those pins 13 ps worse than the flow; the removal misses of
``core_rst_n`` are gone.

5. Flow runs of the top
=======================

The top's layouts of this round are listed below with the flow's final
figures. ``closure_2_top5`` is the first version of the kept port buffers,
with the channel input's gate still on ``s_axis_chan_tvalid``; it was not
committed.

===================  =======  ==========  =========  ========  ================================
Layout               Commit   Setup       Hold       Cells     Worst path
===================  =======  ==========  =========  ========  ================================
``closure_2_top1``   eb453f6  -7.4 ps     +12.2 ps   47,395    tready to skid gate enable
``closure_2_top2``   1cf7410  +1.6 ps     +10.2 ps   49,810    tready to skid main register
``closure_2_top3``   65be2e7  +9.4 ps     +9.3 ps    49,809    channel data to input register
``closure_2_top4``   54cd46b  +10.7 ps    +6.9 ps    47,606    tready to skid main register
``closure_2_top5``   \-       -6.9 ps     +11.3 ps   47,872    tvalid to input gate enable
``closure_2_top``    760c092  +10.7 ps    +5.4 ps    44,870    tready to skid main register
===================  =======  ==========  =========  ========  ================================

On ``closure_2_top2`` sign-off's slack group still failed by 4.2 ps on the
ready port into the main register, with 15 endpoints, which the 10 ps
margin mended (``closure_2_top3``: slack passes). On ``closure_2_top4`` the
slack group passes, ir passes at 1.46% against 2.0%, and electrical passes
12 of 13, failing on the one unbuffered port of section 3. On
``closure_2_top`` crossings (5 of 5), electrical (13 of 13) and slack pass
in --only runs before the whole run of section 8.

6. Own checks
=============

``make signoff-reports`` on ``closure_2_tile`` and ``closure_2_top``:

=====================  ======================================  ======
Report                 Figure                                  Result
=====================  ======================================  ======
SLVT share             tile and top within 35%                 pass
Tile utilization       77.1% routed, 65 to 76% accepted        fail
Port-register skew     within the limit at both levels         pass
Insertion delay        both levels                             pass
Clock-tree slew        both levels                             pass
Flat timing            setup +8.4 ps func SS, hold +6.0 ps FF  pass
Accumulator loops      setup +55.2 ps SS, hold +67.0 ps FF     pass
=====================  ======================================  ======

7. Not run
==========

The designed clock trunks of R15 were not attempted again, and
``signoff run --release`` was not run at either level. ``make views`` built
both levels' hand-off views from the closure layouts and read all 20 back,
and ``make compare-views`` put the top's Liberty within 1.34 ps of flat
timing. A clean clone of commit d363f57 passed the 13 CI steps in 1,905 s
while the tile's whole run shared the machine, and rebuilt both
levels' final DEF and the tile's GDS byte for byte as signed off.

8. Whole sign-off runs
======================

Both whole runs read the layouts of commit 760c092, built in the main build
folder and rebuilt byte for byte by the clean clone of commit d363f57 in CI.

``signoff_tile`` (``signoff run -j 7 signoff/bdp_tile.toml``, 70 minutes on
a machine shared with CI)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS bdp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

An earlier whole run on the same layout failed only the pending row of the
die area, which the outline had mended, and the record of the old figures;
``runs/signoff.csv`` was then written from that run by
``scripts/record_figures.py``.

``signoff_top`` (``signoff run -j 13 signoff/shiraz_bdp.toml``)::

    PASS  crossings    5 of 5 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        45 of 45 items passed, 370 s
    PASS  gatesim      22 of 22 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 1334 s
    FAIL  ir           0 of 2 items passed, 2145 s
            fail drop/VDD: 5.8999 % (at most 2), 41.3 mV at u_tile_3 (571.104, 353.787)
            fail drop/VSS: 7.5313 % (at most 2), 52.7 mV at u_tile_4 (79.92, 56.187)
    PASS  drc          3 of 3 items passed, 4222 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 465.68, recorded as 106.54 (within 2.13)
    SIGNOFF FAIL shiraz_bdp (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

The run took 70.6 minutes, 70 of them in drc's 542 windows (fill with decaps
first, R17). The record group failed on one figure: ``runs/signoff.csv``
held the top's power from an --only run without the tiles' power
(106.54 mW), and now holds this run's figures.

The ir group is the one miss. It is the first run in which the tiles have a
passing run beside them, so each copy draws that run's 44.9 mW: the analysis
reads 0.466 W in all, against 0.107 W in the --only runs of section 5 and
of ``closure_1``, whose passing drops of 1.46% and 1.37% therefore left the
tiles' current out. Binned by tile row and column, the drop on ``VSS`` is
31 to 53 mV over the tiles, worst in the outer columns, and 16 to 30 mV
along the spine. The top's only straps above the tiles are on M7, fed at
points 40 um apart, so a mesh on M8 and M9, fed on M9, is the fix. It
changes the top's grid and was not built in this round.
