==========================
Shiraz-BDP specification
==========================

Shiraz-BDP computes block-diagonalization precoding weights for one 100 MHz
carrier of a 32T32R massive-MIMO baseband. For each subband it receives the
16x32 complex channel of four users with four layers each, and returns for
each user four unit-norm 32-element weight columns that null the other three
users. The block is built in ASAP7 for 1.35 GHz at the slow corner as eight
copies of the tile ``bdp_tile`` around a spine of sixteen 256x128 SRAMs, in
the top level ``shiraz_bdp``, with about 533,600 placed cells (section 9.3).
An accelerator holds two instances, one per carrier.

Ports, registers and stream formats are specified in *Shiraz-BDP interface*
and are not repeated here. A measured figure names the run or the commit that
produced it. Figures marked as estimates rest on the abstract SRAM model,
which has a typical view only, or on a layout that has no clock tree yet.


1. Function
===========

1.1 Job
-------

A job is one subband for one user u. The tile uses the 16 channel rows of the
subband as columns of 32 elements, conjugated, so that column r holds the
conjugate of row r. The twelve columns of the other three users, in ascending
row order, form the 32x12 matrix A. The four columns of rows 4u to 4u+3 are the
user's columns, one for each layer. A job runs the following phases:

1. Householder QR of A. Reflector j (j = 0 to 11) zeroes rows j+1 to 31 of
   column j and is stored in place of that column. Each reflector is applied
   to the remaining columns of A and to the four user columns as soon as it is
   made. After the last step, rows 12 to 31 of the user columns hold the 20x4
   projection B of the user's channel onto the null space of the other users.
2. Projection load. B is moved into the tile's local buffers, each column
   at its own exponent.
3. Jacobi. Cyclic one-sided complex Jacobi rotations orthogonalize the columns
   of B. A sweep is three rounds of two disjoint pairs: (0,1) with (2,3), then
   (0,2) with (1,3), then (0,3) with (1,2). A pair is rotated only when
   :math:`|b_p^H b_q|^2 > \varepsilon^2 \|b_p\|^2 \|b_q\|^2`, where
   :math:`\varepsilon` is ``EPS`` / 65536. The phase ends
   after a sweep in which no pair was rotated, or when the sweep count reaches
   the sweep limit (1 to 6).
4. Normalization. Each column of B is scaled to unit norm and placed below
   12 zero rows.
5. Back-application. The reflectors are applied to the four columns in reverse
   order, from 11 down to 0, which gives the weights W (32x4). Column l of W is
   the weight of layer l.

The product Q of the twelve reflectors is unitary, and its first twelve
columns span the columns of A. W therefore nulls each row h of the other
users (hW = 0), and its columns keep the unit norm of the normalized columns
of B.

1.2 Cycle budget
----------------

The tile has four lanes and moves one SRAM word (four complex values) per
cycle. QR and back-application process one column in a fixed slot of 16
cycles. In cycles 0 to 7 of a slot the lanes form the inner product of one
column with the reflector, and in cycles 8 to 15 they read the next column and
update the column before it. The update writes reach the SRAM pins in cycles
1 to 8 of the following slot, between the reads. A slot always covers the 8
words of a column, and the rows above j are masked.

A column period of 2n cycles (n = 8, 7 or 6 words) cannot be used,
because the update scalar can arrive up to 8 cycles after its inner product
is complete. QR step j fills 15 - j slots (the 11 - j remaining columns of A
and the four user columns), 114 slots or 1,824 cycles in all, against 1,660
lane cycles at 2n. Back-application fills 48 slots, 768 cycles, against 672.

The phases of a worst-case job (``EPS`` = 0, six sweeps, every pair rotating)
take the cycles below, measured in simulation of the tile
(``sh tests/tile/run.sh 60 1``, longest job).
The first column holds the norm and rotation unit at the latencies that the
sequencer allows, and the second uses the unit as built (section 2.6). The
start row includes the port registers of ``job_start`` and ``job_done``.

=====================  ===========================================  =======  ========
Phase                  Work                                         Allowed  As built
=====================  ===========================================  =======  ========
Start and first norms  Norms of the 16 raw rows, 128 words, and         131       131
                       the column exponents
QR and user update     114 slots, reflector set-up and drain          1,936     1,936
Projection load        20 words into the buffers, each column at         49        49
                       its own exponent
Jacobi                 18 rounds of 129 or 125 cycles                 2,322     2,250
Normalization          Four scales, 8 words written for each            115        91
                       column
Back-application       48 slots, reflector reads                        992       992
Finish                 Last writes and ``job_done``                      11        11
Total                                                                 5,556     5,460
=====================  ===========================================  =======  ========

A job on random channels with ``EPS`` at its reset value takes about 4,270
cycles on the tile (estimate).

A Jacobi round with the unit as built takes the cycles listed in the next
table. The round spends no cycles on norms, because ``tile_norms`` forms the
exact norms of B from the words written back by the projection load and by
every rotation (*Shiraz-BDP design review*, R10).

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
Two cross products, 10 words on the lanes                    10
Parameters of both pairs in ``tile_normrot``                 56
Two rotations of 5 words each, four products a word          40
Exponents and lane shifts of the rotated columns              2
Lane, accumulator and write-back latency                     17
Round                                                       125
=======================================================  ======

At two lanes the lane cycles and the word counts double, and a job would take
over 9,000 cycles (estimate), which misses the 6,000-cycle target.
``LANES`` = 4 is therefore required for throughput, and the RTL is built at
four lanes only.

1.3 Throughput
--------------

Tiles 0 to 3 form group 0 and tiles 4 to 7 form group 1, and tile t serves
user t mod 4. Subbands go to the two groups alternately, so two subbands are
processed at once and the block delivers two subbands per job time. A job time
of at most 6,000 cycles (4.44 us) gives two subbands per 6,000 cycles, about
450,000 subbands per second. A subband takes 128 input beats and 128 output
beats, so each stream is busy for about 4% of the cycles.


2. Tile
=======

2.1 Units
---------

The tile is one clock domain (``core_clk``) and contains the units below.

=========================  ==================================================
Unit                       Function
=========================  ==================================================
``tile_seq``               Phase sequencer, column slots, loop counters, SRAM
                           addresses, sweep and threshold control, and the
                           v0, tau and exponent registers of the reflectors
``tile_lane`` (x LANES)    Complex multiply in three stages and the first two
                           stages of the update (section 2.2)
``tile_acc``               Lane sum and two 48-bit complex accumulators, with
                           add, saturate and clear in one cycle
``tile_norms``             Squared norms of the words written back, in four
                           40-bit accumulators (section 2.5)
``tile_normrot``           Householder v0 and tau, Jacobi c and sigma,
                           normalization scale and update scalar, in the
                           scalar float of section 3.4 (section 2.6)
``tile_refbuf`` (x2)       Reflector buffer of 32 complex values, four banks
                           of 8 entries, one bank for each lane
``tile_colbuf`` (x2)       Streamed column buffer of 32 complex values
``tile_wb``                Rounding, saturation and packing to 128 bits
``tile_memif``             SRAM port registers at the tile edge
=========================  ==================================================

The Booth multiplier and the carry-save tree (``tile_booth``,
``tile_csa_tree``) are used inside the lanes, ``tile_acc`` and ``tile_norms``.
The tile ports are listed in *Shiraz-BDP interface*, section 6. ``job_busy``
falls in the cycle in which ``job_done`` is asserted.

2.2 Lane pipeline
-----------------

A lane carries one complex element of a word through the stages listed below.
An operation issued in cycle 0 reaches the SRAM pins in cycle 9.

=========  ==============  ================================================
Stage      Unit            Work
=========  ==============  ================================================
Issue      ``tile_seq``    Issue register with the word, operand selects
                           and controls
Operand    ``tile_lane``   Operand register, from a buffer or the read data
M1         ``tile_lane``   Four radix-4 Booth products in carry-save form
M2         ``tile_lane``   Complex combine and 33-bit add
M3         ``tile_lane``   Product register, to the accumulators and W1
W1         ``tile_lane``   Both shifts of the update (section 3.7, step 4)
                           and the operand select
W2         ``tile_lane``   52-bit add
W3         ``tile_wb``     Round to nearest even and saturate
Write      ``tile_memif``  ``mem_wdata`` register at the pins
=========  ==============  ================================================

