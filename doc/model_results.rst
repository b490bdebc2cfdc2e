==================================
Shiraz-BDP reference model results
==================================

The reference model is written in Python and is bit-accurate to the tile. It
consists of the arithmetic of one job (``model/bdp_model.py``), the feeder's
tag check and the weight stream (``model/bdp_stream.py``), the planned schedule
of a job (``model/bdp_cycles.py``) and the SRAM occupancy of a job
(``model/bdp_memory.py``). The testbench vectors in ``tests/cases`` are written
from it by ``model/gen_cases.py``.

Every figure in this document comes from one run, made from the top of the
checkout on one core in about 90 s::

    python3 model/bdp_stats.py --channels 300 --parallel 100 --seed 1

1. Channels
===========

Every channel element is complex Gaussian with a standard deviation of 0.25
per part, rounded to Q1.15 and clipped. In the nearly parallel sets some rows
are a common row plus independent noise 50 dB below it. The sets are listed in
the table below. The random set was run once with ``EPS`` = 0x0040 (the reset
value) and once with ``EPS`` = 0, the other sets with 0x0040 only. Every job
ran with the sweep limit at 6.

===================  ====  ========  =====  ====  ===============================================
Set                  Seed  Channels  Users  Jobs  Content
===================  ====  ========  =====  ====  ===============================================
random               1     300       0-3    1200  Independent rows
parallel layers      2     100       2      100   User 2's four rows repeat one row, with noise
parallel layers      2     100       0 1 3  300   Same channels, jobs of the other users
parallel users       3     100       0 1    200   User 1's rows repeat user 0's, with noise
parallel users       3     100       2 3    200   Same channels, jobs of the other users
===================  ====  ========  =====  ====  ===============================================

2. Sweep counts
===============

The number of jobs that ended after each sweep count is given in the table
below. The count includes the last sweep, in which no pair rotated. No job of
any set saturated.

===================  ======  =====  ===  ===  ===  ===  ===  ====
Set                  EPS     Users  1    2    3    4    5    6
===================  ======  =====  ===  ===  ===  ===  ===  ====
random               0x0040  0-3    0    0    605  595  0    0
random               0x0000  0-3    0    0    0    0    0    1200
parallel layers      0x0040  2      0    0    8    92   0    0
parallel layers      0x0040  0 1 3  0    0    141  159  0    0
parallel users       0x0040  0 1    0    0    92   108  0    0
parallel users       0x0040  2 3    0    0    89   111  0    0
===================  ======  =====  ===  ===  ===  ===  ===  ====

With ``EPS`` = 0 every job runs to the limit, which is what the six-sweep test
cases rely on. While B had one common exponent through Jacobi, every job of
the parallel layers set (user 2) and of the parallel users set (users 0 and 1)
ran six sweeps. With an exponent for each column they end after three or four
sweeps, like the random set.

3. Accuracy
===========

Weights and channel are taken as Q1.15 values. The nulling depth is
``|h_r w| / ||h_r||`` for every row h_r of the other three users and every
weight column w of the job. The unit-norm error is ``| ||w|| - 1 |``, and the
orthogonality is ``|w_l^H w_m|`` for the six pairs of columns of one job. The
results are listed in the table below. The last column gives the worst
orthogonality of the same run before each column of B had its own exponent.

===================  ======  =====  ========  ========  ==========  ==========  ==========  ==========
Set                  EPS     Users  Nulling   Nulling   Unit norm   Orthog.     Orthog.     Orthog.
                                    worst     median    worst       worst       median      worst,
                                                                                            before
===================  ======  =====  ========  ========  ==========  ==========  ==========  ==========
random               0x0040  0-3    -65.4 dB  -81.6 dB  1.71e-04    1.07e-03    1.18e-04    1.05e-03
random               0x0000  0-3    -65.0 dB  -81.6 dB  1.67e-04    3.79e-04    8.78e-05    3.95e-04
parallel layers      0x0040  2      -67.0 dB  -81.5 dB  1.24e-04    1.01e-03    1.10e-04    9.34e-02
parallel layers      0x0040  0 1 3  -66.3 dB  -81.8 dB  1.52e-04    1.07e-03    1.15e-04    1.09e-03
parallel users       0x0040  0 1    -66.7 dB  -81.5 dB  1.50e-04    1.01e-03    1.21e-04    1.16e-01
parallel users       0x0040  2 3    -66.3 dB  -82.0 dB  1.47e-04    1.06e-03    1.20e-04    1.00e-03
===================  ======  =====  ========  ========  ==========  ==========  ==========  ==========

The nulling depth is at least 65 dB in every set, because it depends only on
the reflectors. The orthogonality of every set now follows the threshold
(0x0040 is 2^-10).

