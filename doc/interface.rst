=============================
Shiraz-BDP interface
=============================

Shiraz-BDP takes the 16x32 complex channel of one subband on a 128-bit stream
and returns, for each of four users, four unit-norm 32-element weight columns
that null the other three users. This document specifies what is seen at the
ports and registers of the top level ``shiraz_bdp`` and of the tile
``bdp_tile``.

1. Top-level ports
==================

The top-level ports are listed in the table below. Times are given for
functional mode (mode ``func``).

===========================  =====  ======  =========  =========================================
Port                         Dir    Width   Clock      Function
===========================  =====  ======  =========  =========================================
``core_clk``                 in     1       --         Processing clock, 1.35 GHz (0.740 ns)
``core_rst_n``               in     1       async      Core reset, active low
``cfg_clk``                  in     1       --         Register clock, 250 MHz, asynchronous
``cfg_rst_n``                in     1       async      Register port reset, active low
``s_axis_chan_tvalid``       in     1       core_clk   Channel beat valid
``s_axis_chan_tready``       out    1       core_clk   Channel beat accepted
``s_axis_chan_tdata``        in     128     core_clk   Four complex elements
``s_axis_chan_tuser``        in     14      core_clk   {subband[9:0], row[3:0]}
``s_axis_chan_tlast``        in     1       core_clk   Last beat of a subband
``m_axis_wgt_tvalid``        out    1       core_clk   Weight beat valid
``m_axis_wgt_tready``        in     1       core_clk   Weight beat accepted
``m_axis_wgt_tdata``         out    128     core_clk   Four complex weight elements
``m_axis_wgt_tuser``         out    14      core_clk   {subband[9:0], user[1:0], layer[1:0]}
``m_axis_wgt_tlast``         out    1       core_clk   Last beat of a job
``csr_req``                  in     1       cfg_clk    Register request level
``csr_ack``                  out    1       cfg_clk    Register acknowledge level
``csr_we``                   in     1       cfg_clk    1 for a write, 0 for a read
``csr_addr``                 in     12      cfg_clk    Byte address
``csr_wdata``                in     32      cfg_clk    Write data
``csr_rdata``                out    32      cfg_clk    Read data, valid while ``csr_ack`` is 1
``scan_en``                  in     1       --         Scan shift enable
``test_mode``                in     1       --         Test mode, bypasses reset synchronizers
``scan_in``                  in     18      --         Scan chain inputs
``scan_out``                 out    18      --         Scan chain outputs, 0 until stitched
===========================  =====  ======  =========  =========================================

Complex element k of a 128-bit word holds I in bits 32k+15:32k and Q in bits
32k+31:32k+16, both signed Q1.15.

2. Channel input stream
=======================

A subband is 128 beats: 16 rows of 8 beats, with the antennas in order, so
beat 8r+k of a subband carries antennas 4k to 4k+3 of row r. Row r belongs to
user r/4 (integer division) and is that user's layer r mod 4. Every beat of a
subband carries the same subband number and its own row in ``tuser``.
``tlast`` is 1 on beat 127 only.

A beat is transferred in a cycle where ``tvalid`` and ``tready`` are both 1.
The source may hold ``tvalid`` low between any two beats, and ``tdata``,
``tuser`` and ``tlast`` are ignored while ``tvalid`` is 0.

Subbands are numbered by the source. The block sends their weights in the
order the subbands were accepted, whatever their numbers.

2.1 Tag check and malformed subbands
------------------------------------

A subband opens on an accepted beat when the feeder is between subbands, and
also on any beat with row 0 that follows a beat with another row, or that
carries a subband number other than the open subband's. The feeder checks each
beat of an open subband against the expected tag: beat 8r+k must carry row r
and the opening subband number, and ``tlast`` must be 1 exactly on beat 127.

A subband that fails the check is malformed. It is dropped whole: its banks
are freed, no weights are sent for it, its subband number is stored in
``ERR_SUBBAND`` and ``DROPPED`` is incremented by one. A malformed subband ends
on the first of these beats:

* a beat with ``tlast`` equal to 1, which is the malformed subband's last beat;
* its beat 127, which is its last beat;
* a beat with row 0 that follows a beat with another row, or a beat with row 0
  and a subband number other than the open subband's. This beat is not part of
  the malformed subband: it opens the next subband.

A beat that opens a subband and also carries ``tlast`` opens it and ends it at
once, so that subband is malformed. ``ERR_SUBBAND`` takes the number carried by
the malformed subband's opening beat.

A subband truncated within its row 0 and then sent again with the same number
is not seen as a restart, because no beat returns to row 0 from another row.
The truncated subband runs on into the resent copy until its own beat 127, and
the rest of the copy then forms a second malformed subband, so both are dropped.
The source must end such a subband with ``tlast`` before sending its number
again.