Conjugation is done in M1 by flipping the Booth digits, and no 16-bit operand
is ever negated, because negating -1.0 (0x8000) in 16 bits gives -1.0 again.

The lanes and the sequencer's lane fields from stage 2 on run on a clock of
their own, ``lane_clk``, behind one clock gate. The lanes form a pipeline
without feedback, and a lane register loaded at one edge depends only on the
lane fields (operand selects, conjugations, negation, shifts, X select,
invert and guard) of the operations issued two to eight cycles before it.
When all of those fields were idle (selects ``SRC_ZERO``, ``X_ZERO``, a shift
of 15 on the element and 0 on the product, the rest 0), every lane register
already holds the value that the idle fields give, which is zero, and a
further edge would load it again. The gate is therefore enabled while the
stage 1 registers or any of the seven issues before them are busy, so that
each busy issue keeps the lanes clocked for eight more cycles. A register
history that is full in reset keeps the gate enabled through reset and the
seven cycles after it. After a reset the lane registers thus hold in every
cycle exactly the values that an ungated clock gives them, and the gate
stops the lanes' 3,888 registers whenever eight idle issues follow a busy
one. An assertion in ``bdp_tile`` checks in every cycle that a lane stops
only with zero products and sums. The gate was added because the bench
time of the sign-off command was over its 40 s: the simulator settles the
lanes' logic only on an edge of their own clock (*Bench run time*,
section 5).

2.3 Accumulator loop
--------------------

The accumulator loop is the critical path of the design. Each cycle it takes
the sum of the four lane products and must present the full saturated 48-bit
sum in the cycle after the last term. The lane sum is registered in
carry-save form, so the loop holds the clear mask, one 3:2 level, a 49-bit
carry-propagate adder and the saturation select. No timing exception applies
to this loop. Two complex accumulators are enough, one for each Jacobi pair,
because the norms come from ``tile_norms``.

2.4 Column stream
-----------------

In the QR and back-application phases each column is read from the SRAM into
a column buffer in one slot (section 1.2), and its inner product runs from
that buffer in the next slot. The two column buffers alternate from slot to
slot. A read reaches the lane operand register 5 cycles after its request
when it feeds the lanes directly and 6 cycles when it passes through a
buffer. Reads and writes on the SRAM port fall in separate cycles of the slot
and never meet.

In step j, column j+1 is updated first, and its update is captured straight
into the second reflector buffer, so the next step needs no reload of the
reflector from the SRAM. Its squared norm over rows j+1 to 31 comes from
``tile_norms`` as the update is written, so the parameters of reflector j+1
are computed while step j still updates the other columns. The v0 and tau of
the 12 reflectors are kept in tile registers, and v0 is not written to the
SRAM.

During the Jacobi phase, column l of B is held in buffer l (the two column
buffers and the two reflector buffers, which are idle then), so the pair
loop never waits for the SRAM.

2.5 Norms
---------

``tile_norms`` forms the eight Booth squares of each word written back (I
and Q of four elements), adds them in carry-save form and accumulates the sum
in one of four 40-bit accumulators. In QR it gives the pivot norm of column
j+1 as its step-j update is written. After the projection load and after
every rotation it gives the exact norms of the columns of B, which the next
Jacobi round and the normalization use.

2.6 Norm and rotation unit
--------------------------

``tile_normrot`` has one shared 48-bit converter, one 19x18 multiplier, the
seed tables, one float adder and one rounder, each with a latency of 2
cycles, driven by a registered program. The two Jacobi pairs alternate cycle
by cycle through the same program, so both finish in about the time of one.
The update scalar has its own pipeline (normalizer, 18x18 two-stage
multiplier, shift choice and two rounders) and can run during a Householder
computation. The unit takes tau from the stored reflector (section 3.6).

The latencies are listed below. The sequencer waits for the first three,
and the 16-cycle slot requires the update scalar within 8 cycles.

==========================  ========  =======
Operation                   As built  Allowed
==========================  ========  =======
Householder v0 and tau            40       40
Jacobi, both pairs                56       60
Normalization scale               10       16
Update scalar                      8        8
==========================  ========  =======

The step-0 pivot is the conjugate of a raw element. When its imaginary part
is -1.0 (0x8000), which cannot be negated in 16 bits, the raw element is
passed to the unit and v0 is conjugated on return. Such a column has a pivot
of magnitude at least 1.0 and an exponent of at least 2, far from the clamp
of v0, so both ways give the same v0.


3. Arithmetic
=============

The arithmetic is defined bit for bit by the reference model
(``model/bdp_model.py``), and the RTL must match it. This section states what
the model computes.

3.1 Formats
-----------

The table below lists the number formats of a job.

=========================  =================================================
Quantity                   Format
=========================  =================================================
Port samples               16-bit two's complement I and Q, Q1.15, for the
                           channel and the weights
Column element             16-bit I and Q mantissa q with the column's
                           exponent e, value :math:`q \cdot 2^{e-15}`
Column exponent            Integer from -8 to 5 in QR, from -16 to 15 for
                           the columns of B, one for each column, held in
                           tile registers
Inner product              48-bit I and Q sums of exact products
Squared norm               Exact unsigned sum of squared mantissas
Scalar                     Float of section 3.4
Update scalar              16-bit I and Q mantissas at a base exponent plus
                           a shift of 0 to 15
Rotation c and sigma       16-bit, c in Q1.15, sigma at its own exponent
                           (section 3.8)
Normalization scale        15-bit mantissa and a right shift of 0 to 15
=========================  =================================================

3.2 Column exponents
--------------------

Before QR the squared norm N of each of the 16 raw rows is summed from its
Q1.15 elements. The column's exponent is the smallest e from -8 to 5 with
:math:`N < 2^{28+2e}`, and 5 when there is none. The column's norm is then
below :math:`2^{e-1}`, which leaves one bit of headroom for the reflector's
pivot element, whose magnitude can reach twice the norm. The exponents stay
fixed through QR because a reflection keeps the norm of the rows it acts on.
Each column of B enters Jacobi at the exponent of its user column, and every
rotation gives the two columns new exponents (section 3.8). The exponents of
B lie between -16 and 15 and are held in 5-bit tile registers. The weights
are in Q1.15 (exponent 0) from normalization on.

3.3 Rounding and saturation
---------------------------

Each 16-bit element that is written back (update, exponent change, rotation
and scaling) is formed exactly from its products, rounded once to nearest with
ties to even, and saturated to -32768 to 32767. A saturation sets the job's
saturation flag, which the tile reports on ``job_sat`` and the top counts in
``SAT_JOBS``. The 48-bit sums saturate on each addition and set the same flag.
With at most 32 terms of at most :math:`2^{31}` they stay within
:math:`2^{36}`, so this saturation cannot occur in a job. Scalars converted to
16 bits (the pivot element, the update scalar, c and sigma) are clamped to the
16-bit range without setting the flag.

3.4 Scalar float
----------------

The norm and rotation unit computes in a float with a sign s, an 18-bit
magnitude m normalized to :math:`[2^{17}, 2^{18})` or zero, and an integer
exponent k, with value :math:`(-1)^s \cdot m \cdot 2^k`. The model places no
bound on k, so the RTL's exponent field must hold all exponents that a job
can produce. Each result is normalized, by a left shift, which is exact, or
by a right shift, which truncates. The operations are listed below.

=====================  ====================================================
Operation              Result
=====================  ====================================================
Integer to float       Magnitude normalized with truncation, sign kept
Product                :math:`m_a m_b` normalized with truncation,
                       exponents added, signs combined
Sum                    Non-negative operands only. The operand with the
                       smaller exponent is aligned by a truncating right
                       shift, then the magnitudes are added and normalized.
                       A zero operand gives the other operand
Comparison             a > b for non-negative values, by exponent, then by
                       magnitude
Float to 16 bits       :math:`m \cdot 2^{k-E+15}` at target exponent E,
                       rounded to nearest even and clamped
=====================  ====================================================

3.5 Tables and Newton steps
---------------------------