When the four columns of B are nearly parallel, three of them fall about
50 dB below the largest one after the first rotations. At one common exponent
for B they kept only about six significant bits, and sigma at exponent 0 kept
as few for the small rotations that follow, so the rounding of each rotation
held their cross products above the threshold. Those jobs ran six sweeps and
ended with an orthogonality error of up to 0.12. The same held for a user
whose rows nearly repeat another user's, because that user's B is 50 dB below
its rows. Each column of B now keeps its own exponent through Jacobi, and
sigma is rounded at the exponent of the sine, so both sets reach the
orthogonality of the random set.

Jobs whose other users contain nearly dependent rows form their late
reflectors from residuals far below the column exponent, which is fixed by the
whole column's norm, so the rounded pivot keeps only a few bits. With tau taken
from the ideal length these jobs showed unit-norm errors up to 4.8e-3. Tau is
therefore taken from the squared norm of the reflector as stored, which keeps
every reflector an exact reflection and brings these jobs to the random set's
1.4e-4.

4. Reciprocal and reciprocal square root
========================================

Both functions were evaluated for every 18-bit mantissa, with both exponent
parities for the reciprocal square root. The worst relative errors after the
Newton step are given in the table below.

=================================  ========  =============================
Function                           Entries   Worst relative error
=================================  ========  =============================
``frsqrt``, f in [1, 4)            384       1.78e-05
``frecip``, f in [1, 2)            128       1.86e-05
=================================  ========  =============================

5. Cycles per job
=================

The cycle model counts a job at four lanes from the schedule of the
Shiraz-BDP architecture plan, section 2, and the Shiraz-BDP plan review, R1
and R2. A QR step costs 2n cycles for each column to its right (n words of 8,
7 or 6) and 45 cycles of set-up and drain. A Jacobi round costs 107 cycles
plus 10 to recompute the four norms. A back-application step costs 8n lane
cycles, n reflector reads and a 16-cycle bubble, which gives 948 cycles
against the plan's 950. The phases at six sweeps are given in the table below.

========================  ======
Phase                     Cycles
========================  ======
First norm pass           140
QR and user update        2,200
Projection load           30
Jacobi, 18 rounds         2,106
Normalization             120
Back-application          948
Result write              40
Total                     5,584
========================  ======

The job count grows by 351 cycles a sweep, as listed in the table below.

========  ======  ======  ======  ======  ======  ======
Sweeps    1       2       3       4       5       6
========  ======  ======  ======  ======  ======  ======
Cycles    3,829   4,180   4,531   4,882   5,233   5,584
========  ======  ======  ======  ======  ======  ======

The random set at ``EPS`` = 0x0040 averages 4,708 cycles a job, and six
sweeps leave 416 cycles of margin against the 6,000-cycle target. These are
planned figures, not measurements. The constants sit together at the top of
``model/bdp_cycles.py`` and are to be fitted to the schedule that the
testbench measures.

6. Memory map
=============

The occupancy check walks one job through its bank word by word. Each word
has an owner (a channel column, a reflector, a weight column or none), and
every read or write must find the owner that it expects. The channel load, the
QR in place, the projection load, the weight write over the user's own rows,
the back-application and the final read are all checked. The results over the
four users are given in the table below.

=====  ==========  ===================  ===========================  =========
Lanes  SRAM        Row r at words       Weights of user u at words   Conflicts
=====  ==========  ===================  ===========================  =========
4      256 x 128   8r to 8r+7           32u to 32u+31                0
2      256 x 64    16r to 16r+15        64u to 64u+63                0
=====  ==========  ===================  ===========================  =========

With the weights at a fixed word 128 instead, the check finds the conflict of
the Shiraz-BDP plan review, R3, at two lanes: user 0's weights land on
reflectors 4 to 7. The unit tests keep that layout as their failing example.

7. Range of the normalization
=============================

The normalization shift has the range 0 to 15, which holds while the squared
norm of every column of B is below 2^29 at its own exponent. A squared norm
from 2^29 up to 2^30 would need a shift of 16, and the scale mantissa is then
halved and the shift held at 15. Each column enters B below 2^28 at its own
exponent, and every rotation sets the new exponent from a bound that keeps
the squared norm below 2^29. The run builds eight channels in which user 0's
four rows are copies of one row at the top of exponent 3, each turned by its
own phase, and the other users use only the other half of the antennas, so
that Jacobi gathers all four rows into one column. The largest squared norm
reached was 2^30 x 0.125 (seed 3), so the halving was not exercised here. The
unit bench of the norm and rotation unit drives it directly.
