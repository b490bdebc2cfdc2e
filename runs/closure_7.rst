===================================================
Seventh closure round: idle-cycle tags and gates
===================================================

This round mends the channel feeder's tag check, which compared a beat with
the ``tuser`` of a cycle that carried no beat, judges the routed hold trade
at each corner, and makes the layout stages fail on router markers, unrouted
nets and negative slack. The top's RTL changed, so both levels were laid out
again by ``make layout`` on 8 threads from commit b1494ba, run
``closure_7``; the stage figures are in ``runs/runs.csv``. The tile's
layout is byte for byte that of run ``closure_6``.

1. Tag check after an idle cycle
================================

The input register of ``chan_feeder`` is loaded in every ready cycle, with
or without a beat. ``in_same``, the early compare of the subband number,
was loaded on the same clock and compared the port's ``tuser`` with that
register, which after an idle cycle held the idle cycle's ``tuser``. A
subband with one idle cycle of ``tuser`` 0 inside it was dropped as
malformed, and a subband truncated in row 0 followed by idle cycles that
showed the next subband's tag took that subband's opening beat as its own
continuation and lost it. The subband of the last accepted beat is now
held in ``held_subband``, loaded with the head register, and the compare
selects it in a cycle after no beat (commit b1494ba).

The bench run ``idle_values`` (commit 36b6f48) sends both forms and then
two cases with random gaps whose idle cycles carry random values or the
next beat's values, inside subbands and between them. On the RTL before
the mend it ends with 10 errors, among them::

    ERROR [215373] SUBBANDS after idle_gap (014) reads 00000000, expected 00000001 under mask ffffffff
    ERROR [243373] ERR_SUBBAND after idle_gap (01c) reads 80000009, expected 00000000 under mask ffffffff
    ERROR [369630] s_axis_chan_tready is 0 inside subband 930 before beat 126 (cycle 500)
    ERROR [411373] SUBBANDS after idle_restart (014) reads 00000000, expected 00000002 under mask ffffffff
    BENCH FAIL (10 errors)

With the mend it passes on seeds 1 to 6 in the simulator and in the
sign-off's bench, and the other eleven runs pass unchanged. The top's
synthesized netlist holds 10 more registers (8,972) and both final
netlists are proved equal to the RTL.

2. Hold trade at each corner
============================

``trade_hold_for_setup`` took a buffer's delay from the smallest arrival
over the loaded corners, which is its FF delay, and set it against the
worst hold slack over SS and FF, although the buffer is about twice as slow
at SS. It now judges each corner and edge on its own worst hold path
through the buffer, less the buffer's delay on that path, and removes the
buffer only where every one keeps the 5 ps margin (commit 1e4f8ab).

The two tests were compared on the candidates of two routed tops. In a
rebuild of run ``closure_6`` (commit a3641b8) the buffer that run took out,
``hold17013`` on ``m_axis_wgt_tready``, keeps the margin by both: 20.9 ps
of hold at FF less 8.6 ps, and 45.5 ps at SS less its SS delay, so the old
test did not leave SS hold negative in that layout. On the routed top of
this round, of 3,000 hold buffers one passes the old test and fails the
new: ``hold11336`` keeps 5.0 ps by the old test (18.1 ps of hold less
13.0 ps) and 4.4 ps by the new, on its rising edge at FF (18.1 ps less
13.7 ps).

No hold buffer was traded in this round, since the routed repair left no
setup miss at either level.

3. Layout gates
===============