The reciprocal square root and the reciprocal each take a seed from a table
and refine it by one Newton step. The argument :math:`m \cdot 2^k` is taken
as :math:`F \cdot 2^{K-17}` with :math:`F = m` and :math:`K = k + 17`, so
that :math:`f = F/2^{17}` lies in [1, 2). For the reciprocal square root an
odd K is made even by doubling F and reducing K by 1, so f lies in [1, 4).
A zero argument gives zero. The tables are listed below, where
:math:`a_i = (i + 128.5)/128` is the middle of step i.

==============  ============================  ============================
Item            Reciprocal square root        Reciprocal
==============  ============================  ============================
Range of f      [1, 4), steps of 1/128        [1, 2), steps of 1/128
Entries         384 of 16 bits                128 of 17 bits
Index i         floor(F / 1024) - 128         floor(F / 1024) - 128
Entry           round(65536 / sqrt(a_i))      round(131072 / a_i)
==============  ============================  ============================

With s the entry at index i, the Newton steps are computed as below, where
each division truncates::

    reciprocal square root   p = s^2 / 2^15
                             q = F p / 2^17
                             r = s (3 * 2^17 - q) / 2^16
                             result r * 2^(-18 - K/2)

    reciprocal               q = F s / 2^17
                             r = s (2^18 - q) / 2^16
                             result r * 2^(-18 - K), with the argument's sign

3.6 Householder reflector
-------------------------

Step j takes the squared norm N of column j over rows j to 31 and its pivot
element :math:`x_j`, with the column at exponent :math:`e_x`. From step 1 on,
:math:`e_x` is the column's exponent e. Step 0 takes the raw row at
:math:`e_x = 0`, with the pivot conjugated, and then conjugates column 0 and
converts it to its exponent e before the pivot element is replaced. The unit
computes in floats, with N and :math:`|x_j|^2` taken at exponent
:math:`2e_x - 30` and the parts of :math:`x_j` at :math:`e_x - 15`:

* A zero N gives the pivot element 0 and tau = 0, and the reflector then
  acts as the identity.
* The length is :math:`\ell = N \cdot \mathrm{rsqrt}(N)`.
* A zero :math:`|x_j|^2` gives the phase 1 and :math:`|x_j| = 0`. Otherwise
  :math:`g = \mathrm{rsqrt}(|x_j|^2)`, :math:`|x_j| = |x_j|^2 \cdot g`, and
  the phase is :math:`(\mathrm{Re}\,x_j \cdot g, \mathrm{Im}\,x_j \cdot g)`.
* With :math:`T = \ell + |x_j|`, the new pivot element :math:`v_0` is phase
  times T, converted to 16 bits at e.
* tau is two over the squared norm of the reflector as stored:
  :math:`\tau = 2\,\mathrm{recip}\big((N - |x_j|^2) + |v_0|^2\big)`, with
  :math:`N - |x_j|^2` an exact integer at exponent :math:`2e_x - 30` and
  :math:`|v_0|^2` an exact integer at :math:`2e - 30`, added as floats. The
  reflector is then a reflection also when the rounded :math:`v_0` keeps only a
  few bits, which happens when a column of A is nearly a combination of the
  columns before it. Taking tau from the ideal :math:`\ell \cdot T` instead
  gave unit-norm errors up to 1.7e-3 on the nearly parallel layers case.

Rows j+1 to 31 of the column are the rest of the reflector, and rows 0 to
j-1 are no longer read.

3.7 Reflector update
--------------------

Reflector j (elements :math:`v_i`, exponent :math:`e_v`, tau) is applied to a
column x with exponent :math:`e_{in}` before and :math:`e_{out}` after the
update:

1. :math:`\gamma = \sum_{i=j}^{31} \overline{v_i} x_i` in 48 bits. A raw row
   enters conjugated at exponent 0.
2. :math:`c = \tau \cdot \gamma`, I and Q separately as floats, with
   :math:`\gamma` taken at exponent :math:`e_v + e_{in} - 30`.
3. The base exponent is :math:`b = e_{out} - e_v + 3`. With E the smallest
   exponent for which the larger part of c is below :math:`2^E`, the shift is
   :math:`d = \min(15, \max(0, E - b))`, or 0 for a zero c, and c is
   converted to 16-bit mantissas at exponent b + d.
4. For rows i = j to 31,
   :math:`x_i' = \mathrm{round}\big((x_i \cdot 2^{15 + e_{in} - e_{out}} -
   c v_i \cdot 2^{3 + d}) / 2^{15}\big)`.
   Rows above j are unchanged.

In QR, :math:`e_{out}` is the column's fixed exponent, and :math:`e_{in}` is 0
for a column's first update (from the raw row) and :math:`e_{out}` after it.
In back-application both are 0. The projection load copies each user column
at its own exponent, by step 4 with c = 0 and :math:`e_{in} = e_{out}`.

3.8 Jacobi rotation
-------------------

Column l of B has the mantissas :math:`b_{l,i}` and the exponent
:math:`e_l`. At the start of each round the four squared norms :math:`N_0`
to :math:`N_3` are recomputed as exact sums of the squared mantissas, and the
cross product :math:`\gamma = \sum \overline{b_{p,i}} b_{q,i}` (48 bits) of
each pair is formed from the columns as they stand at the start of the round.
The parameters are computed in floats with :math:`N_p` at exponent
:math:`2e_p`, :math:`N_q` at :math:`2e_q` and :math:`\gamma` at
:math:`e_p + e_q`:

1. :math:`|\gamma|^2 = \mathrm{Re}\,\gamma \cdot \mathrm{Re}\,\gamma +
   \mathrm{Im}\,\gamma \cdot \mathrm{Im}\,\gamma`.
2. With :math:`\varepsilon = \mathtt{EPS} \cdot 2^{-16}`, the pair is rotated
   only when :math:`|\gamma|^2 > (\varepsilon \cdot \varepsilon) \cdot (N_p
   \cdot N_q)`. A pair below the threshold is left as it is.
3. :math:`g = \mathrm{rsqrt}(|\gamma|^2)`. With :math:`m = \max(e_p, e_q)`
   the norm difference is the integer :math:`D = \lfloor N_q /
   4^{m-e_q} \rfloor - \lfloor N_p / 4^{m-e_p} \rfloor`, converted to a float
   at exponent :math:`2m - 1`, and :math:`\zeta = D \cdot g`.
4. :math:`r = (1 + \zeta^2) \cdot \mathrm{rsqrt}(1 + \zeta^2)`.
5. :math:`t = \mathrm{recip}(|\zeta| + r)` with the sign of
   :math:`\zeta`, positive for :math:`\zeta = 0`.
6. :math:`c = \mathrm{rsqrt}(1 + t^2)` and :math:`s = c \cdot t`.
7. :math:`\sigma = (s \cdot (\mathrm{Re}\,\gamma \cdot g), s \cdot
   (\mathrm{Im}\,\gamma \cdot g))`.

c is converted to 16 bits at exponent 0, and c = 1.0 clamps to 32767. With
:math:`s = m_s \cdot 2^{k_s}`, the parts of sigma are converted to 16 bits at
the exponent :math:`e_\sigma = \min(0, \max(-32, k_s + 18))`, so that a
small rotation keeps the precision of its sigma.

Each rotated column gets a new exponent from a bound on its squared norm.
With L(x) the bit length of a non-negative integer and M the larger magnitude
of the two 16-bit parts of sigma,

.. math::

   A_p = \max\big(30 + L(N_p) + 2e_p,\;
         2L(M) + 1 + L(N_q) + 2(e_q + e_\sigma)\big)

and :math:`e_p' = \max(-16, \lceil (A_p - 57)/2 \rceil)`. :math:`e_q'` is
found in the same way with p and q exchanged. Because c is below
:math:`2^{15}` and :math:`|\sigma|^2` below :math:`2^{2L(M)+1}`, the exact
new column has a squared norm below :math:`2^{29}` at its new exponent, and
no element can saturate. The bound starts from the exact norms of the round,
so a column whose exponent was set too high by a loose bound returns to its
own size the next time it is rotated.

Each of the 20 rows is then rotated as

