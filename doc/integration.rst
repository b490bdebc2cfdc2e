==================================
Shiraz-BDP integration datasheet
==================================

Shiraz-BDP computes block-diagonalization precoding weights for one 100 MHz
carrier. It is delivered as the hard macro ``shiraz_bdp`` in ASAP7 for
1.35 GHz at the slow corner. The macro contains eight placed copies of the
hard macro ``bdp_tile`` in two rows around a spine of sixteen
``fakeram_256x128`` SRAMs, and a chip places two instances of it, one for
each carrier. Ports, stream formats and the register map are specified in
*Shiraz-BDP interface*, and the design and its budgets in *Shiraz-BDP
specification*. The tile is signed off. The top is routed but not signed
off, and its misses are listed in section 11.


1. Layout figures
=================

Every figure in this datasheet that follows from the layout stands in the
table below and nowhere else, so that a new layout changes this table
alone. The comparison of section 9 is the one exception, and names its own
run. The figures are those of both levels of run ``closure_7`` (layouts
of commit b1494ba; whole sign-off runs ``signoff_tile7`` of the tile and
``signoff_top8`` of the top), with ``make signoff-reports``, ``make
ir-drop`` and ``make views`` on the same layouts. The other
sections state rules and budgets, which do not change with the layout, and
name a figure of this table where they need one.

=================================  ==================================================
Figure                             Run ``closure_7``
=================================  ==================================================
Top outline                        651.024 x 409.590 um
Tile outline                       155.520 x 104.220 um
Top cells, without fill and taps   48,981 (48,957 standard cells, 8 tiles, 16 SRAMs)
Tile cells, without fill and taps  72,710
Scan chain lengths                 Chains 0 to 15 7,159 flops, chain 16 8,901,
                                   chain 17 63
Tile insertion delay, mean         249.5 ps at SS, 184.3 ps at TT, 148.1 ps at FF
Top register clock arrival, mean   593.1 ps at SS, 363.9 ps at FF
Top register arrival, latest       609.6 ps at SS, 458.5 ps at TT, 373.8 ps at
                                   FF (targets 620, 470 and 390 ps)
Tile clock pins at the top         324.7 to 353.4 ps at SS, 205.6 to 225.4 ps at FF
Port budget reference, core_clk    ``u_bank_port_0.g_bank[1].wdata_q[14]$_DFF_P_/CLK``
                                   at SS, ``u_csr_regs.err_subband[2]$_SDFFE_PP0P_/CLK``
                                   at FF
Port budget reference, cfg_clk     ``u_csr_port.hold_wdata[5]$_DFFE_PP_/CLK`` at SS,
                                   ``u_csr_port.csr_rdata[24]$_SDFFE_PP0P_/CLK`` at FF
Top supply pin shapes on M7        358 ``VDD`` and 359 ``VSS``, 0.544 um wide
Tile supply pin shapes on M6       19 ``VDD`` and 19 ``VSS``, 0.288 um wide
Tile M6 bands free for the top     19, each with a top ``VDD`` and ``VSS`` pair
Feed points of the top's analysis  199 on each supply net
Static IR drop, top                1.66% on ``VDD``, 1.56% on ``VSS`` (own check
                                   ``make ir-drop``); 2.79% and 2.64% in sign-off,
                                   whose solver puts each tile's current on its
                                   centre line (section 11)
