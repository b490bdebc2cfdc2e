===================================
Testbench, coverage and mutant runs
===================================

The sign-off command's function checks were run on the whole RTL at both
levels. The tile is tested where it stands, through the top-level testbench.
The figures below come from the runs named in each table.

1. Bench
========

All eleven runs pass at both levels (``make check`` on commit 8af8f02: 14 of
14 bench items at the tile, 15 of 15 at the top). The twelfth run,
``idle_values`` (commit 36b6f48), drives the channel's ``tuser``, ``tdata``
and ``tlast`` in idle cycles and counts the idle cycles that reached the
design, by fill and place. It failed with 10 errors on the RTL before
commit b1494ba (*Seventh closure round*, section 1), and all twelve runs
pass in the whole runs ``signoff_tile7`` (15 of 15 items) and
``signoff_top8`` (16 of 16). The figures printed by the testbench are
listed below.

===============  ==========================================  ==============
Run              Figure                                      Value
===============  ==========================================  ==============
six_sweeps       ``job_cycles``, longest job                 5,550 cycles
workload         ``job_cycles``                              4,578 cycles
workload         output rate, cycles per two subbands        4,490
every run        worst nulling of the other users            about -67 dB
every run        worst unit-norm error                       about 1.1e-4
===============  ==========================================  ==============

2. Coverage
===========

Coverage was measured over all runs together (``make check``, which runs
``signoff run --only lock,design,bench,coverage,mutants`` at both levels, on
commit 8af8f02). The results are listed below.

=========  ===============  ===============
Level      Lines            Branches
=========  ===============  ===============
Top        99.5% (3314 of   98.7% (1262 of
           3329)            1278)
Tile       99.5% (2865 of   98.7% (1090 of
           2878)            1104)
=========  ===============  ===============

The lines not reached include the accumulators' 48-bit saturation in
``tile_acc``, which no job can reach because a sum of 32 products stays
below 2^37. The tile's own regression bench drives it into saturation both
ways.

3. Mutants
==========

The first draw was run on the RTL of commit dcb6234 with the testbench of
commit 3ac1d43 (``signoff run --only mutants``, 8 cores). The survivors then
got the better tests of sections 3.1 and 3.2, and the same draw was run again
on commit 8af8f02 (``make check``). Both levels meet the bars, as listed
below.

=====  ==================  ==================  ==================  ==================
Level  All, first draw     Control, first      All, 8af8f02        Control, 8af8f02
=====  ==================  ==================  ==================  ==================
Top    26 of 30 (86.7%)    18 of 20 (90%)      28 of 30 (93.3%)    18 of 20 (90%)
Tile   27 of 30 (90%)      17 of 20 (85%)      28 of 30 (93.3%)    18 of 20 (90%)
=====  ==================  ==================  ==================  ==================

At 8af8f02 the top's four survivors and the tile's survivors 26, 97 and 106
are those argued below. The tile's survivor 10 (negative saturation of the
imaginary part) was drawn in a lane that the ``saturation`` case did not
saturate then. The case now saturates I and Q at both signs in all four
lanes (section 3.2).

The last whole runs, ``signoff_top4`` and ``signoff_tile``, left one more
survivor at each level, top survivor 27 of the draw over all modules and
tile survivor 109 of the control draw, which sections 3.1 and 3.2 now catch.
Both levels were run again on commit 85a04af (``signoff run --only
bench,mutants``, 4 cores, beside other work), with the results listed below.

=====  ==================  ==================  ======================================
Level  All                 Control             Survivors
=====  ==================  ==================  ======================================
Top    28 of 30 (93.3%)    18 of 20 (90%)      10 and 22 (all), 97 and 100 (control)
Tile   29 of 30 (96.7%)    18 of 20 (90%)      28 (all), 97 and 100 (control)
=====  ==================  ==================  ======================================

Before, ``signoff_top4`` read 27 of 30 and 18 of 20, and ``signoff_tile``
29 of 30 and 18 of 20. Mutant 27 is now caught by ``cfg_reset`` and mutant
109 by ``registers``. The tile's control figure did not rise, because mutant
100 (``tile_seq.sv`` line 1006, ``scalar_item[11]`` stuck at 1), which
``signoff_tile`` proved equivalent, was not decided in its time on the loaded
machine and counts as a survivor here. *Release 1.0: make signoff and make
views from a clean clone*, section 1, records the same dependence on load.
The other survivors are those argued below.

