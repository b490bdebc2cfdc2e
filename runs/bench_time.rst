==============
Bench run time
==============

The sign-off command builds the testbench with Verilator and runs its
eleven runs one after another. It asks for all of them together to take
under 40 s, because gate simulation and the mutant runs repeat them many
times, and it reports their CPU time as ``rtl_simulation_s``. This record
finds where that time goes.

1. Figures
==========

The table lists the bench time of the sign-off runs, each on the RTL and
testbench of its commit.

==========================  ==========  ===============================
Run                         Bench time  Machine
==========================  ==========  ===============================
``signoff_tile``            33.8 s      idle but for the run itself
``signoff_top4``            41.4 s      own checks on 2 threads beside
clean clone, top            29.1 s      idle but for the run itself
clean clone, tile           38.0 s      CI beside
``signoff_tile5``           33.6 s      CI beside
``signoff_top5``            41.7 s      the run's own checks on 14 threads
``signoff_tile5_release``   30.0 s      the run's own checks on 14 threads
``top_release5``            34.8 s      the run's own checks on 14 threads
``clean_signoff_dec769a``   38.3 s      tile run, own checks on 14 threads
``clean_signoff_dec769a``   29.0 s      top run, own checks on 14 threads
plain runs, no profiler     38.3 s      idle (load average 0.7)
``signoff_tile6``           28.7 s      a layout run on 8 threads beside
``signoff_top6``            29.9 s      own checks and a sign-off beside
==========================  ==========  ===============================

The last two rows run the lane-gated RTL of section 5, on a machine at a
load of 13 to 15. The rows from ``signoff_top5`` on run the testbench of commit 26e5238, with the checks
for the mutant survivors of ``runs/verification.rst`` (section 3), which
added about 1.8 s. The last row is the sign-off build of ``signoff_top5``
run by hand, one run after another, on a machine with nothing else to do.
The same runs took 29 to 42 s of CPU, from one run to the next and from
the load, so the bench has no margin.

2. Profile
==========

``make bench-profile`` runs each bench run of the top's sign-off build
under perf and shares the samples out by design module and by the
simulator's evaluation region. The table lists the run ``bench_profile5``,
on the sign-off build of ``signoff_top5`` as the machine emptied after that
run (161,190 core cycles in 39.4 s of CPU under the profiler):

=====================  ============  =====  =====
Module                 Region        CPU s  Share
=====================  ============  =====  =====
``tile_lane``          non-blocking  9.37   23.8%
``bdp_tile``           non-blocking  8.89   22.6%
``bdp_tile``           active        4.50   11.4%
``tile_refbuf``        active        4.25   10.8%
scheduler              non-blocking  2.39   6.1%
scheduler              triggers      2.23   5.7%
``tile_lane``          active        2.15   5.5%
runtime and testbench  other         1.93   4.9%
scheduler              active        1.92   4.9%
top level              non-blocking  0.74   1.9%
top level              active        0.69   1.7%
``tile_refbuf``        non-blocking  0.24   0.6%
=====================  ============  =====  =====

The tile's modules are counted over all eight copies, and ``bdp_tile``
holds the modules that the simulator inlines into it (sequencer, norm
unit, memory interface, accumulators).

3. Cause
========

The design's own evaluation takes 78% of the time, the tiles 75%; the testbench,
the simulator's runtime and its scheduler take the rest. The active region
holds the registers whose outputs reach a clock-gate enable, since the
simulator must settle every gated clock before the non-blocking updates:
the reflector buffers alone have 32 entry gates each, two buffers a tile.
The runs simulate 161,190 core cycles in all, almost all of them jobs that
a check needs (the workload run's rate check needs four subbands a tile
group, for example), at about 4,100 cycles per CPU second for the eight
tiles.

4. Coarser clock gates in the reflector buffers
===============================================

