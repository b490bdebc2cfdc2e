===========================
Shiraz-BDP design review
===========================

Before design work began, the plan now held in *Shiraz-BDP specification* was
read against *Shiraz-BDP requirements*. Concrete cases were worked through the
plan step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
hazards. Its budgets were recomputed, and only faults that could be shown with
a failing case are listed. R1 to R8 come from the first reading, R9 to R12
from a second one, and R13 to R17 from a reading of the first full pass. Section 4 holds the reading of a later change, the lanes' clock gate.
Every fix has been taken into the specification or into *Shiraz-BDP
interface*.


1. Findings
===========

The findings are listed in the table below with the test or run that covers
each one. Run names without a further note are runs of the top-level
testbench (*Shiraz-BDP specification*, section 12.3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The chain from the cross product to c and sigma holds three table
       look-ups with their Newton steps and about 12 dependent multiplies.
       With three-stage multipliers it takes 45 to 48 cycles instead of 25,
       so a pair costs about 78 cycles and a job of six sweeps 6,050 to 6,120
       cycles.
     - high
     - Each sweep runs three rounds of two disjoint pairs, whose parameter
       chains alternate cycle by cycle through the units of ``tile_normrot``,
       each of 2-cycle latency, so both pairs finish in about the time of
       one.
     - ``six_sweeps`` (job time at most 6,000 cycles), and the reference
       model's sweep statistics
     - closed
   * - R2
     - With 5 cycles from read to lanes and 4 from lanes to write, the
       update writes of column n fall on the port slots where column n+2
       must be read. The column period grows from 16 to 21 to 25 cycles and
       the job to 6,340 to 6,710 cycles.
     - high
     - Each column takes a fixed slot of 16 cycles. Its reads fall in
       cycles 8 to 15 and the update writes of the slot before in cycles 1
       to 8, so reads and writes never meet on the port.
     - ``six_sweeps`` (job time), and a tile-level count of idle port cycles
       in the QR phase
     - open
   * - R3
     - At two lanes with 256x64 SRAMs the channel fills all 256 words, and
       weights written at words 128 to 159 of tile 0 overwrite reflectors 4
       and 5, which back-application still needs.
     - medium
     - The weights are written over the user's own four rows, which are free
       once B is in the local buffers (words 32u to 32u+31 at four lanes,
       64u to 64u+63 at two).
     - Memory map check of the reference model at ``LANES`` 2 and 4, and a
       bench case at each setting if ``LANES`` is changed
     - open
   * - R4
     - An element 0.25 - 1.0j (Q = 0x8000) conjugated by 16-bit negation
       stays 0.25 - 1.0j. One element of A is then off by 2.0, and the
       weights leak into another user's layer.
     - high
     - Conjugation is done by the sign of the partial products inside the
       complex multiply, and no 16-bit operand is negated.
     - ``corner_values`` (0x8000 in I and Q, bit-exact against the model)
     - closed
   * - R5
     - A muted antenna 0 gives a zero pivot in the first column of each
       tile. The phase computed as the pivot times its reciprocal magnitude
       is then 0, the reflector maps the column to its negative, and the
       weights leak into the other users.
     - high
     - The phase is 1 when the pivot's squared magnitude is zero, and a
       column of zero norm gives tau = 0.
     - ``corner_values`` (muted antenna, all-zero subband)
     - closed
   * - R6
     - Ending a bad subband on ``tlast`` drops the next good subband when
       ``tlast`` is missing. Ending it on the beat count shifts every later
       subband by the short count. A restart after 61 beats is dropped as
       the rest of the bad subband.
     - medium
     - A bad subband ends at the first of ``tlast``, beat 127, or a beat
       with row 0 and a new subband number, which opens the next subband. A
       count of dropped subbands is kept.
     - ``malformed`` (missing ``tlast``, early ``tlast``, restart after
       61 beats, each followed by good subbands)
     - closed
   * - R7
     - A write of 0 to the 3-bit sweep limit with eps = 0 runs eight sweeps
       or never ends, depending on the compare. A write of 7 runs seven
       sweeps.
     - medium
     - ``MAX_SWEEPS`` stores 0 as 1 and 7 as 6 and reads back the stored
       value. The Jacobi phase ends when the sweep count reaches the limit.
     - ``registers`` (values 0 to 7 written and read back), ``sweep_limits``
       (limits 0 and 7, eps = 0 with limit 1)
     - closed
   * - R8
     - A bank input register beside its SRAM on the same clock tap gives
       about 25 to 30 ps of data delay, against the SRAM's hold of 55 ps
       with derating plus 8 ps of uncertainty. Each of the 2,208 SRAM input
       pins then needs 2 to 6 hold buffers in the 14 um channels.
     - medium
     - The SRAM clock pins take their clock about 60 ps ahead of their bank
       input registers, from an earlier point of the column's branch.
     - Hold report of the top at the fast corner with the count of hold
       buffers on SRAM inputs, and the flat timing run
     - open
   * - R9
     - ``cfg_rst_n`` falls just before a ``cfg_clk`` edge on which
       ``csr_port`` takes a write. The synchronizer output falls at once and
       misses setup at the synchronous-reset flops, so the request flop can
       set while the address flops clear, and the core writes the data to
       another register (the sweep limit, for example).
     - high
     - Each reset synchronizer drives two further plain flops, so that
       assertion is synchronous as well. The held address and data
       registers of the register port have no reset and load only on a new
       capture. The minimum reset lengths include the added stages.
     - ``cfg_reset`` (reset asserted in each cycle of a transfer),
       ``both_resets``
     - closed
   * - R10
     - Norms updated from :math:`t|\gamma|` instead of being recomputed lose
       accuracy through cancellation in a single rotation when layers are
       nearly parallel, and the weights are then not of unit norm.
     - medium
     - ``tile_norms`` recomputes the exact norms of B from the words written
       back after the projection load and after every rotation, and tau is
       taken from the stored reflector. The model and the testbench include
       nearly parallel layers.
     - ``parallel_layers``
     - closed
   * - R11
     - A subband truncated after 50 beats and restarted with the same
       subband number is taken as one subband, so the good restart is
       dropped with the truncated one.
     - medium
     - A subband also opens on any return to row 0 from another row,
       whatever its number. A subband aborted within row 0 must end with
       ``tlast`` before its number is sent again, as stated in *Shiraz-BDP
       interface*, section 2.1.
     - ``malformed`` (case ``malformed_repeat``)
     - closed
   * - R12
     - A design that sends every subband to group 0 delivers half the
       required subband rate and still passes the job time goal.
     - medium
     - The sustained run also fails when its steady-state output rate is
       below two subbands per 6,000 cycles. The job time goal is kept.
     - ``workload`` (output rate, *Shiraz-BDP specification*, section 12.2)
     - closed
   * - R13
     - B shares one exponent through Jacobi. With nearly parallel layers,
       three columns fall about 50 dB below the largest after the first
       rotations and keep about six bits, so rounding holds their cross
       products above the threshold, six sweeps run, and the weight columns
       end up to 0.12 from orthogonal.
     - high
     - Each column of B keeps its own exponent. The rotation parameters take
       the norms and cross products at their own exponents, sigma is rounded
       at the sine's exponent, and each rotated column is written at an
       exponent from a bound on its new norm, formed from the exact aligned
       products and rounded once (*Shiraz-BDP specification*, section 3.8).
     - Model statistics (parallel layers and parallel users), ``six_sweeps``
       and ``parallel_layers``
     - open
   * - R14
     - Synthesis turns the reset synchronizer's test bypass into an OA222
       whose consensus term keeps ``core_rst_n`` on a live arc with
       ``test_mode`` at 0, so 427 functional flops see the raw asynchronous
       reset.
     - high
     - The bypass is an inverter and an AO22 from the kit behind the wrapper
       ``test_mux``, kept through synthesis like the clock gate.
     - Crossing check of the top's final netlist
     - closed
   * - R15
     - ``scan_en`` reaches 40 pins of one bank port at 354 ps against 320 ps;
       the top's static drop is 3.31% against 2.0%, worst at the clock root
       by the south edge; the clocks are the tool's balanced trees, with 262
       ps of insertion in the tile.
     - medium
     - A repaired and kept ``scan_en`` tree at both levels; feed points on a
       grid centred on the die and on every channel between tiles; a spine
       trunk at the top and a trunk from the pin in the tile.
     - Electrical and IR checks of the top; insertion, skew and slew reports
     - open
   * - R16
     - The end of tile 3's chain 1 drives ``scan_out[7]`` about 300 um away,
       and flat timing misses by 24.2 ps with a port reference different from
       the top's own.
     - medium
     - One reference for port budgets in the top's constraints and the flat
       session, and the path fixed at its cause.
     - Flat timing report
     - open
   * - R17
     - 3.3 million one-site fillers at the top make the sign-off layout checks
       take most of a 2.5-hour run.
     - low
     - Fill with the widest decap cells first, in each Vt, then the fillers.
     - The top's sign-off run time
     - open

2. Status
=========

A finding stays open until the test or run that covers it exists and passes.
Later work that changes the architecture is reviewed in the same way, and its
findings are added to the table. The status is given below with the
evidence for each finding. R1 to R12 were judged with the RTL of commit
ab290e1, R13 with that of commit dd0ca04, and R13 to R17 were laid out with
that of commit 8069bed. All eleven runs of the
top-level testbench pass with both.

======  ======  ==============================================================
ID      Status  Evidence
======  ======  ==============================================================
R1      closed  ``six_sweeps`` measures a job time of 5,550 cycles, within
                6,000.
R2      closed  The port idle test (``tests/port_idle``, in the unit tests)
                counts 104 idle cycles of the tile's memory port in the QR
                phase of 1,936 cycles, as the schedule gives, and no cycle
                with both a read and a write, over six jobs. It was seen to
                fail on a stalled reflector, a forced collision and a wrong
                expected count.
R3      open    The build has four lanes, because two lanes miss the job time
                of 6,000 cycles (*First synthesis and the lane count*). The
                two-lane SRAM map stays specified so that a build at
                ``LANES`` = 2 keeps its weights off live reflectors, and the
                model's memory map check covers it; it is neither built nor
                simulated.
R4      closed  ``corner_values``
R5      closed  ``corner_values``
R6      closed  ``malformed``
R7      closed  ``sweep_limits`` and ``registers``
R8      closed  Run ``first_pass``: each SRAM clock leads its bank input
                registers by 25 to 69 ps, and the router's hold repair put
                115 buffers on 115 of the 2,208 SRAM input pins. The top's
                hold at FF is reported by run ``signoff_top``.
R9      closed  ``cfg_reset`` and ``both_resets``
R10     closed  ``parallel_layers``, with every weight column of unit norm
                within 1e-3 after tau was taken from the stored reflector.
R11     closed  ``malformed``, case ``malformed_repeat``
R12     closed  ``workload``, including its output rate check
R13     closed  Commit dd0ca04: the model's parallel-layers and parallel-users
                sets reach 1.0e-3, as the random set does (9.3e-2 and 1.2e-1
                before); every bench run checks ``|w_l^H w_m|`` against the bound
                of 3e-3 for jobs at the full sweep limit (9.12e-4 in
                ``parallel_layers``, where the RTL before the change gave
                7.77e-2 and failed). Both levels are laid out with it in run
                ``closure_2``, and the tile is signed off (``signoff_tile``,
                bench 14 of 14, ``six_sweeps`` 5,586 cycles).
R14     closed  Run ``closure_1``: the crossing check of the top's final
                netlist passes, ``core_rst_n`` and ``cfg_rst_n`` reaching only
                their synchronizers in ``func``; again 5 of 5 in
                ``signoff_top``.
R15     open    Run ``closure_2``: electrical passes at both levels (the test
                trees are rebuilt at global route, every port and scan output
                has its own buffer). Run ``closure_3``: the top's grid has M7
                pairs every 1.8 um and an M6 pair in every free band over the
                tiles, and the own check ``make ir-drop`` reads 1.70% and
                1.59% against 2.0% with each tile at its own run's power
                (7.53% before). Sign-off reads 2.85% and 2.70%, since its
                solver draws each tile's current at its pins' centre line;
                that item stays open as a fault of the command. Run
                ``closure_4``: the top's clock is the planned trunk from the
                south pin to the spine centre and an H to one tap per tile
                column, with the tree builder's tree below each tap; register
                insertion at SS falls from 692.2 to 604.7 ps at the latest
                (target 620 ps, specification section 6.2), flat setup rises
                from +4.2 to +8.4 ps, and the SRAM leads are 42 to 64 ps at
                SS. The tile keeps the balanced tree from its pin: three tile
                trunks (``closure_1``; ``closure_4``, section 6) were worse
                on insertion, cells and hold, for the cause recorded there.
                Run ``closure_5``: each tap takes a measured trim buffer, the
                taps' registers lie within 4.5 ps, insertion at SS is
                619.8 ps and its spread 34.6 ps; ``signoff_top5`` reads the
                drop as 2.85% and 2.69%, the own check 1.69% and 1.59%.
                ``top_ir_retry6`` reads the same, and the release run
                ``top_release5`` fails on that item alone. Run
                ``closure_6``: with the lane-gated tile the tile pins leave
                the builder's trees and each tap takes up to three trim
                buffers; insertion at SS is 596.2 ps and its spread 39.1 ps,
                and ``signoff_top6`` reads the drop as 2.80% and 2.65%.
                Run ``closure_7``: insertion at SS is 609.6 ps and its
                spread 34.9 ps, the SRAM leads 45.5 to 72.2 ps, and
                ``signoff_top8`` reads the drop as 2.79% and 2.64%.
R16     closed  Run ``closure_2``: flat timing takes the top's own port
                reference and passes at SS and FF in both modes with every
                accumulator loop; ``scan_out[7]`` has +98.1 ps since each
                tile's chains end under its column.
R17     closed  Fill takes decap cells first: 352,677 fill cells at the top
                against 3,309,654; the top's whole run ``signoff_top`` took
                70.6 minutes, drc
                included (2.5 hours at the first pass).
======  ======  ==============================================================

3. Reading of the R13 change
============================

The change of commit dd0ca04 was read against the requirements' number
formats and the changed specification sections by a reader who had not
written it, with the model run on about 80 crafted channels and 280 jobs
of the statistics sets. The simulator, synthesis and the bench were not
run for this reading. No overflow, double rounding or mismatch between
the specification and the model was found; the lanes' aligned sum, emulated
in 52 bits with three guard bits, equalled the model's exact sum in every
term. The findings below are minor and open.

====  ========  ==============================================================
No.   Severity  Finding
====  ========  ==============================================================
1     low       Section 3.9 places the normalization shift of 16 at squared
                norms from 2^29, while the model reaches it only above 2^30;
                rotated columns stay below 2^29, so no job reaches it.
                Corrected in section 3.9.
2     low       Section 12.1 still gives 5,424 and 5,550 cycles; section 1.2
                now gives 5,460 as built and the bench 5,586. Corrected in
                section 12.1.
3     low       A sigma part of -32768 gives it 16 significant bits, and the
                claim of section 3.8 that a new exponent exceeds the larger
                one by at most 2 then rests on the geometry of the rotation,
                not on the bound; clamp sigma to 32767 or assert the first
                shift in the sequencer.
4     low       The sequencer clamps a rotated column's exponent only at -16;
                above 15 it would wrap. Exponents of B start at 5 or less and
                never rose above 5 in the probes.
====  ========  ==============================================================


4. Reading of the lane clock gate
=================================

The lane clock gate of commit e38b9ed, with the reflector buffers'
write-cycle gates that it then held, was read against the requirements and
specification sections 2.1 and 2.2 by a reader who had not written it. An
ungated copy of the four lanes and of the lane fields from stage 2 on was
bound into every tile of the top-level testbench and compared with the
gated lanes in every cycle from 16 cycles after reset, over the eleven
bench runs (88 tile runs): no register differed, with the gate closed in
24% to 100% of the compared cycles. Each reflector entry gate's enable
already holds ``write_enable``, so the buffer gate changed no function.
Timing after repair, four-state and gate-level runs, mutants and clock
power were not part of the reading. The findings below are all low.

====  ========  ==============================================================
No.   Severity  Finding and state
====  ========  ==============================================================
1     low       The gate stays enabled for seven cycles after reset, not
                eight. Corrected in section 2.2.
2     low       A busy issue keeps the lanes clocked for eight more idle
                cycles, so the gate does not stop them in every idle cycle.
                Corrected in section 2.2.
3     low       The specification cited a bench time run that had no
                record. Recorded in *Bench run time*, section 5.
4     low       Section 6.2 derives the tile's insertion target from
                registers behind at most one gate, and the reflector entries
                sat behind two. The buffer gates raised the tile's mean
                insertion by 9.7 ps and were taken out (commit bbe6a4a);
                every register is again behind at most one of 87 gates.
5     low       The bench could not see a history one issue too short: a
                stale wide sum stayed in lane 0 of tile 0 and every run
                passed. Closed by the assertion of commit 653e366, which
                stops four runs at 288 ns to 5.9 us on that change.
6     low       After scan shift without a reset, the lanes can hold a
                shifted value until the next busy issue, where the ungated
                lanes would clear it; no output sees it. Section 2.2 now
                claims equality after a reset only.
====  ========  ==============================================================

The reading also named the path from ``lane_stage1`` to the gate's enable,
which a trial layout showed at -9.3 ps before timing repair. In the routed
tile of run ``closure_6`` it has 92.7 ps of setup slack at SS.