The whole runs on the layouts of run ``closure_6`` (lane clock gate),
``signoff_tile6`` on commit 653e366 and ``signoff_top6`` on commit 508ac4f,
read the figures below. The second was stopped during drc by the machine
running out of memory, after its mutants group had ended. The top's survivors are the four argued below; the
tile's two are the result valid stage and ``job_sweeps`` of section 3.2.

=====  ==================  ==================  ======================================
Level  All                 Control             Survivors
=====  ==================  ==================  ======================================
Top    28 of 30 (93.3%)    18 of 20 (90%)      11 and 22 (all), 97 and 100 (control)
Tile   29 of 30 (96.7%)    19 of 20 (95%)      28 (all), 97 (control)
=====  ==================  ==================  ======================================

The whole runs on the layouts of run ``closure_7``, ``signoff_tile7`` and
``signoff_top8`` on commit b1494ba, with the twelfth bench run, read the
same figures and the same survivors at both levels. Survivor 22 of the top
holds ``subband_open`` at 0 where the feeder decides ``load_open``, the
logic next to the mended compare; it is argued in section 3.1.

3.1 Survivors at the top
------------------------

Two survivors were caught by a new case (``split_users``, in run
``registers``, commit 579c1a8): a subband whose users use disjoint antennas
drives the Jacobi zeta of tile 5 to an exponent of 7, which exposes bit 8 of
the norm unit's zeta exponent, and gives tile 0 a projection element with
bits 13:11 equal to 100, which exposes the radix-4 digit -2 of the norm
squarer. Both were injected by hand into a copy of the RTL and into the
sign-off command's mutated netlist, and both fail ``registers``.

Survivor 27 of the draw over all modules holds the input of the core
synchronizer's bypass inverter at 0 (``test_mux.sv:16``). With ``test_mode``
at 1 the core reset is then the OR of the pin and the synchronized reset, so
the core logic enters reset two edges late. No run raised ``test_mode``.
Run ``cfg_reset`` now ends in test mode, with ``scan_en`` at 0, and asserts
the core reset and then the register port reset at their minimum lengths. It
checks that ``s_axis_chan_tready`` and ``csr_ack`` are 0 one edge after each
pin falls, and that a request waiting across each release is acknowledged no
later than a plain access allows (*Shiraz-BDP interface*, section 5, which
now states this behaviour). The core reset is released just after a
``cfg_clk`` edge, so the four cycles of a synchronizer would move ``csr_ack``
by one ``cfg_clk`` edge. The run then returns to functional mode and reads
every register. The survivor was injected by hand into a copy of the RTL and
fails ``cfg_reset`` at the first check::

    ERROR [7937240] s_axis_chan_tready is 1 one core_clk edge into a core reset in test mode
    BENCH FAIL (1 errors)

With both bypasses removed from the copy, all four checks fail.

Four survivors change no output:

* ``job_dispatch.sv:156`` forces a bank state branch that only states 6 and
  7 take, which reset and the transitions never produce.
* ``chan_feeder.sv:190`` (line 184 before commit b1494ba) would pulse ``load_open`` inside an open subband,
  when the target banks are already loading, and ``load_open`` acts only on
  free banks.
* ``tile_seq.sv:1205`` changes the reset of ``layer`` in the Jacobi phase,
  where ``layer`` is already 0.
* ``job_dispatch.sv:151`` forces the done match of a bank at the one moment
  when the bank is always done, because only the gather's unload start takes
  a bank out of that state.

3.2 Survivors at the tile
-------------------------