.. math::

   b_p' = \mathrm{round}\big((c\,b_p\,2^{e_p} -
          \overline{\sigma}\,b_q\,2^{e_q + e_\sigma}) \cdot
          2^{-15 - e_p'}\big), \quad
   b_q' = \mathrm{round}\big((\sigma\,b_p\,2^{e_p + e_\sigma} +
          c\,b_q\,2^{e_q}) \cdot 2^{-15 - e_q'}\big),

where each output is the exact sum of its two products, rounded once to
nearest even and saturated (section 3.3). The lanes form the sum in 52 bits
with 3 guard bits. The product with the larger exponent E is issued first and
shifted left by 3 + E - e', which is at least 1 because e' never exceeds E by
more than 2. The other product is shifted by its own 3 + E - e', to the right
when this is negative, with the dropped bits ORed into bit 0 and the shift
held to 31. The sum is shifted right by 3 in the same way and rounded by 15
bits, which gives the exact result.

The sweep count reported on ``job_sweeps`` includes the last sweep, also when
it rotated no pair. On the nearly parallel layers set of *Shiraz-BDP
reference model results*, section 3, every pair of weight columns of a job
meets :math:`|w_l^H w_m| \le 3 \cdot 10^{-3}` at ``EPS`` = 0x0040 and the
sweep limit 6, and the testbench can check that bound.

3.9 Normalization
-----------------

For each column of B the squared norm N is summed exactly. A zero N gives a
zero weight column. Otherwise :math:`\mathrm{rsqrt}(N)`, with N at exponent
:math:`2e - 30` for the column's own exponent e, gives the float
:math:`m \cdot 2^k`. The scale is the 15-bit mantissa
:math:`M = \lfloor m/8 \rfloor` with the right shift :math:`S = -(e + k + 2)`,
which lies between 0 and 16. S = 16 occurs only for N above
:math:`2^{30}`, which a rotated column (below :math:`2^{29}`) never reaches,
and is taken as :math:`\lfloor M/2 \rfloor` with S = 15. Each
part of an element becomes :math:`\mathrm{round}(2 x M / 2^S)`. The 20 results fill
rows 12 to 31 below 12 zero rows, in Q1.15.


4. Top
======

4.1 Units
---------

The top contains the units below, all on ``core_clk`` except the front end of
the register port.

==================  ========================================================
Unit                Function
==================  ========================================================
``chan_feeder``     Input register and skid buffer of the channel stream,
                    tag check, broadcast of each subband into one bank of
                    each of the four tiles of a group
``job_dispatch``    Bank states, job start and done for each tile, subband
                    order, group choice
``bank_port`` (x8)  For each tile, owner multiplexers, bank input and read
                    registers, and two SRAM wrappers
``wgt_gather``      Reads finished banks in subband order, output register
                    and skid buffer of the weight stream
``csr_port``        ``cfg_clk`` front end of the register port and its
                    handshake synchronizers
``csr_regs``        Register file on ``core_clk``
Wrappers            ``sram_256x128`` around ``fakeram_256x128``,
                    ``clock_gate`` around the ICG cell, ``sync_2ff`` and
                    ``reset_sync``
==================  ========================================================

4.2 Banks and jobs
------------------

Each tile has two banks, one SRAM each, which serve as ping-pong stores for
the current and the next job. A bank moves through the states listed below.

=============  ==========================================================
State          Meaning
=============  ==========================================================
free           Holds nothing and can take a subband
loading        Written by the feeder
ready          Holds a whole subband that passed the tag check
active         Owned by the tile for its job
done           Holds the tile's weights
unloading      Read by the gather, freed after its last word
=============  ==========================================================

The feeder accepts the first beat of a subband only when all four tiles of the
target group have a free bank, and writes each of the 128 words into the four
banks at once. The next ``job_start`` reaches a tile 2 cycles after its
``job_done`` when its other bank is ready. The gather unloads done banks in
subband order, users 0 to 3 within a subband. A subband that fails the tag
check frees its banks and sends no weights, as stated in *Shiraz-BDP
interface*, section 2.1.

4.3 Register port
-----------------

``csr_port`` captures a request on ``cfg_clk`` and passes it to ``core_clk``
as a level through a two-flop synchronizer, with the write flag, address and
data held in registers. The acknowledge returns as a level in the same way.
The held registers have no reset and load only when a new request is
captured, so that a reset of either domain cannot make an access with part of
its address or data (*Shiraz-BDP design review*, R9). The crossing of the held registers is bounded by a
maximum delay of one ``core_clk`` period. ``EPS`` and ``MAX_SWEEPS`` reach a
tile as ``job_eps`` and ``job_max_sweeps`` and are sampled at ``job_start``.

4.4 Latencies
-------------

The feeder's broadcast and the gather's read bus have one register stage for
each tile column, on the request and on the return. The gather holds a
16-entry output buffer ahead of the skid buffer of the weight stream. The
latencies of the top are listed below in ``core_clk`` cycles, where c is the
tile column (0 to 3).

===============================================  ===========================
Path                                             Cycles
===============================================  ===========================
Channel beat accepted to bank write              4 + c (4 to 7)
Gather read request to weight beat               13 - 2c (13, 11, 9, 7)
``job_done`` to first weight beat of the job     17
``s_axis_chan_tready`` at 0 between subbands     About 3
===============================================  ===========================


5. Memory
=========

5.1 SRAM map
------------

Each bank is one 256x128 SRAM. Word w holds four complex elements in
the layout of the streams. The table below gives the use of the words in a job
for user u.

=======================  ==================================================
Words                    Content
=======================  ==================================================
8r to 8r+7               Channel row r (r = 0 to 15), elements 4k to 4k+3
                         in word 8r+k, as loaded by the feeder
8q to 8q+7               Rows j+1 to 31 of reflector j from QR step j on,
                         in place of column j of A, where q is the j-th row
                         of the other users in ascending order
32u+8l+3 to 32u+8l+7     Rows 12 to 31 of user column l after QR, read by
                         the projection load
32u+8l to 32u+8l+7       Weight column l, written over the user's own rows
                         from normalization on, Q1.15
128 to 255               Not used at four lanes
=======================  ==================================================

The user's own rows are free once B is in the local buffers, so the weights
never overwrite a reflector that back-application still needs. The column
exponents and the twelve v0 and tau values stay in tile registers. With two
lanes and 256x64 SRAMs a word holds two elements, row r fills words 16r to
16r+15, and the weights of user u take words 64u to 64u+63 by the same rule.

5.2 Read pipeline
-----------------

A tile's SRAM read, from its address register through the spine to its lane
inputs, may take at most six cycles. The pipeline below uses five when the
read feeds the lanes directly, and six when it passes through a buffer.

=====  ====================================================  ==================
Cycle  Register                                              Place
=====  ====================================================  ==================
0      ``mem_addr``, ``mem_ce``, ``mem_we``, ``mem_wdata``   Tile, at its pins
1      Bank input register, after the owner multiplexer      Spine, beside the
                                                             SRAM pins
2      SRAM array access                                     SRAM
3      Bank read register, after the bank select             Spine, beside the
                                                             SRAM pins
4      ``mem_rdata`` input register                          Tile, at its pins
5      Lane operand register                                 Tile, at the lanes
=====  ====================================================  ==================


6. Clocks
=========

6.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and two modes, listed
below.

==========  ==============  ==============  ===========  =============
Mode        ``core_clk``    ``cfg_clk``     ``scan_en``  ``test_mode``
==========  ==============  ==============  ===========  =============
``func``    0.740 ns        4.000 ns        0            0
``shift``   10.0 ns         10.0 ns         1            1
==========  ==============  ==============  ===========  =============

In mode ``shift``, ``scan_en`` and ``test_mode`` are set to 1 by case
analysis. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. No input port reaches a gate's enable. A gate
is clocked about 200 ps ahead of the registers from whose mean arrival the
port budgets count (section 11.1), and its enable needs 63 ps of setup at SS,
so the skid buffer's gates, enabled by ``m_axis_wgt_tready``, missed the
budget by 16.8 ps (run ``closure_1_top6``). The weight skid buffer's main
register therefore holds through its own select under a gate enabled by
pending data, its spare is written on every accepted word, and the channel
input register is written in every ready cycle and read only when its
valid flag is set.

6.2 Clock tree
--------------

``core_clk`` enters on the south edge at the middle of the die. At the top
it runs as a placed trunk north up the channel between the middle tile
columns to the centre of the spine, and along the spine's centre strip as an
H to one tap for each tile column (run ``closure_4``). The trunk is twelve
BUFx16f cells placed by query from the pin, the SRAM rows and the tiles'
clock pins: a root by the pin, two repeaters about 70 um apart, a centre
buffer, on each side a repeater and a branch buffer midway between its two
columns, so that every tap sees the same wire, and the four taps. Every clock pin on the
port's net, clock gates, ungated registers and the tiles' clock pins, moves
to its nearest tap. The tiles' clock pins then leave their taps, and below
each tap the layout tool builds its balanced tree over the registers and
clock gates, with the tap as a clock of its own while it runs, so that
clock gates are handled as from a port. With the tile pins among its sinks
the builder balanced every register of a column against a tile pin three
or four levels down its tree plus the tile's latest register (the
Liberty's ``max_clock_tree_path``), and the top's latest register missed
its target by 42 ps at SS (run ``closure_6``). Each tap may take up to
three trim buffers in series of BUFx16f, BUFx8, BUFx4 or BUFx2, whose 35
combinations (0 to 82 ps at SS) are measured on the layout, in the
combination that gives the narrowest spread of the taps' mean register
arrivals: the builder's trees differ by up to 80 ps from column to column.
The tile pins then go back on their taps, and delay buffers of about 30 ps
bring each within two thirds of a buffer of the arrival that puts the
tile's registers, at their mean insertion, beside the top's registers. The
trunk cells are kept through repair.

The tile uses the layout tool's balanced tree from its clock pin on the spine
edge. A trunk in the tile, planned as the tile's part of this structure, was
tried three times (run ``closure_1``, section 5, and run ``closure_4``,
section 6: to four and to sixteen taps) and was worse each time, by about
90 ps of insertion and 1,000 to 2,000 cells: the tile's registers fill its
area evenly, so the builder's tree from the pin is already the structure a
trunk would draw, and a trunk only adds its own stages. It is not built.

The targets for the insertion delay and the spread of insertion over the
registers of ``core_clk`` are derived from the structure. A clock stage,
a BUFx16f with about 70 um of wire or a tree level, takes d = 35 ps at SS,
27 ps at TT and 23 ps at FF (the trunk of run ``closure_4``, midway between
early and late). In the tile, the deepest register is 182 um of wire from
the pin and behind one of 87 clock gates, and 14,318 registers in clusters
of 24 need five levels of fanout four, so a register is at most eight stages
from the pin. At the top a tile pin is about ten stages from the port
(seven to the tap, then the tap's trim buffers and the pin's delay
buffers), and the top's registers are balanced to the tile pin plus the
tile's mean insertion. The
spread is the tree builder's 25 ps within one tree plus 20 ps for gated
branches, trimmed taps and tile pins evened out to two thirds of a 30 ps
buffer, 45 ps at SS, scaled by d at the other corners. Insertion is taken
at the latest register, the target's mean plus half the spread.

==========  ======  ======================================  ==========  =============  ============
Level       Corner  Latest register                         Target      Measured       Spread (target, measured)
==========  ======  ======================================  ==========  =============  ============
bdp_tile    SS      8 d + 22.5                              300 ps      270.0 ps       45, 31.6 ps
bdp_tile    TT      8 d + 17.5                              235 ps      198.2 ps       35, 24.1 ps
bdp_tile    FF      8 d + 15                                200 ps      158.8 ps       30, 20.1 ps
shiraz_bdp  SS      10 d + tile mean (246.8) + 22.5         620 ps      609.6 ps       45, 34.9 ps
shiraz_bdp  TT      10 d + tile mean (181.3) + 17.5         470 ps      458.5 ps       35, 26.2 ps
shiraz_bdp  FF      10 d + tile mean (144.5) + 15           390 ps      373.8 ps       30, 22.2 ps
==========  ======  ======================================  ==========  =============  ============

The measured figures are from the insertion reports of ``make
signoff-reports`` on both levels of run ``closure_7``, midway between early
and late. The top's targets were derived from the tile of run
``closure_5`` and are kept: with the lane-gated tile's means (249.5, 184.3
and 148.1 ps) the same rows give 622.0, 471.8 and 393.1 ps. The own
insertion check
judges these targets at each corner; on the top of run ``closure_3``, the
layout tool's balanced tree from the pin, it fails at all three corners
(692.2, 507.9 and 403.3 ps) and on the spread at SS (46.2 ps). The port
registers' spread around the mean is judged separately against 5% of the
period (section 11.1).