2.2 Flow control
----------------

``s_axis_chan_tready`` is 0 while the core is in reset, while ``CTRL.ENABLE``
is 0 and the feeder is between subbands, and at the first beat of a subband
until every tile of the target group has a free bank. Once the first beat of a
subband has been accepted, the feeder accepts the rest of the subband at one
beat per cycle. After a beat with ``tlast``, and after the 128th beat of an
open subband whatever it carries, ``tready`` falls for up to 3 cycles, and
longer while the next group has no free bank. ``ENABLE`` at 0 holds off only
the first beat of a subband between subbands; a row-0 beat that ends an open
subband opens the next one also while ``ENABLE`` is 0.

Subbands are given to tile group 0 (tiles 0 to 3) and group 1 (tiles 4 to 7)
alternately in arrival order. The first subband after a core reset goes to
group 0. A dropped subband does not count in the alternation, so the next
subband goes to the group that the dropped one had.

3. Weight output stream
=======================

Each job gives 32 beats: layer l (weight column l) occupies beats 8l to 8l+7,
and beat 8l+k carries elements 4k to 4k+3 of that column, in the element layout
of section 1, in Q1.15. ``tuser`` carries the subband number, the user and the
layer; ``tlast`` is 1 on beat 31 of each job. Jobs are sent in the order the
subbands were accepted, users 0 to 3 within a subband, with no gap required
between jobs.

The AXI4-Stream rules hold: once ``tvalid`` is 1 it stays 1, with ``tdata``,
``tuser`` and ``tlast`` unchanged, until ``tready`` is 1.

4. Registers
============

Registers are 32 bits wide at byte addresses that are multiples of 4. The low
two address bits are ignored. Reads of unmapped addresses return 0 and writes
to them or to read-only registers are ignored; every request is acknowledged.
Reserved bits read 0.

===========  ================  ======  ============  =============================================
Address      Name              Access  Reset         Function
===========  ================  ======  ============  =============================================
0x000        ``ID``            RO      0x5B0D0100    Identification
0x004        ``CTRL``          RW      0x00000000    Bit 0 ``ENABLE``: accept a new subband
                                                     between subbands (section 2.2).
                                                     Bit 1 ``CLEAR``: write 1 to clear the four
                                                     counters; reads 0
0x008        ``STATUS``        RO      0x00000400    Bits 7:0 tile busy, one bit a tile.
                                                     Bit 8 feeder inside a subband.
                                                     Bit 9 weight output inside a job, 1 from
                                                     the first accepted beat of a job until its
                                                     ``tlast`` beat is accepted.
                                                     Bit 10 idle: no subband held in any bank.
                                                     Bit 10 can be 1 while up to 18 beats of the
                                                     last job still wait at the output; every
                                                     weight has left once bit 10 is 1 and bit 9
                                                     is 0
0x00C        ``EPS``           RW      0x00000040    Bits 15:0 Jacobi threshold eps, unsigned,
                                                     eps = value / 65536
0x010        ``MAX_SWEEPS``    RW      0x00000006    Bits 2:0 sweep limit, 1 to 6. A write of 0 is
                                                     stored as 1 and a write of 7 as 6; the stored
                                                     value is read back
0x014        ``SUBBANDS``      RO      0x00000000    Subbands accepted whole and passed to tiles
0x018        ``JOBS``          RO      0x00000000    Jobs whose last weight beat has been sent
0x01C        ``ERR_SUBBAND``   RO      0x00000000    Bits 9:0 number of the last malformed
                                                     subband. Bit 31 set once one has been seen
0x020        ``DROPPED``       RO      0x00000000    Malformed subbands dropped
0x024        ``SAT_JOBS``      RO      0x00000000    Jobs in which some write-back saturated
===========  ================  ======  ============  =============================================

The counters are 32 bits and wrap. ``CTRL.CLEAR`` clears ``SUBBANDS``,
``JOBS``, ``DROPPED`` and ``SAT_JOBS``, and bit 31 of ``ERR_SUBBAND``.
When a counter's event and a clear meet in one cycle, the clear wins. A clear
also wins over bit 31 of ``ERR_SUBBAND``. ``DROPPED`` and ``ERR_SUBBAND``
change when the malformed subband ends, ``SAT_JOBS`` when the job's weights
are in its bank, and ``JOBS`` when its last weight beat is accepted.

``EPS`` and ``MAX_SWEEPS`` are sampled by a tile when its job starts. A write
that meets a job start in the same cycle takes effect from the next job start,
and the job that starts then uses the old value.