Three survivors were caught by a new case (``saturation``, played first in
run ``corner_values``, commit 8af8f02): two subbands whose weights saturate,
followed by clean jobs on the same tiles. In its final form each layer of
four users is a lone element on its own antenna, so that the normalized
weights saturate negative and positive, in I and in Q, in each of the four
lanes (tiles 0, 1, 6 and 7). A fifth user (tile 2) has layer 0 on antennas
apart from its other layers, so that only the second pair of each round
rotates; the model runs three sweeps there, and one with the sweep end taken
from the first pair alone. It shows the negative saturation value of the write-back (-32768, not
-32767), the clearing of the job's saturation flag at a job start
(``SAT_JOBS`` is now checked at 2) and the end of the Jacobi phase after a
sweep in which only the second pair of each round rotates. Each was injected
by hand into a copy of the RTL and fails ``corner_values``.

Survivor 109 of the control draw removes the hold of the Jacobi sine exponent
at -32 (``tile_normrot.sv:1178``), so that a lower exponent wraps in its
6-bit register. A sine below 2^-33 needs a cross product of a few units of
the finer column's grid against a large norm difference. The case
``tiny_sine`` (one subband, one sweep) sets ``EPS`` to 0 so that such a pair
still rotates. It is played after ``split_users`` in run ``registers``, so
that its user 0 runs on tile 0. Layer 1 of that user is one unit element that layer 0
also holds, layer 3 is orthogonal to layer 0 and layer 2 is zero. The
rotation of layers 0 and 1 moves layer 1 to exponent -13, and its rounding
leaves a cross product of a few units with layer 3. The rotation of layers 1
and 3 then has a sine exponent of -33. The model counts the held sines of
each job, and the generator requires one in user 0 alone.

In the model, the survivor's wrap (-33 read as 31) drives the rotated
exponent of layer 1 beyond its range of 15, which the model's own check
rejects. Without that check, 20 elements of layer 1 change. An exponent taken
below -32 without a wrap changes no weight, because sigma then only gains
bits below the rounding of layer 1. The survivor was injected by hand into a
copy of the RTL, where tile 0 returns five wrong beats of layer 1 and
``registers`` fails::

    ERROR [13788050] weight beat 523 (job 16 beat 11): expected 0941 0 003c0020ff38ffa4ff9cffd400007ff6,
                     got 0941 0 00380020ff38ffa8ffa0ffd800007ff6
    BENCH FAIL (5 errors)

Three survivors change no output:

* The reset value of one stage of the sequencer's result valid pipeline
  adds a valid pulse six cycles after reset, while the tile is idle, where
  the saturation flag is not taken in. It reaches ``job_sat`` only with a
  one-cycle tile reset that falls on a saturating write-back and a job
  start in the first cycle after it, which the tile's reset of at least 32
  cycles excludes (*Shiraz-BDP interface*, section 6).
* ``job_sweeps`` is not connected at the top, so the tile's sweep count is
  not seen at any port of the top. At the tile's own ports it is: survivor
  97 of ``signoff_tile6`` loads ``job_sweeps`` and ``job_sat`` in every
  cycle, and the tile's unit test (``tests/tile``) now checks that both
  hold the last job's values until the next ``job_done`` (*Shiraz-BDP
  interface*, section 6). With the survivor by hand 59 of 60 jobs fail
  there; the real RTL passes all 60.
* The pair-0 sine register of the norm unit is also written by other
  results of the same Jacobi operation, but the sine is always written last,
  before the result is used.

3.3 Bench time
--------------

The two tests above lengthen two runs, as listed below. Simulated time is
taken at the end of each run. The CPU times come from the sign-off command's
build of the testbench, with each run made before and after the change side
by side on the shared machine.

=============  =====================  =====================  ==========  ==========
Run            Before                 After                  CPU before  CPU after
=============  =====================  =====================  ==========  ==========
``registers``  11,579 ns (15,648 cy)  14,111 ns (19,069 cy)  3.42 s      4.93 s
``cfg_reset``  7,755 ns (10,480 cy)   8,367 ns (11,307 cy)   2.70 s      2.98 s
=============  =====================  =====================  ==========  ==========

The two tests add about 1.8 s of CPU time to the bench. The sign-off
command's own bench figure was 45.3 s at the top and 41.2 s at the tile in
the runs of section 3, with four runs at a time beside other work, and it
notes both as above 40 s. The release run gave 29.1 s for the top on a
quieter machine.