The SRAM clock pins hang on their column's tree but take their clock about
60 ps ahead of their bank input registers, each through a buffer of its own
from the tree net whose arrival is nearest that lead, within 150 um; a net
farther than 60 um drives the buffer from beside its own driver. In run
``closure_7`` the leads are 45.5 to 72.2 ps at SS. A bank input register beside its SRAM gives about 25 to 30 ps
of data delay, against the SRAM's hold of 50 ps, 55 ps with the 10% derate of
its arcs (section 11), plus 8 ps of uncertainty. Without the offset each of the 138 inputs of each SRAM,
2,208 pins in all, would need several hold buffers in the 14 um channels. The
path from the bank input register to the SRAM has several hundred picoseconds
of setup slack to give, and the SRAM read path gains the same 60 ps. These
figures rest on the SRAM's typical-only model and are estimates.

``cfg_clk`` has a small tree local to ``csr_port``.


7. Resets
=========

7.1 Behaviour
-------------

Each reset is asserted asynchronously at its pin and passes through a
``reset_sync`` in its domain, which has two synchronizing flops with an
asynchronous reset followed by two plain retiming flops. Assertion and release therefore both
reach the synchronous-reset flops on clock edges, two edges after assertion
and four after release. The retiming flops keep an asserting reset out of the
setup window of the synchronous-reset flops, which could otherwise set a
request flop while clearing the address flops beside it (*Shiraz-BDP design
review*, R9). Every other flop has a synchronous reset or none. The
synchronized ``core_rst_n`` resets the top's ``core_clk`` logic and reaches
the tiles and bank ports through a pipeline of two plain flops. In mode
``shift`` the synchronizers are bypassed by ``test_mode`` and the pins drive
the resets directly.

What each reset does alone is stated in *Shiraz-BDP interface*, section 5. In
summary, a core reset clears all subbands and jobs in flight and all
registers, and a register port reset clears only the ``cfg_clk`` side of
``csr_port``. No port accepts a transfer while the logic behind it is in
reset. The table below names the signal that holds each port off.

=================  ===============================  ============================
Port               Held off during                  By
=================  ===============================  ============================
Channel input      Core reset, until the release    ``s_axis_chan_tready`` at 0
                   reaches the last pipeline stage
Weight output      Core reset, as above             ``m_axis_wgt_tvalid`` at 0
Register port      Core reset, as above             ``csr_ack`` at 0, request
                                                    waits, except one whose
                                                    access was made before
                                                    the reset (*Shiraz-BDP
                                                    interface*, section 5)
Register port      Register port reset              ``csr_ack`` at 0, request
                                                    ignored
=================  ===============================  ============================

7.2 Minimum lengths
-------------------

The minimum lengths stated in *Shiraz-BDP interface*, section 5, cover the
clocks, pipelines and handshakes that each reset must clear. The core reset must
last long enough for the cleared acknowledge level to reach ``csr_port`` and
for its response to reach the core side before the core leaves reset. The
derivation is given below in ``core_clk`` cycles of 0.740 ns.

===========================  ======  ==============================================
``core_rst_n``               Cycles  Basis
===========================  ======  ==============================================
Synchronizer and retiming         4  Two synchronizing and two retiming flops
Pipeline to the tiles             2  Two registered stages
Handshake turn                   20  Acknowledge level through the ``cfg_clk``
                                     synchronizer, 2 edges and up to 1 period of
                                     phase (12.0 ns), and request level back
                                     through the ``core_clk`` synchronizer
                                     (2.2 ns), 14.2 ns in all
Sum                              26
Minimum length                   32  6 cycles (4.4 ns) of margin
===========================  ======  ==============================================

A register port reset must last until the request level, cleared at its
start, has been seen low by the ``core_clk`` side. Its derivation is given
below in ``cfg_clk`` cycles of 4.0 ns.