Static IR drop, tile               0.38% (2.7 mV)
Worst slack, top alone             Setup +8.3 ps (``func``, SS), hold +8.1 ps (FF)
Worst slack, tile alone            Setup +17.7 ps (``func``, SS), hold +9.7 ps (FF)
Worst slack, flat                  Setup +10.7 ps (``func``, SS), hold +6.4 ps (FF)
SLVT share of cells                Tile 12.8%, top 7.2%
Power at the sustained workload    Tile 44.0 mW in its own run; top 459.5 mW, of it
                                   444.4 mW in the tiles and SRAMs (each tile at its
                                   own run's power, each SRAM 2 mW)
SPEF drivers without parasitics    Tile 51 (limit 71), top 24, none of them with a
                                   load
=================================  ==================================================


2. Pin map
==========

The pins of the top are placed by interface, as listed below from its LEF
abstract. Exact pin shapes are in the LEF. Every signal pin lies on the die
edge, and the macro routes on M1 to M7, so chip-level wires over the macro
must use M8 and above.

==========================================  =====  =====  ======  ========
Pins                                        Dir    Width  Edge    Layers
==========================================  =====  =====  ======  ========
``s_axis_chan_tdata``                       in     128    West    M4, M6
``s_axis_chan_tuser``                       in     14     West    M4, M6
``s_axis_chan_tvalid``, ``_tlast``          in     1      West    M4, M6
``s_axis_chan_tready``                      out    1      West    M4
``m_axis_wgt_tdata``                        out    128    East    M4, M6
``m_axis_wgt_tuser``                        out    14     East    M4, M6
``m_axis_wgt_tvalid``, ``_tlast``           out    1      East    M6
``m_axis_wgt_tready``                       in     1      East    M4
``core_clk``                                in     1      South   M7
``cfg_clk``                                 in     1      South   M5
``core_rst_n``, ``cfg_rst_n``               in     1      South   M5
``csr_req``, ``csr_we``                     in     1      South   M5, M7
``csr_addr``                                in     12     South   M5, M7
``csr_wdata``                               in     32     South   M5, M7
``csr_ack``                                 out    1      South   M5
``csr_rdata``                               out    32     South   M5, M7
``scan_en``, ``test_mode``                  in     1      South   M7
``scan_in``                                 in     18     South   M5, M7
``scan_out``                                out    18     South   M5, M7
``VDD``, ``VSS``                            inout  1      Above   M7
==========================================  =====  =====  ======  ========

The register, clock and reset pins, ``scan_en``, ``test_mode`` and chains 16
and 17 sit at the middle of the south edge. The tiles' chains enter and leave
on the south edge under their tile column, chains 2c, 2c + 1, 2c + 8 and
2c + 9 under column c (counted from the west), so that no chain crosses the
die to reach its tile. The channel input
budget assumes that the channel estimator sits beside the west edge, and the
weight output budget assumes that the weight store is across the die.

The tile's pins all lie on its south edge, on M3 and M5, facing the spine.
They matter to the chip only through the tile's views (section 10).


3. Clocks and port budgets
==========================

The macro takes the two clocks below, which are asynchronous to each other.
The uncertainties of the constraints (25 ps for setup on ``core_clk``,
100 ps for setup on ``cfg_clk``, 8 ps for hold) must cover the jitter of the
clocks that the chip provides.

============  ==================  ==============  =========================
Clock         Mode ``func``       Mode ``shift``  Use
============  ==================  ==============  =========================
``core_clk``  1.35 GHz, 0.740 ns  100 MHz, 10 ns  Processing, streams
``cfg_clk``   250 MHz, 4.000 ns   100 MHz, 10 ns  Register port
============  ==================  ==============  =========================

``core_clk`` enters at the middle of the south edge. At the top it runs as
a placed trunk north to the centre of the spine and as an H along the
spine's centre strip to one tap for each tile column; below each tap is the
layout tool's balanced tree, and each tile's clock pin is brought to the
arrival that puts the tile's registers, at their mean insertion, beside the
top's registers (specification, section 6.2). The tile's own tree is the
layout tool's balanced tree from its pin on the spine edge. The mean clock
arrival at the top's registers is given in section 1; a chip tree that
reaches the macro's ``core_clk`` pin sees the macro as a sink with that
insertion delay.

The port budgets below are the part of the period that the chip may use
outside the macro. They count from the mean clock arrival at the macro's
registers, which the hand-off SDC names as a reference pin (the register
nearest the mean, section 1), so a chip that times the macro by its Liberty
gets the same split. Minimum delays are 0. The functional SDC drives the
inputs with ``BUFx2_ASAP7_75t_R`` and loads the outputs with 10 fF.

==================  ======================================  =========  ==============
Interface           Ports                                   Clock      Budget
==================  ======================================  =========  ==============
Channel input       ``s_axis_chan_tvalid``, ``_tdata``,     core_clk   300 ps
                    ``_tuser``, ``_tlast`` (input)
Channel ready       ``s_axis_chan_tready`` (output)         core_clk   300 ps
Weight output       ``m_axis_wgt_tvalid``, ``_tdata``,      core_clk   370 ps
                    ``_tuser``, ``_tlast`` (output)
Weight ready        ``m_axis_wgt_tready`` (input)           core_clk   370 ps
Register port       ``csr_*`` (input and output)            cfg_clk    1.8 ns
Test, ``func``      ``scan_en``, ``test_mode``,             core_clk   222 ps
                    ``scan_in``/``scan_out`` 0 to 16
Chain 17, ``func``  ``scan_in[17]``, ``scan_out[17]``       cfg_clk    1.2 ns
Test, ``shift``     Every port                              both       3.0 ns
==================  ======================================  =========  ==============

The register port is a four-phase handshake on ``cfg_clk``, and its crossing
into ``core_clk`` is made inside the macro. Every path between the clocks is
bounded to one ``core_clk`` period. Between subbands ``s_axis_chan_tready``
falls while the feeder closes the subband (*Shiraz-BDP interface*, section
2.2).


4. Resets
=========

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, as listed below.

===============  ======================  ============================================
Reset            Minimum length          Reaches its logic
===============  ======================  ============================================
``core_rst_n``   32 ``core_clk`` cycles  Two clock edges after the pin falls and four
                                         after it rises, and the tiles two cycles later
``cfg_rst_n``    8 ``cfg_clk`` cycles    Two clock edges after the pin falls and four
                                         after it rises
===============  ======================  ============================================

No order of release is required. Each reset may be asserted and released
alone, or together with the other, and each must then meet its own minimum
length. Both clocks must run while a reset is asserted, because the
synchronizers release on clock edges and the lengths are counted in cycles.
Outside a reset, ``cfg_clk`` may stop between register accesses, and
``core_clk`` while ``STATUS`` reads idle and no register access is in flight.
While the core logic is in reset, and until its release reaches the last
pipeline stage, ``s_axis_chan_tready`` and ``m_axis_wgt_tvalid`` are 0. A
register request waits, except one whose access the core made before its
logic entered reset (*Shiraz-BDP interface*, section 5). A register port reset alone lowers ``csr_ack`` and
ignores ``csr_req``, and the core registers keep their values. The first
cycle after a release in which a port accepts a transfer is a legal access.

The derivation of the lengths is given in *Shiraz-BDP specification*,
section 7, and the behaviour of each reset in *Shiraz-BDP interface*,
section 5. In mode ``shift`` the synchronizers are bypassed by ``test_mode``
and the reset pins act directly.


5. Registers
============

The register map, its reset values and the handshake of the register port
are given in *Shiraz-BDP interface*, section 4. An access takes about 6
``cfg_clk`` cycles.


6. Scan
=======

The design is full scan with 18 chains, each on one clock, as listed below.
Their lengths are given in section 1.

=============  ===========  ====================================================
Chains         Clock        Registers
=============  ===========  ====================================================
0 to 15        core_clk     Tile t on chains 2t and 2t+1
16             core_clk     The top's ``core_clk`` registers
17             cfg_clk      The top's ``cfg_clk`` registers
=============  ===========  ====================================================

The test controls must be held as in the table below.

==========  ===========  =============  ==================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  ==================================
``func``    0            0              0.740 ns and 4.000 ns
``shift``   1            1              Both at 10 ns
==========  ===========  =============  ==================================

Every chain inverts an even number of times except chains 16 and 17, which
invert the pattern. The last flops of chains 16 and 17 have no reset, so
those scan outputs are unknown after reset until the first register write.
The flops of the reset synchronizers are on no chain.


7. Power
========

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M7
straps, ``VDD`` and ``VSS`` pairs every 1.8 um that run north to south across
the die (counts and width in section 1). They join the tiles' M6 supply
pins, the M6 pairs in the tiles' free bands and, through M5 straps, the M4
rails of the SRAMs. The chip must feed the macro from above, onto the M7
straps, at points no more than 40 um apart in both directions, because the
macro's static IR analysis takes its sources at that pitch
(``signoff/shiraz_bdp.sources.toml``).

The static IR drop is budgeted at 3% of the supply inside the macro, shared
between the levels as listed below. The drop of the chip's grid down to the
M7 straps is outside this budget.

==============  ==========  ===============================================
Level           Share       Sources of the analysis
==============  ==========  ===============================================
``shiraz_bdp``  2.0%        M7 straps, on a 40 um grid of feed points
``bdp_tile``    1.0%        Its own M6 supply pins
Macro           3.0%        Sum of the levels
==============  ==========  ===============================================

The analysis takes each SRAM as its Liberty power plus 2 mW, 32 mW in addition
for the sixteen SRAMs. The measured drops are in section 1.


8. Abstracts and blockages
==========================

The LEF abstracts block every routing layer that a level uses, over its
whole outline, as listed below.

==============  =============================  ===============================
Abstract        Blocked                        Free for the level above
==============  =============================  ===============================
``shiraz_bdp``  M1 to M7, whole die            M8 and above
``bdp_tile``    M1 to M5, whole die, and M6    M7 and above, and one band of
                except the free bands          1.8 um in each 5.4 um period of
                                               M6 (28 of 84 tracks)
==============  =============================  ===============================

The tile's M6 bands lie 2.4 to 4.2 um above the centre of each of its M6
supply straps. Inside the top, each band holds a ``VDD`` and ``VSS`` pair of
0.544 um M6 straps, which leaves about 0.6 um of the band for buses over
the tiles. The SRAM has no layout
in the kit, so its cell is empty in the top's GDS and the chip must supply
its layout.


9. Timing views
===============

The timing views are written from the routed and extracted layouts, each
corner in a session of its own and from constraints without the input
driver (``constraints/*_views.sdc``), so that no corner's delays reach
another's view and no driver is counted into the arcs.

The top's Liberty models the whole macro. It is written from the top's
netlist linked flat with the tile's netlist, with the top's SPEF and the
tile's SPEF read for each tile instance. The layout tool also writes a
model of the top with the tiles as cells of their own Liberty, and such a
model, tried at SS, came within 1.8 ps of flat timing at every port. The
flat model was chosen because it holds the tiles' registers and wires as
routed, with no second model inside it.

The model's setup and hold arcs include the 5% on-chip variation of the
constraints. Its delay arcs (clock to output) are nominal, so the chip must
apply its own cell derate of 5% to them, as it does to any cell.

The table below compares the top's Liberty with flat timing at its ports,
as the largest difference of any port between the two (model minus flat)
and the mean of the differences. Flat timing is the top's netlist with the
tile's, both SPEFs and the views' constraints, one session a corner. Both
sides are timed from a zero delay at each port against its own clock, with
the uncertainty taken off and the cell derate set in both. The figures are
from ``make compare-views`` on both levels of run ``closure_7`` (commit
b1494ba).

======================  ======  =====  ==========  ========  ==========================
Quantity                Corner  Ports  Largest     Mean      Port of the largest
======================  ======  =====  ==========  ========  ==========================
Input setup time        SS      191    -0.01 ps    0.00 ps   ``csr_addr[8]``
Input hold time         SS      191    +0.00 ps    0.00 ps   ``csr_addr[10]``
Clock to output, late   SS      196    +1.29 ps    0.58 ps   ``scan_out[9]``
Clock to output, early  SS      196    -0.77 ps    0.34 ps   ``m_axis_wgt_tdata[123]``
Input capacitance       SS      209    +0.54 fF    0.20 fF   ``scan_in[2]``
Input setup time        FF      191    +0.01 ps    0.00 ps   ``s_axis_chan_tdata[4]``
Input hold time         FF      191    +0.01 ps    0.00 ps   ``s_axis_chan_tdata[16]``
Clock to output, late   FF      196    +0.76 ps    0.30 ps   ``scan_out[3]``
Clock to output, early  FF      196    -0.43 ps    0.17 ps   ``m_axis_wgt_tdata[30]``
Input capacitance       FF      209    +0.51 fF    0.19 fF   ``scan_in[2]``
======================  ======  =====  ==========  ========  ==========================

No port path starts or ends at an SRAM, so none of these figures rests on
the SRAM's typical-only model. The model's capacitance is larger than the
flat net's load by up to 0.54 fF. The 18 ``scan_in`` pins have no setup or
hold arc in mode ``func``, where ``scan_en`` is 0.

The model leaves out timing exceptions that name ``-to`` (the layout tool
warns of it). Those of the constraints are the one-period bound between the
clocks and the reset ports' removal, so the model is tighter than the
constraints on these paths and never looser.


10. Views and make targets
==========================

The hand-off views below are built by ``make views`` from the routed
databases of both levels into ``build/handoff/LEVEL/``. None of them is
committed.

=========  ==============  ===================================  ===========================
View       Level           Corners or modes                     File
=========  ==============  ===================================  ===========================
GDS        ``bdp_tile``    Routed layout                        ``bdp_tile.gds``
LEF        ``bdp_tile``    Abstract with the free M6 bands      ``bdp_tile.lef``
Liberty    ``bdp_tile``    SS, TT and FF                        ``bdp_tile_CORNER.lib``
Netlist    ``bdp_tile``    Gate netlist, no fill or taps        ``bdp_tile.v``
SPEF       ``bdp_tile``    SS and FF                            ``bdp_tile_CORNER.spef``
SDC        ``bdp_tile``    ``func`` and ``shift``               ``bdp_tile_MODE.sdc``
GDS        ``shiraz_bdp``  Routed layout with the tiles         ``shiraz_bdp.gds``
LEF        ``shiraz_bdp``  Abstract                             ``shiraz_bdp.lef``
Liberty    ``shiraz_bdp``  SS and FF, the whole macro           ``shiraz_bdp_CORNER.lib``
Netlist    ``shiraz_bdp``  The top alone, tiles as cells        ``shiraz_bdp.v``
Netlist    ``shiraz_bdp``  The top and the tile in one file     ``shiraz_bdp_flat.v``
SPEF       ``shiraz_bdp``  SS and FF, the top's own nets        ``shiraz_bdp_CORNER.spef``
SDC        ``shiraz_bdp``  ``func`` and ``shift``               ``shiraz_bdp_MODE.sdc``
=========  ==============  ===================================  ===========================

The kit has one set of extraction rules with a single model, and no rules
for the slow or fast corner. The SS and FF SPEF of each level are therefore
extracted from the same rules, in sessions of their own, and hold the same
values. They are named by corner so that corner rules can replace them.
The SDC files are written by the timer from the routed layout, with every
port budget resolved against its reference pin (section 1), so they need no
helper script. The netlists leave out fill, decap and tap cells, which carry
no signal. The SPEF of each level leaves a few drivers without parasitics, all
of them without a load (counts in section 1).

The make targets below build and check the views. A view is rebuilt only
when the content of one of its inputs changes.

=========================  =====================================================
Target                     Result
=========================  =====================================================
``make views``             Every view above, then ``check-views``
``make check-views``       Each view read back in a fresh session and held
                           against the routed database or DEF
``make check-view``        One check on one file, for instance
                           ``CHECK=lef LEVEL=bdp_tile FILE=x.lef``
``make compare-views``     The table of section 9, in
                           ``build/handoff/compare/summary.txt``
``make tile-views``        The tile's LEF and Liberty that the top's layout
                           reads, under ``build/bdp_tile/views``
``make layout``            The routed layouts that the views are made from
=========================  =====================================================

The read-back checks are listed below. Each was seen to fail on a damaged
copy of its view.

========  ===================================================================
View      Check
========  ===================================================================
LEF       Read with the database, size, pin names against its ports, every
          used layer blocked and none above, the tile's M6 cut around its
          free bands
Liberty   Pins and directions against the database's ports, named setup,
          hold and clock-to-output arcs
Netlist   Linked from Liberty with no black box, ports and cell count against
          the database, and for the flat file every tile instance built from
          the tile's module
SPEF      Read on the linked netlist, no driver with a load left without
          parasitics, at most the count of section 1 without
SDC       Read on the linked netlist with no warning, the expected clocks
GDS       One top cell, each child cell placed as often as in the DEF, no
          empty cell but the SRAM
========  ===================================================================


11. Known misses
================

The top's whole sign-off run ``signoff_top8`` passes every group but ir,
which stands open in its pending list as a fault of the command's drop
model, and ends in SIGNOFF OPEN.

* Sign-off reads the top's static IR drop as 2.79% on ``VDD`` and 2.64% on
  ``VSS`` against its 2.0%
  share (section 7). Its solver draws each tile's power at the centre of
  each of the tile's 19 M6 pin rectangles, so the whole current of a tile
  enters on its centre line. The own check ``make ir-drop``, whose solver
  spreads a block's current over the nodes of its supply pins, reads
  1.66% and 1.56% (section 1) and stands in.
  The chip's analysis should take the tiles' current along their pins, or
  from their cells, when it reads the macro.

Further limits of the macro are listed below.

* The tile's clock tree is the layout tool's balanced tree from its pin,
  not the trunk that the specification planned for it; three tile trunks
  were tried and each was worse.
* The tile's outline is held at its size of the RTL freeze, so the tile
  starts at 71.7% utilization against the 66% planned and routes at 75.8%.
* The kit's ``fakeram_256x128`` has one typical Liberty view and no layout.
  Timing through the SRAMs uses the typical figures at every corner, with a
  10% derate, and is an estimate. The SRAM power is an assumption, and the
  top's GDS cannot carry the SRAMs' layout.
* The kit has a single extraction model, so the SS and FF SPEF hold the same
  parasitics (section 10).
* The design holds about 631,000 cells against the planned 345,000.
* The tile's sweep count (``job_sweeps``) is not readable at the top's
  ports, and review finding R3 (two lanes not built) is open.
* A core reset aborts a weight job that is partly sent, without ``tlast``.
  The weight store must discard a job that ends without ``tlast``.
* A subband that the source aborts within its row 0 must end with ``tlast``
  before its subband number is sent again, or the restart is taken as part of
  the aborted subband and dropped.
