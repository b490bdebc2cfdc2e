===================================
Testbench, coverage and mutant runs
===================================

The sign-off command's function checks were run on the whole RTL at both
levels. The tile is tested where it stands, through the top-level testbench.
The figures below come from the runs named in each table.

1. Bench
========

All eleven runs pass at both levels (``make check`` on commit 8af8f02: 14 of
14 bench items at the tile, 15 of 15 at the top). The
figures printed by the testbench are listed below.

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

3.1 Survivors at the top
------------------------

Two survivors were caught by a new case (``split_users``, in run
``registers``, commit 579c1a8): a subband whose users use disjoint antennas
drives the Jacobi zeta of tile 5 to an exponent of 7, which exposes bit 8 of
the norm unit's zeta exponent, and gives tile 0 a projection element with
bits 13:11 equal to 100, which exposes the radix-4 digit -2 of the norm
squarer. Both were injected by hand into a copy of the RTL and into the
sign-off command's mutated netlist, and both fail ``registers``.

Four survivors change no output:

* ``job_dispatch.sv:156`` forces a bank state branch that only states 6 and
  7 take, which reset and the transitions never produce.
* ``chan_feeder.sv:180`` would pulse ``load_open`` inside an open subband,
  when the target banks are already loading, and ``load_open`` acts only on
  free banks.
* ``tile_seq.sv:1120`` changes the reset of ``layer`` in the Jacobi phase,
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

Three survivors change no output:

* The reset value of one stage of the sequencer's result valid pipeline
  adds a valid pulse six cycles after reset, while the tile is idle, where
  the saturation flag is not taken in.
* ``job_sweeps`` is not connected at the top, so the tile's sweep count is
  not seen at any port.
* The pair-0 sine register of the norm unit is also written by other
  results of the same Jacobi operation, but the sine is always written last,
  before the result is used.