===========================  ======  ==============================================
``cfg_rst_n``                Cycles  Basis
===========================  ======  ==============================================
Synchronizer and retiming         4  Two synchronizing and two retiming flops
Request level seen low            1  Through the ``core_clk`` synchronizer, 2 edges
                                     and up to 1 period of phase, 2.2 ns
Sum                               5
Minimum length                    8  3 cycles (12 ns) of margin
===========================  ======  ==============================================

As built, the design needs about 22 ``core_clk`` cycles and 8 ``cfg_clk``
cycles of reset (estimate), within the minimum lengths above. Both clocks must
run while a reset is asserted, because the synchronizers release on clock
edges and the lengths are counted in clock cycles.


8. Test
=======

The design is full scan. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement, with one clock
domain for each chain. The flops of the reset synchronizers have an
asynchronous reset, stay out of scan and are bypassed by ``test_mode``. No
chain ends on the first stage of a synchronizer. The chains are assigned as
listed below.

=============  ===========  ==================================================
Chains         Clock        Registers
=============  ===========  ==================================================
0 to 15        core_clk     Tile t, on chains 2t and 2t+1 (tile ports
                            ``scan_in[1:0]`` and ``scan_out[1:0]``)
16             core_clk     The top's ``core_clk`` registers
17             cfg_clk      The top's ``cfg_clk`` registers
=============  ===========  ==================================================

A tile holds 13,414 flops after the first synthesis (commit 349e042), so each
of its chains is about 6,700 flops long. In run ``top_place_first`` chain 16
holds 8,885 flops and chain 17 holds 63.


9. Floorplan
============

9.1 Tile
--------

The tile is 3:2, with all ports on its long south edge, which faces the
spine, on M5 and M3. The memory pins take the middle half of that edge, above
the bank port channel, with ``core_clk`` at its centre. Job control takes the
west quarter and test the east quarter. The memory interface and the
sequencer lie along the pin edge, the lanes and accumulators in the middle,
with the buffers between them and the norm and rotation unit beside the
accumulators. The outline was derived from the cell area of the frozen RTL
(commit ab290e1, run ``first_pass``) with scan flops at 66% utilization, and
was fixed at the RTL freeze. The plan's outline of 117 x 78 um assumed
5,970 um2 of cells. The per-column exponents of review R13 added 879
registers, and the tile now holds the frozen outline at a higher
utilization, as listed below (R13 rows from run ``closure_2``, the rest
from run ``closure_6``, with the lanes' clock gate).

===============  ======================================  ====================
Item             Basis                                   Value
===============  ======================================  ====================
Frozen cells     60,371 cells, 13,432 registers, scan    10,307 um2
                 flops included (``first_pass``)
Core area        Frozen cell area at 66% utilization     15,616 um2
Core             3:2, 378 rows, width a multiple of      153.360 x 102.060 um
                 0.432 um
Tile outline     Core and a margin of 1.08 um            155.520 x 104.220 um
Die area         Tile outline                            16,208 um2
R13 cells        66,550 cells, 14,311 registers, scan    11,245 um2
                 flops included
Floorplan        R13 cells in the frozen core            71.8%
Gated cells      66,482 cells, 14,318 registers, scan    11,218 um2
                 flops included
Floorplan        Gated cells in the frozen core          71.7%
Placed           70,132 cells, 11,484 um2                73.4%
Routed           72,710 cells, 11,867 um2                75.8%
===============  ======================================  ====================

The die area is a locked goal of at most 16,210 um2. Placement runs at a
density of 0.80, above the floorplan's 71.7%, and the routed tile leaves no
router marker at 75.8%. The starting utilization of 66% would need a
netlist of at most 10,330 um2 in this core. The registers take 46% of the
starting area, and synthesis for area, for a slower clock or without the
constant and equal registers came no lower than 69.7% (run record *Tile
starting utilization: three tries*), so the target is missed. The memory port has 266 pins in the middle half of
the edge, about 78 um. Shared between M3 and M5, that is one pin every 0.58 um on each layer,
which is 16 M3 or 12 M5 tracks.

9.2 Top
-------

The top has the upper tile row (R0, pins facing south), the spine, and the
lower tile row (MX, pins facing north). The spine holds an upper SRAM row, a
centre strip of about 18 um and a lower SRAM row. Each tile's two SRAMs stand
upright as a pair below or above it, MY and R0, with their pins facing a
channel of about 14 um between them that holds the tile's bank port. The
lower SRAM row is mirrored in y, so that the SRAMs' control pins face their
tile. The centre strip carries the feeder and gather buses, the clock trunk,
the dispatcher and the register file. ``chan_feeder`` sits at the west end of
the spine beside the channel input pins on the west edge, and ``wgt_gather``
at its east end beside the weight pins on the east edge. The register, clock
and reset pins, the scan controls and the top's own chains are on the south
edge at the middle. Each tile's two chains enter and leave on the south edge
under its column, below the tiles' test pins, because a chain end at the
middle of the die is up to 450 um of wire from the outer tiles and missed the
port budget at SS by 20 ps (run ``closure_1_top6``). Their nets cross the lower tiles
on M7. The feeder's broadcast and the gather's read bus are
pipelined along the spine, with a register stage about every 150 um.

The die size is derived in the table below, as built in run ``first_pass``
and fixed at the RTL freeze.

===============  ======================================  ====================
Item             Basis                                   Value
===============  ======================================  ====================
SRAM             ``fakeram_256x128``, pins on the west   16.72 x 84 um
                 edge in M4
SRAM pair        Two SRAMs and the 14 um bank port       47.4 um wide
                 channel
Width            4 tiles of 155.520 um, 3 channels of    651.024 um
                 8.208 um, margins of 2.16 um
Height           2 tile rows of 104.220 um, 2 SRAM       409.590 um
                 rows of 84 um, the 18 um centre
                 strip, 2 gaps of 5.4 um, margins of
                 2.16 um, on the 0.27 um row grid
Die              Width and height                        651.024 x 409.590 um
Die area         Width times height                      266,653 um2
===============  ======================================  ====================

The die area is a locked goal of at most 266,660 um2. The channels between
tiles are 8.208 um, 8 um rounded up so that the tile columns step on the
0.432 um grid, within the 10 um limit of the specification. The top's own
logic fills a small part of the spine and the channels: 31,170 cells with
5,286 um2 when placed and 47,806 cells with 6,687 um2 when routed (run
``first_pass``).

9.3 Cell counts
---------------

The size of the block was fixed by its first routed pass, run
``first_pass``, in which the flow of commit 21ea429 built both levels from
the RTL of commit ab290e1. Later rows are the tile of run ``closure_2``
(commit 760c092), with the per-column exponents of R13, the top of run
``closure_4`` (commit 71ad30f), with the clock trunk of section 6.2, and
run ``closure_5`` (commits 6575f4f and 98646a2), with the tile's scan
chains in clock-leaf order, run ``closure_6`` (commit 508ac4f), with the
lanes' clock gate and the top's tile pins off the tree builder's trees, and
both levels as built now, run ``closure_7`` (commit b1494ba), whose top
holds the channel feeder's register of the last beat's subband. Cells
are counted without fill, taps and end caps, and the tiles and SRAMs are not
counted as cells of the top. The counts of each level are listed below
against the requirements' estimate.

============================  ===========  =========  ========  ========  ========
Level, run                    Synthesized  Registers  Placed    Routed    Estimate
============================  ===========  =========  ========  ========  ========
``bdp_tile``, first pass           60,371     13,432    64,304    69,608    40,000
``bdp_tile``, closure_2            66,550     14,311    70,502    75,870    40,000
``shiraz_bdp``, first pass         22,628      8,962    31,170    47,806    25,000
``shiraz_bdp``, closure_2          22,739      8,962    30,224    44,870    25,000
``shiraz_bdp``, closure_4          22,739      8,962    30,087    47,366    25,000
``bdp_tile``, closure_5            66,550     14,311    70,502    73,253    40,000
``shiraz_bdp``, closure_5          22,739      8,962    30,193    46,360    25,000
``bdp_tile``, closure_6            66,298     14,318    70,132    72,710    40,000
``shiraz_bdp``, closure_6          22,739      8,962    30,946    49,402    25,000
``shiraz_bdp``, closure_7          22,758      8,972    30,725    48,957    25,000
Whole design, closure_2           555,139    123,450   594,240   651,830   345,000
Whole design, closure_4           555,139    123,450   594,103   654,326   345,000
Whole design, closure_5           555,139    123,450   594,209   632,384   345,000
Whole design, closure_6           553,123    123,506   592,002   631,082   345,000
Whole design, closure_7           553,142    123,516   591,781   630,637   345,000
============================  ===========  =========  ========  ========  ========

The block held about 605,000 cells at the first pass, 75% more than the
estimate of 345,000, and holds about 631,000 now. Nine tenths of the excess
lies in the tiles, and two causes account for it, as measured at the first
pass.

* Registers. The estimate planned 6,100 registers in each tile, and the
  frozen RTL has 13,432 (13,414 in the first synthesis, commit 349e042).
  Most of them are in the column and reflector buffers (4,096), the lane
  pipelines (3,888) and the norm and rotation unit (2,174). The tile's
  synthesized logic alone is 1.5 times the estimate of 40,000 cells.
* Layout-added buffers. Synthesis leaves buffering to layout, which adds
  9,221 clock, repair and hold buffers to each tile (13% of its routed
  cells) and 25,155 to the top, more than the top's own synthesized logic.
  More than half of the top's 9,007 hold buffers sit on paths that start at
  its own registers.

Two lanes would come nearer the estimate but miss the job time of section
1.2 (*First synthesis and the lane count*, section 1).

The cells and registers of the tile by unit at the first pass are listed
below. Synthesis names its logic without hierarchy, so a logic cell is counted with the unit
whose registers it feeds, or with the unit that drives it if it feeds only
ports. Logic that timing repair rebuilt under new names is counted in the
same way. The last rows are the cells that layout added.

==================================  ===========  =========  =========  =========
Unit                                Synthesized  Registers  Routed     Registers
==================================  ===========  =========  =========  =========
``tile_seq``                              5,006      1,564      5,022      1,564
``tile_lane`` (x4)                       25,395      3,888     25,220      3,888
``tile_acc``                              2,228        393      2,227        393
``tile_normrot``                         12,882      2,174     12,811      2,174
``tile_norms``                            8,027        894      8,046        894
``tile_refbuf`` (x2)                      2,633      2,048      2,638      2,048
``tile_colbuf`` (x2)                      2,812      2,048      2,836      2,048
``tile_wb``                                 896        129        894        129
``tile_memif``                              446        266        446        266
Job port registers                           43         28         43         28
Tie cells                                     1          0        204          0
Port buffers                                  2          0          0          0
Clock tree                                    -          -      1,059          0
Repair buffers                                -          -      4,432          0
Hold buffers                                  -          -      3,730          0
Total                                    60,371     13,432     69,608     13,432
Taps and end caps (not in total)              -          -      1,896          0
==================================  ===========  =========  =========  =========

The cells and registers of the top by unit are listed below in the same way.
The reset synchronizers include the two stages of the tiles' reset.

==================================  ===========  =========  =========  =========
Unit                                Synthesized  Registers  Routed     Registers
==================================  ===========  =========  =========  =========
``chan_feeder``                           1,378        893      1,378        893
``job_dispatch``                            797        154        797        154
``bank_port`` (x8)                       12,756      4,360     12,757      4,360
``wgt_gather``                            6,578      3,260      6,594      3,260
``csr_port``                                499        126        499        126
``csr_regs``                                583        159        588        159
Reset synchronizers                          17         10         17         10
Tie cells                                     2          0         21          0
Port buffers                                 18          0          0          0
Clock tree                                    -          -      1,009          0
Repair buffers                                -          -     15,139          0
Hold buffers                                  -          -      9,007          0
Total                                    22,628      8,962     47,806      8,962
Taps and end caps (not in total)              -          -     22,569          0
==================================  ===========  =========  =========  =========

The port buffers are the synthesized drivers of the scan outputs, which scan
stitching replaces. The outlines of sections 9.1 and 9.2 were fixed at the
RTL freeze for these counts. A later change to the cell count must fit them.
With the lanes' clock gate the routed tile fills 75.8% of its core (section 9.1,
run ``closure_6``).


