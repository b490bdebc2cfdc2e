==================================
Shiraz-BDP integration notes
==================================

Shiraz-BDP is delivered as the hard macro ``shiraz_bdp`` in ASAP7, which
contains eight placed copies of the hard macro ``bdp_tile`` and sixteen
``fakeram_256x128`` SRAMs. An accelerator places two instances, one for each
100 MHz carrier. The ports, registers and stream formats are specified in
*Shiraz-BDP interface*, and the design, floorplan and budgets in *Shiraz-BDP
specification*. The tile is signed off, and the top is not (README).


1. Hand-off views
=================

The hand-off views listed below are built by make from a clean checkout,
from the routed layout of each level (``make layout``, run
``first_pass``). The tile's LEF and Liberty are written from the routed
and extracted tile, each corner in a session of its own and from
constraints without the input driver, so that no corner's delays reach
another's view and no driver is counted into the tile's arcs.

=============  ==============  ===================================  ===========================
View           Level           Corners or modes                     File under ``build/``
=============  ==============  ===================================  ===========================
GDS            ``bdp_tile``    Routed layout                        ``bdp_tile/final.gds``
LEF            ``bdp_tile``    Abstract of the routed tile          ``bdp_tile/views/bdp_tile.lef``
Liberty        ``bdp_tile``    SS, TT and FF                        ``bdp_tile/views/*.lib``
GDS            ``shiraz_bdp``  Routed layout with the tiles         ``shiraz_bdp/final.gds``
Netlists       both levels     Final netlists with scan             ``*/final.v``
SPEF           both levels     One extraction, all corners          ``*/final.spef``
SDC            both levels     Modes ``func`` and ``shift``         ``constraints/``
=============  ==============  ===================================  ===========================

The SRAM has no layout in the kit, so its cell is empty in the top's GDS
and the chip must supply it. The tile's abstract blocks M1 to M5 over the
whole tile and M6 except for one band in each 5.4 um strap period (28 of
84 tracks), which the tile's routing leaves free for wires over it.


2. Placement and pins
=====================

The macro is 651.024 x 409.590 um (run ``first_pass``), with the tiles in
two rows of four on either side of a central SRAM spine. The pins are placed
by interface, as listed below.

=============================================  =========================
Pins                                           Edge
=============================================  =========================
``s_axis_chan_*``                              West
``m_axis_wgt_*``                               East
``csr_*``, ``scan_*``, ``test_mode``           South, at the middle
``core_clk``, ``cfg_clk``, resets              South, at the middle
=============================================  =========================

The channel input budget assumes that the channel estimator sits beside the
west edge, and the weight output budget assumes that the weight store is
across the die. The macro routes on M1 to M7, so chip-level routing over it
must use M8 and above.


3. Clocks and resets
====================

The clocks to be provided are listed below. They are asynchronous to each
other. The uncertainties in the block's constraints (25 ps for setup on
``core_clk``, 100 ps for setup on ``cfg_clk`` and 8 ps for hold) must cover
the jitter of the clocks that the chip provides.

=============  ==================  ==================  =========================
Clock          Mode ``func``       Mode ``shift``      Use
=============  ==================  ==================  =========================
``core_clk``   1.35 GHz, 0.740 ns  100 MHz, 10 ns      Processing, streams
``cfg_clk``    250 MHz, 4.000 ns   100 MHz, 10 ns      Register port
=============  ==================  ==================  =========================

``core_clk`` enters at the middle of the south edge. Its tree is built by the
layout tool from that pin, balanced against the tiles' insertion delay as
their Liberty gives it, and not as a separate trunk along the spine. At the
slow corner the top's registers see the clock 587.6 ps after the pin on
average, and 355.0 ps at the fast corner (run ``first_pass``). Each SRAM
takes its clock 25 to 69 ps ahead of its bank input registers.

Both resets (``core_rst_n`` and ``cfg_rst_n``) are active low, may be
asserted at any time without regard to the clocks, and are released through a
synchronizer in their domain. Each may be asserted alone. Their minimum
lengths are given in *Shiraz-BDP interface*, section 5, in cycles of their
own clock, and both clocks must run while a reset is asserted. In mode
``shift`` the synchronizers are bypassed by ``test_mode`` and the reset pins
act directly.


4. Port timing
==============

The port budgets below are the parts of the period that the chip may use
outside the macro, counted from the mean clock arrival at the macro's
registers. Minimum delays are 0. The constraints drive the inputs with
``BUFx2_ASAP7_75t_R`` and load the outputs with 10 fF.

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

In mode ``func`` the test ports take 30% of the period of the clock of their
chain, and in mode ``shift`` every port takes 30% of the 10 ns period. The register port is
a four-phase handshake on ``cfg_clk``, and its crossing into ``core_clk`` is
made inside the macro.

Between subbands ``s_axis_chan_tready`` falls for about 3 cycles while the
feeder closes the subband and chooses the next group.


5. Power
========

The supply nets are ``VDD`` and ``VSS``. The macro's grid ends in M7 straps
across the whole die, which join the M6 supply pins of the tiles and, through
M5 straps, the M4 rails of the SRAMs. The chip must feed the macro from above,
onto the M7 straps, at points no more than 40 um apart, because the macro's
static IR-drop analysis takes its sources at that pitch.

The static IR drop is at most 3% of the supply inside the macro, shared as
2.0% at the top level and 1.0% inside each tile. The drop of the chip's
grid up to the M7 straps is outside this budget. The analysis takes each SRAM
as its Liberty power plus 2 mW, 32 mW in addition for the sixteen SRAMs. SLVT
cells are at most 35% of the cells of each level, and in the routed layouts
they are 15.5% of the tile and 7.8% of the top (run ``first_pass``).


6. Scan and test modes
======================

The design is full scan with 18 chains, each on one clock, as listed below.
The chains are stitched by location after global placement. Each tile
chain holds 6,716 flops, chain 16 holds 8,891 and chain 17 holds 63 (run
``first_pass``, gate-level scan shift check). Every chain inverts an even
number of times except chains 16 and 17, which invert the pattern. The last
flops of chains 16 and 17 have no reset, so those scan outputs are unknown
after reset until the first register write.

=============  ===========  ====================================================
Chains         Clock        Registers
=============  ===========  ====================================================
0 to 15        core_clk     Tile t on chains 2t and 2t+1
16             core_clk     The top level's ``core_clk`` registers
17             cfg_clk      The top level's ``cfg_clk`` registers
=============  ===========  ====================================================

The test controls must be held as in the table below.

==========  ===========  =============  ==================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  ==================================
``func``    0            0              0.740 ns and 4.000 ns
``shift``   1            1              Both at 10 ns
==========  ===========  =============  ==================================

The flops of the reset synchronizers are not on a chain. With ``test_mode``
at 1 the reset pins drive the resets directly.


7. Known limitations
====================

* The top level is routed but not signed off; its open items are listed in
  the README. Its timing views are not written yet, so the chip times the
  macro from its netlist and parasitics.
* The kit's ``fakeram_256x128`` is an abstract SRAM with one typical Liberty
  view and no layout. Timing through the SRAMs uses the typical figures at
  every corner and is an estimate, the SRAM power is an assumption, and the
  top-level GDS cannot carry the SRAMs' layout.
* A core reset aborts a weight job that is partly sent, without ``tlast``.
  The weight store must discard a job that ends without ``tlast``.
* A subband that the source aborts within its row 0 must end with ``tlast``
  before its subband number is sent again, or the restart is taken as part of
  the aborted subband and dropped.