4.1 Register handshake
----------------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` held stable,
and keeps them stable until ``csr_ack`` is 1. The block raises ``csr_ack`` once
the access has been made in the ``core_clk`` domain, with ``csr_rdata`` valid
for a read. The requester then lowers ``csr_req``, and the block lowers
``csr_ack``. A new request may be raised once ``csr_ack`` is 0. An access
takes about 6 ``cfg_clk`` cycles.

5. Resets
=========

Both resets are asserted asynchronously and released synchronously through a
synchronizer in their own domain. Their minimum lengths are:

===============  ==========================  ===================================================
Reset            Minimum length              Covers
===============  ==========================  ===================================================
``core_rst_n``   32 ``core_clk`` cycles      Synchronizer and retiming (4 cycles), the reset
                                             pipeline to the tiles (2 cycles), and a full
                                             ``cfg_clk`` handshake turn seen by ``csr_port``
``cfg_rst_n``    8 ``cfg_clk`` cycles        Synchronizer and retiming (4 cycles), and the
                                             request level seen low by the ``core_clk`` side
===============  ==========================  ===================================================

Each domain's logic enters reset on the third edge of its clock after the
reset pin falls, because the synchronizer output is retimed by two plain flops
to keep assertion synchronous as well. The logic is in reset from then until
the release has passed the same stages (and, for the tiles, the two-stage
reset pipeline). A transfer accepted in the cycles between the pin falling and
the logic entering reset is part of the traffic in flight and is cleared with
it.

A core reset alone clears every subband and job in flight, frees every bank,
returns every register to its reset value and aborts a weight job part sent,
without ``tlast``. While the core logic is in reset and until its release
reaches the last pipeline stage, ``s_axis_chan_tready`` and
``m_axis_wgt_tvalid`` are 0. A register request whose access the core made
before its logic entered reset may be acknowledged during the reset, with read
data from before it. Any other request waits: ``csr_ack`` stays 0 until the
core is out of reset, and the access is then made on the reset values.

A register port reset alone lowers ``csr_ack`` and ignores ``csr_req`` while the
register port logic is in reset. A request raised while the register port
logic is still in reset is taken once the logic leaves reset. A request in
flight is either completed intact in the core domain or not made at all; it is
never made with part of its address or data. A request held through the reset
is taken as a new request after the release, so its access may be made twice.
After the release the port accepts a new request once the core side has
lowered its acknowledge. Core registers keep their values.

The first cycle after a reset's release in which a port accepts a transfer is
a legal access, and is tested.

With ``test_mode`` at 1 and ``scan_en`` at 0 the synchronizers are bypassed
and each reset pin drives its domain's logic directly. The logic then enters
reset on the first edge of its clock at which the pin is low and leaves it on
the first edge after the pin rises, and the tiles follow two ``core_clk``
cycles later through the reset pipeline. The minimum lengths above still
apply. ``test_mode`` must change only while both resets have been released
for at least four cycles of their clocks, so that no synchronizer output is
low.

6. Tile ports
=============

The tile ports are listed in the table below. Every tile port is registered
inside the tile near its pin.

====================  =====  ======  ===================================================
Port                  Dir    Width   Function
====================  =====  ======  ===================================================
``core_clk``          in     1       Clock
``rst_n``             in     1       Synchronous reset, active low, at least 32 cycles, as ``core_rst_n`` (section 5)
``job_start``         in     1       One-cycle pulse: start a job on the active bank
``job_user``          in     2       User of the job
``job_eps``           in     16      Jacobi threshold, sampled at ``job_start``
``job_max_sweeps``    in     3       Sweep limit 1 to 6, sampled at ``job_start``
``job_busy``          out    1       1 from the cycle after ``job_start`` until done
``job_done``          out    1       One-cycle pulse when the weights are in the bank
``job_sweeps``        out    3       Sweeps run by the last job, from its ``job_done`` until the next job's
``job_sat``           out    1       Saturation in the last job, from its ``job_done`` until the next job's
``mem_ce``            out    1       SRAM request
``mem_we``            out    1       SRAM write
``mem_addr``          out    8       SRAM word address
``mem_wdata``         out    128     SRAM write data
``mem_rdata``         in     128     SRAM read data, at the pin three cycles after the
                                     request was at the pins
``scan_en``           in     1       Scan shift enable
``test_mode``         in     1       Test mode
``scan_in``           in     2       Scan chain inputs
``scan_out``          out    2       Scan chain outputs, 0 until stitched
====================  =====  ======  ===================================================

The bank that a tile works on is chosen by the top's bank port, which routes
the tile's memory requests to the bank that the dispatcher made active, so the
tile addresses one 256-word space.