10. Power and routing
=====================

The tile routes on M1 to M6 and keeps one third of its M6 tracks free for top
buses that cross it, as a 1.8 um band in each 5.4 um strap period. Its grid
uses the M1 rails, M5 straps and M6 straps, and its supply pins are the M6
straps. The top routes on M1 to M7. Its grid adds M5 straps over the SRAMs to
reach their M4 rails, ``VDD`` and ``VSS`` pairs of 0.544 um M7 straps every
1.8 um across the whole die that join the tiles' M6 pins, and a pair of
0.544 um M6 straps centred in each free band over the tiles, which leaves
about 0.6 um of each band for buses. The chip feeds the top from above, so
the sources of the top's analysis are points on the M7 straps on a 40 um
grid centred on the die, and one point in each grid row on the strap nearest
the centre of each channel between tiles, 199 points a net (generated by
``scripts/power_sources.py``). Without the channel points the cells of the
middle channel drew their current through the spine and dropped 3.31% (run
``first_pass``). The supply nets are ``VDD`` and ``VSS``.

The static IR drop is at most 3% of the supply. Drops inside the tile and at
the top add, so the limit is shared as 1.0% inside the tile and 2.0% at the
top. The top's analysis takes each SRAM as its Liberty power plus 2 mW.
SLVT cells are at most 35% of the cells of each level. In the routed
layouts they are 16.7% of the tile and 8.3% of the top (run
``closure_5``). At the sustained workload the tile takes 44.8 mW in its
own run and the top 466 mW, of which 451 mW is counted in the tiles and
SRAMs (``signoff_tile5`` and ``signoff_top5``).

The grid is sized by the tiles, which draw 359 of the 467 mW. A tile takes
44.9 mW over 16,208 um2 (2.77 W/mm2, 64 mA a rail), so a feed point serves
1,600 um2 of tile and about 6.3 mA. Around a point the current spreads
through a mesh of M7 upright and M6 across. With M7 pairs every 10.8 um
and only the tile's 0.288 um M6 pins across, the mesh had about 8.0 ohm a
square upright and 7.1 ohm across, and the top dropped 5.87%. M7 pairs every
1.8 um bring the upright figure to 1.3 ohm, and the band pairs bring the
across figure to 2.5 ohm; the drop is then 1.70% on ``VDD`` and 1.59% on
``VSS`` (run ``closure_3``, own check ``make ir-drop``; the same on the top
of run ``closure_4``, and 1.69% and 1.59% on that of run ``closure_5``). The runs and the steps between are in
``runs/closure_3.rst``.

The sign-off command's drop solver draws a hardened block's current at the
centre of each of its pin rectangles, so at the top each tile's 64 mA
enters on its centre line, and it reads 2.85% and 2.70%. The own check
uses a solver that spreads the block's current over the nodes of its
supply pins, and stands in for sign-off's figure until that is mended.


11. Timing budgets
==================

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, in both modes, with 5% on-chip variation as early and late
derates, on the flat layout across the hierarchy. The uncertainty is 25 ps
for setup on ``core_clk``, 100 ps for setup on ``cfg_clk`` and 8 ps for hold.

The port budgets of the top, counted from the port reference of section
11.1, are listed below. Minimum delays are 0. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF. The last column is the part
of the period left inside the block after the budget and the setup
uncertainty, before derating.

==================  ====================================  =========  =======  ========
Interface           Ports                                 Clock      Budget   Inside
==================  ====================================  =========  =======  ========
Channel input       ``s_axis_chan_tvalid``, ``_tdata``,   core_clk   300 ps   415 ps
                    ``_tuser``, ``_tlast`` (input)
Channel ready       ``s_axis_chan_tready`` (output)       core_clk   300 ps   415 ps
Weight output       ``m_axis_wgt_tvalid``, ``_tdata``,    core_clk   370 ps   345 ps
                    ``_tuser``, ``_tlast`` (output)
Weight ready        ``m_axis_wgt_tready`` (input)         core_clk   370 ps   345 ps
Register port       ``csr_*`` (input and output)          cfg_clk    1.8 ns   2.1 ns
Test, ``func``      ``scan_en``, ``test_mode``,           core_clk   222 ps   493 ps
                    ``scan_in``/``scan_out`` 0 to 16