The route and ECO stages now fail where the marker repair leaves a router
marker, and where their hook leaves no count. The ECO stage fails on
negative slack in mode ``shift``. The final stage fails, before extraction,
on a signal net of two or more terminals with no wire and on opens and
other faults of the wires (the wiring hook's count), and, after the
extracted parasitics are read, on negative setup or hold slack at SS or FF.
Each fails only where ``signoff/pending`` does not list the level's
``routing`` or ``slack`` check (commits 1e4f8ab and dd3128b).

``make layout-gates`` runs the gates on the tile's final layout and on
damaged copies of it. Every gate passes on the layout and fails on its
damage::

    gate test: setup slack with 300 ps more uncertainty fails, as expected
    gate test: the same with the level's slack row passes, as expected
    gate test: the same with rows of another level and check fails, as expected
    gate test: hold slack with 200 ps more uncertainty fails, as expected
    gate test: a cell moved off its wires fails, as expected
    gate test: markers left on the damaged wires fails, as expected
    gate test: no marker count fails, as expected
    gate test: a net with no wire fails, as expected

With the error taken out of the gate, 6 of its 11 expectations fail and the
test ends with an error. Both levels of this round pass every gate::

    gate: final: signal nets with no route: 0
    gate: final: opens and faults in the routed wires: 0
    gate: final: setup slack 10.5 ps at SS, negative: 0
    gate: final: hold slack 10.6 ps at FF, negative: 0

4. Figures
==========

The top's flow figures and own checks are listed below against run
``closure_6``. The top's new registers moved its placement, and its tree
came out shallower.

=================================  ===============  ===============
Top                                ``closure_6``    ``closure_7``
=================================  ===============  ===============
Cells                              49,402           48,957
Cell area                          6,872.2 um2      6,897.2 um2
Setup, hold in the flow (ps)       +10.6, +10.8     +10.5, +10.6
Flat timing, setup and hold (ps)   +10.6, +5.8      +10.7, +6.4
Latest register at SS, TT, FF      596.2, 451.1,    609.6, 458.5,
                                   367.5 ps         373.8 ps
Register spread at SS, TT, FF      39.1, 28.2,      34.9, 26.2,
                                   20.9 ps          22.2 ps
SRAM clock lead at SS              43.0 to 99.8 ps  45.5 to 72.2 ps
Global route overflow, final       2 tracks         23 tracks
=================================  ===============  ===============

Every latest register and spread is within its target (620, 470 and
390 ps; 45, 35 and 30 ps). Global routing leaves 23 tracks over on 21 gcell
edges of the top's final route, with free tracks beside them, and detailed
routing ends with no marker.

5. Sign-off
===========

The tile's whole run ``signoff_tile7`` (commit b1494ba, ``-j 14``, with
``--record``) gives SIGNOFF PASS with 27 groups, in 21 minutes::

    figures: bench_job_cycles=4626 synth_cells=66298 die_area_um2=16208 core_area_um2=15652 cell_area_um2=11867 wire_length_um=4.2796e+05 power_mw=43.989 period_ns=0.74 setup_slack_ns=0.01772 hold_slack_ns=0.00965 timed_endpoints=57330 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS bdp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The bench passes all twelve runs (15 of 15 items) in 24.6 s, coverage is
99.50% of lines and 98.71% of branches, and mutants 96.7% and 95%. The
tile's recorded figures equal those of ``signoff_tile6``.

The top's whole run ``signoff_top8`` (commit b1494ba, ``-j 14``, with
``--record``, after the tile's run) ends in SIGNOFF OPEN with 28 groups
passed and ir open, in 29 minutes::

    figures: bench_job_cycles=4626 synth_cells=22758 die_area_um2=2.6665e+05 core_area_um2=2.6209e+05 cell_area_um2=6897.2 wire_length_um=6.7555e+05 power_mw=459.49 period_ns=0.74 setup_slack_ns=0.008266 hold_slack_ns=0.008117 timed_endpoints=43230 exceptions=14 excepted_endpoints=256 max_delays_ns=0.74
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is now ``s_axis_chan_tuser[7]`` into ``in_same``, the
compare of section 1, at +8.3 ps (the flow read +10.5 ps and flat timing
+10.7 ps on the weight port); ``m_axis_wgt_tready`` into the skid buffer
follows at +11.1 ps. Hold is +8.1 ps at FF. The bench passes all twelve
runs (16 of 16 items) in 20.9 s, coverage is 99.51% of lines and 98.80% of
branches, mutants 93.3% and 90% with the four survivors of earlier rounds,
the port-register skew 18.8 ps and the power 459.5 mW. The drop reads
2.79% on ``VDD`` and 2.64% on ``VSS`` (the open 'tool:' item, tried again
on this layout); the own check ``make ir-drop`` reads 1.66% and 1.56%.
The own checks ``make equiv-final``, ``scan-sim`` (18 chains), ``xsim`` and
``signoff-reports`` pass on both levels.

6. Clean clone
==============

Run ``clean_signoff_410d914`` is ``make signoff SIGNOFF_THREADS=14
THREADS=8`` in a clean clone of commit 410d914, with an empty home folder
and no lock folder beside it (so lock reads N/A), on an otherwise idle
machine. It took 3,091 s and ended with status 0. Both levels' final DEF
and GDS are byte for byte those of the working tree. The tile gives
SIGNOFF PASS with 27 groups (bench 21.1 s), and the top SIGNOFF OPEN on
ir alone with 28 groups (bench 19.0 s), record passing at both levels
against the figures that ``signoff_tile7`` and ``signoff_top8`` wrote::

    SIGNOFF PASS bdp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every own check passes: both final netlists proved equal to the RTL, the
scan shift through 18 chains, the reset checks, the layout reports and
the top's drop.

7. Not run or unmet
===================

* The release runs (``--release``) were not repeated on these layouts; the
  top's would fail on the open ir item.
* The trade's new test was not seen to refuse a buffer that the old test
  would have left SS hold negative with: no such buffer occurred in the two
  routed tops compared. The final stage's hold gate at SS and FF stands
  behind it.