The runs ``bench_refbuf_ungated`` and ``bench_refbuf_word`` measure how much
of the time the reflector buffers' clock gates take. Each changed one copy
of ``tile_refbuf`` of commit c0387b6: the first writes every entry on the
core clock under its write enable, with no clock gate, and the second has
one gate for each word of all four lanes (8 a buffer in place of 32), with
a hold on each lane, since a lane is written alone when the pivot element
is put in place. Each bench was built with the sign-off command's own
build line and run eleven times, one run after another, beside the
unchanged RTL built the same way. The tile was also synthesized from each
copy by the project's synthesis script on 4 threads, to give the area.

The table lists the CPU time of the eleven runs of the three builds, on a
machine otherwise idle, and the tile's synthesized area and estimated
worst slack.

=============================  ==========  ===========  ==========  ========
Build                          CPU s       Every run    Area (um2)  Slack
=============================  ==========  ===========  ==========  ========
RTL of commit c0387b6          30.6        BENCH PASS   10,201.3    -172.7
one gate a word, lane holds    25.9        BENCH PASS   10,505.5    -212.5
no gates                       24.9        BENCH PASS   10,502.5    -307.7
=============================  ==========  ===========  ==========  ========

The 512 gates of the eight tiles' reflector buffers cost about 5 s, a
sixth of the bench, since the simulator settles every gated clock as a
clock of its own. Either coarser form needs a hold multiplexer on every
bit of the buffers (2,048 a tile), which adds 3% to the tile's area, on a
tile that is already over its starting utilization
(``runs/tile_utilization.rst``), and clocks the four lanes' 128 bits of a
word, or all 1,024 bits of a buffer in every cycle, where one 32-bit entry
is written. Neither change was made.

5. Lane clock gate
==================

The lanes are a pipeline without feedback, and their registers were on the
ungated clock, so the simulator evaluated all four lanes of all eight tiles
in every cycle, whether a lane field was in flight or not. Commit e38b9ed
put the lanes and the sequencer's lane fields from stage 2 on behind one
clock gate, enabled while an issue of the last eight cycles was busy
(*Shiraz-BDP specification*, section 2.2). Tile synthesis gives
10,173.8 um2 against 10,201.3 um2 before, so the gate costs no area. The
same commit put a second gate in front of each reflector buffer's entry
gates, enabled in write cycles; it saved a further 1.5 s or so but raised
the tile's mean clock insertion by 9.7 ps, and commit bbe6a4a took it out
again (``runs/closure_6.rst``).

Run ``bench_lane_gate`` built the RTL of commit c0387b6 and of commit
653e366 (the lane gate with its assertion) with the sign-off command's own
build line, and ran the eleven runs of both side by side, so that both saw
the same load, twice. The table lists the CPU time of the eleven runs of
each build; every run passed.

=====  ===========  ===================  ===================
Round  Load before  Commit c0387b6       Commit 653e366
=====  ===========  ===================  ===================
1      8.6          29.7 s               25.3 s
2      9.3          31.0 s               27.2 s
=====  ===========  ===================  ===================

The gate takes 12% to 15% off the bench. Runs one after another on a
machine whose load moved from 2 to 14 gave the same order with more
scatter (28.8 to 38.6 s before, 24.4 to 34.9 s after). The tile's
sign-off run ``signoff_tile6`` on the lane-gated RTL read 28.7 s, with a
layout run on 8 threads and other bench runs beside it.

6. State
========

With the lanes' clock gate the whole runs read 28.7 s (tile) and 29.9 s
(top) with the machine at a load of 13 to 15, against 33.6 to 41.7 s
before, and the runs side by side in section 5 read 25.3 s and 27.2 s at a
load of 9. That leaves 25% of the 40 s in hand on a loaded machine, and the
``bench_time`` row is out of ``signoff/pending``. No check was dropped or
shortened. The testbench has little more to give, since with the
simulator's runtime it is under 5% of the time, and the reflector buffers'
fine clock gates (section 4) stay as built.