Chain 17, ``func``  ``scan_in[17]``, ``scan_out[17]``     cfg_clk    1.2 ns   2.7 ns
Test, ``shift``     Every port                            both       3.0 ns   6.9 ns
==================  ====================================  =========  =======  ========

In mode ``func`` the test ports take 30% of the period of the clock of their
chain, and in mode ``shift`` every port takes 30% of the 10 ns period. The
SRAM has one Liberty view for all corners, so its arcs carry a derate of 10%,
early and late, twice the standard one, in place of the missing slow and fast
views.

At the tile boundary, the top's side of each path gets 60% of the period
(444 ps) and the tile's side 40% (296 ps). Each tile port is registered
inside the tile within about 10 um of its pin, and the top-side registers on
these paths sit in the bank port or the dispatcher. The register port
crossing is bounded by a maximum delay (section 4.3), and each timing
exception carries its reason in the constraints.

At placement the worst setup slack must be no worse than -37 ps (5% of the
period). The placed figures are listed below, at SS with scan flops, 5%
on-chip variation, the uncertainties above and ideal clocks. They are
estimates until the clock tree is built.

==============  ===========================  ========  ========
Level           Run                          WNS       TNS
==============  ===========================  ========  ========
``bdp_tile``    ``tile_place_ports_pinned``  +9.1 ps   0 ps
``shiraz_bdp``  ``top_place_first``          +9.4 ps   0 ps
==============  ===========================  ========  ========

11.1 Port reference
-------------------

Each clock has one port reference, the clock pin of the top's own register
whose arrival is nearest the mean arrival at the top's own registers of that
clock, taken midway between early and late at each corner. Tiles, SRAMs and
clock gates are left out of the mean. Every path of a top port starts or ends
at a top register, apart from scan chains 0 to 15, which enter and leave the
tiles, so the top's registers set the reference. The tiles' insertion delay is published in their Liberty views and
balanced against the top's sinks (section 6.2), so a tile register sees the
clock at about the same time as the reference.

A mean over every register would count the 107,312 tile registers against the
top's 8,956 and would follow the tiles' own trees, which the top's sign-off
with the tiles as Liberty views cannot see. The flat timing across the
hierarchy therefore takes the reference that the top's constraints choose
when the top is timed alone with the tiles' Liberty views, in the same mode
and at the same corner, and is checked to count every port delay from it.
The references of ``core_clk`` on the routed layout of the first pass are
listed below.

=======  ==========================================  =========  ========  ========
Corner   Reference register                          Arrival    Top mean  All mean
=======  ==========================================  =========  ========  ========
SS       ``u_bank_port_3.mem_rdata[39]$_DFF_P_``     587.5 ps   587.6 ps  576.8 ps
FF       ``u_bank_port_4.gather_data[0]$_DFF_P_``    355.0 ps   355.0 ps  351.4 ps
=======  ==========================================  =========  ========  ========

The timer credits the clock path that the reference shares with the
register at the other end of a port path. Registers within 1 ps of the mean
can share very different lengths of the tree, so a port path must keep about
20 ps of setup slack at SS to pass with any of them. On the first pass,
``scan_out[7]`` shares 38.3 ps with the reference above and 18.2 ps with
``u_wgt_gather.g_return[1].data_q[83]$_DFF_P_``, which the sign-off's own
extraction takes.


12. Verification
================

12.1 Job time
-------------

The figure ``job_cycles`` is measured at the ports, in ``core_clk`` cycles,
by the following rules:

* A job's channel is loaded in the cycle in which its subband's last beat is
  accepted.
* A job completes in the cycle in which its first weight beat is accepted.
* Jobs are assigned to tiles from the port-visible order. Subbands accepted
  whole alternate between the groups, and the job of user u in group g runs
  on tile 4g + u.
* A job's time runs from the later of its channel being loaded and the
  completion of the previous job on the same tile, to its completion.
  After a core reset, no job before the reset counts as a previous job.

Every run in which some tile completes two jobs prints ``FIGURE job_cycles N``,
where N is the longest job time in that run. The sign-off goal is
``bench_max_job_cycles`` at most 6,000 over all runs. Stalls of the weight
stream count in a job's time, so the 6,000-cycle bound is promised only while
``m_axis_wgt_tready`` is 1. Around the tile's job of at most 5,460 cycles
(section 1.2), the top adds the bank write of the last channel beat, the
start of the job and the weight port (section 4.4), where a job can wait
behind up to three earlier jobs of the same subband (96 beats). The figures
measured with the RTL of commit 8069bed (per-column exponents, R13) are
listed below.

================  ==============  ===================================
Run               ``job_cycles``  Content
================  ==============  ===================================
``six_sweeps``             5,586  Six sweeps, ``EPS`` = 0
``workload``               4,626  Eight random subbands
================  ==============  ===================================

12.2 Output rate
----------------

The job time alone would pass a design that sends every subband to one group
and delivers half the required rate (*Shiraz-BDP design review*, R12). The
sustained run therefore also checks the rate. Subbands are numbered from 0 in
the order in which they are accepted whole, so group g holds subbands g, g+2,
g+4 and so on. A subband completes when the last beat of its user-3 job is
accepted. For each group g, let L be the group's last completed subband and D
the cycles from the completion of subband g to the completion of subband L.
Then 2D / (L - g) must be at most 6,000 cycles. The run must complete at
least four subbands.

12.3 Bench runs
---------------

The top-level testbench compares each weight beat with the reference model
bit for bit. It also checks in real arithmetic that each nonzero weight
column w is of unit norm within :math:`|\|w\| - 1| \le 10^{-3}`, and that
:math:`|h w|^2 / \|h\|^2` is at most -40 dB for each nonzero row h of the
other three users. A weight column is zero only where the user's projected
column is zero, as for an all-zero subband. The runs are listed below.

====================  ==========================================================
Run                   Content
====================  ==========================================================
``workload``          Eight random subbands back to back, job time, output
                      rate, activity for power
``backpressure``      Random gaps on the channel stream and random ``tready``
                      on the weight stream
``six_sweeps``        ``EPS`` = 0, so that the jobs run six sweeps, with at
                      least three subbands, so that a tile completes two jobs
                      and the run prints its job time
``corner_values``     One-element user layers whose weights saturate at both
                      signs in I and Q in every lane, then clean jobs on the
                      same tiles (``saturation``), -1.0 (0x8000) in I and Q of
                      channel elements, a muted antenna, an all-zero subband
``sweep_limits``      ``MAX_SWEEPS`` written as 0 and 7, a job with ``EPS`` = 0
                      and limit 1
``malformed``         Missing ``tlast``, early ``tlast``, restart in mid-subband,
                      restart of the same number after 50 beats
                      (``malformed_repeat``), each followed by good subbands
``registers``         All registers, reset values, ignored writes, ``CLEAR``,
                      then two subbands whose users sit on separate antennas
                      (``split_users``), then a subband with ``EPS`` = 0 whose
                      Jacobi sine falls below the exponent floor
                      (``tiny_sine``)
``core_reset``        Core reset alone in mid-traffic, access in the first
                      cycle after it
``cfg_reset``         Register port reset alone, asserted in each cycle of a
                      transfer, access in the first cycle after it, then both
                      resets in test mode, entry and release checked against
                      the synchronizers' bypass
``both_resets``       Both resets at their minimum length from a random start
                      state
``parallel_layers``   Nearly parallel layers of one user and nearly parallel
                      users
``idle_values``       The channel source drives ``tuser``, ``tdata`` and
                      ``tlast`` in idle cycles: zeros inside a subband
                      (``idle_gap``), the next subband's opening beat after a
                      subband truncated in row 0 (``idle_restart``), then
                      random gaps with random values or the next beat's values,
                      inside subbands and between them
====================  ==========================================================

All twelve runs pass at commit b1494ba, with the bench checks of the
sign-off command, 15 of 15 for the tile and 16 of 16 for the top (runs
``signoff_tile7`` and ``signoff_top8``).

Scripts of the project cover a scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy with the accumulator loop of each tile at both
corners, the SLVT share, utilization, skew at the port registers and insertion
delay.
