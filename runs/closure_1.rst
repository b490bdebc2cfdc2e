==========================================
First closure round on the top's misses
==========================================

This round takes on the misses of the first full pass (run ``first_pass``)
class by class: the reset bypass (review R14), the ``scan_en`` tree and the
static drop (R15), the fill (R17), and the size plan. It also carries the
RTL change of review R13, which has not yet been laid out. The layouts of
this round were built with ``make layout`` on 8 threads from the flow
commits named in each section, in scratch build folders, with the tile of
the first pass or the tile rebuilt by the same flow. The checks are
``signoff run --only`` groups on those layouts. No whole sign-off run was
made in this round.

1. Reset bypass (R14)
=====================

Synthesis had merged the reset synchronizer's test bypass into an OA222
whose consensus term kept ``core_rst_n`` on a live arc with ``test_mode``
at 0, so the crossing check saw 427 functional flops behind the raw reset.
The bypass is now the wrapper ``test_mux``, an inverter and an AO22 of the
kit that synthesis keeps (commits 99c805b and 0f4806c). Both synthesized
netlists are proved equal to the RTL, and the eleven bench runs pass.

======================  =====================  =================================
Layout                  Netlist                crossings
======================  =====================  =================================
``first_pass``          RTL ab290e1            fail, ``core_rst_n`` to 427 flops
``closure_1_top3``      RTL 0f4806c            pass (only the stale pending row)
``closure_1_top4``      RTL 0f4806c            pass, 5 of 5
======================  =====================  =================================

2. scan_en tree (R15)
=====================

The func constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis, and the repair sees no slew on a constant net. The placement
repair now runs with both ports free (commit 8b2d095), but timing repair,
which sees the nets as constant again, took the tree's buffers out: 42 pins
of ``u_wgt_gather`` ended at 346 ps (layout ``closure_1_top2``). Commit
109a8ef keeps the tree's buffers once built, with a 10% slew margin. The
same layouts showed ports without a buffer of their own (``csr_wdata[15]``,
then ``csr_addr[3]`` and ``m_axis_wgt_tready``), which the first pass had
by chance, so the top's ports now get ``buffer_ports`` before placement.
A first version that also kept every port buffer fixed a weak buffer on the
long ``scan_in[6]`` path and missed setup by 40.8 ps (``closure_1_top4``);
it was dropped.

======================  =======  ====================================  ============
Layout                  Flow     electrical                            Setup, SS
======================  =======  ====================================  ============
``first_pass``          21ea429  40 ``scan_en`` pins at 354 ps         +179.7 ps
``closure_1_top2``      8b2d095  42 pins at 346 ps, 1 port unbuffered  not run
``closure_1_top4``      \-       slew passes, 2 ports unbuffered       -40.8 ps
``closure_1_top6``      109a8ef  see section 6                         see section 6
======================  =======  ====================================  ============

3. Static drop (R15)
====================

The first pass's worst drop, 3.31% on VDD, sat in the 8.2 um channel between
the middle tiles of the lower row, from the clock root at the south edge up
to the spine. Binned at 40 x 20 um, the drop rose from 1.7% at the spine to
3.3% at the edge, while the spine and the other channels stayed under
1.6%. The channel's own M7 strap took no feed point, since the 40 um grid's
columns fell on the tiles on either side, so its cells drew their current
through the spine. The feed-point grid is now centred on the die, with
outer rows within 5 um of the south and north edges, and the strap nearest
each channel's centre takes a point in every grid row it spans: 193 points
a net against 160 (commit 5d40fd5). The straps are unchanged, so the
points are the same on every layout of this flow. The IR group, run on
``closure_1_top4`` (the top of flow 8b2d095 with its port buffers kept, whose
cells lie as in the committed flow's), passes::

    FAIL  ir           2 of 3 items passed, 2722 s
            fail pending/*: nothing fails under the pending row shiraz_bdp:ir: remove the row
    figures: ir_drop_pct 1.374, ir_drop_mv 9.616

The only miss is the pending row itself, which is now removed: the worst
static drop is 1.37% against 2.0% (3.31% on the first pass).

4. Fill (R17)
=============

Fill now takes decap cells of ten, six, four, two and one units first,
then the two fillers, each in R, L and SL so that every gap can take its
neighbours' implant (commit ac4b787). The decaps' M1 shapes lie below the
router's lowest layer (M2).

======================  ===========  ===========
Level                   first_pass   closure_1
======================  ===========  ===========
``bdp_tile``            162,745      55,361
``shiraz_bdp``          3,309,654    352,677
======================  ===========  ===========

On the refilled tile (``closure_1_tile2``) the electrical check passes,
13 of 13, and the drc check passes, 3 of 3, on the 36 of 176 windows that
the sign-off command draws. The top's drc and lvs checks have not been run
on the new fill, and its whole sign-off time is not yet measured.

5. Clock trunks (R15), first attempt
====================================

A trunk was built at both levels by script in a scratch work tree and
judged at the tree and global route: in the tile, a root buffer by the pin,
a centre buffer, two branch buffers and eight taps, with the clock gates on
two taps of their own; at the top, a trunk up the middle channel to the
centre strip and an H to four column taps. It was not taken into the flow,
because it did not beat the balanced tree on hold, as the table shows
(figures at SS on estimated wires, against the first pass).

=============================  ===============  ===============
Figure                         Balanced tree    Trunk
=============================  ===============  ===============
Tile insertion, mean           269.7 ps         232.3 ps
Tile insertion spread          18.5 ps          61.5 ps
Tile hold buffers at grt       1,137            2,598
Tile hold at grt               +10.0 ps         +2.6 ps
Top setup at grt               -38.0 ps         -30.9 ps
Top hold buffers at grt        4,024            6,281
SRAM clock lead                25 to 69 ps      19.6 to 222 ps
=============================  ===============  ===============

In the tile, 86 clock gates drive about a third of the flops, and the tree
builder doesn't balance a gate's branch against the others when it builds
from listed nets: wide and narrow branches landed about 50 ps apart. At
the top, the tile pins are reached at 343 to 356 ps either way, so the
trunk gains nothing until the tile's insertion falls. The trunk also left
one SRAM 222 ps ahead of its bank registers, for a cause not yet found.
Next attempt: one tap arrival for each gate, and the top's trunk on the
new tile's views.

6. Top with the committed flow
==============================

``closure_1_top6`` is the top from commit 109a8ef's flow with the RTL of
commit 0f4806c and the tile of the first pass. Its flow figures at the
final stage are 46,243 cells, setup -39.2 ps and hold +5.3 ps on the
flow's own extraction; the sign-off groups run on it are listed below.

======================  ==========  ===============================================
Group                   Result      Items
======================  ==========  ===============================================
crossings               pass        5 of 5
electrical              pass        13 of 13, slew and port buffers included
slack                   fail        42 of 45
======================  ==========  ===============================================

The three slack misses are new against the first pass, and their causes are
not yet confirmed:

- setup in func at SS, -20.3 ps, ``scan_in[6]`` to ``u_tile_3/scan_in[0]``,
  5 endpoints: the port now meets the long route to the upper-right tile
  through the buffer that ``buffer_ports`` adds, at 30% of the period.
- removal in shift at TT (-4.5 ps) and FF (-8.5 ps), ``core_rst_n`` to the
  clear pin of ``u_core_reset_sync.stage_1``: the reset port is buffered too,
  and the test-mode hold ECO, which mends these pins at SS and FF, left this
  one.

A few lines from the slack group::

    fail setup/func/SS: -0.020331 ns (at least 0), scan_in[6] to u_tile_3/scan_in[0]; 5 of 21396 endpoints miss
    fail removal/shift/TT: -0.004485 ns (at least 0), core_rst_n to u_core_reset_sync.stage_1$_DFF_PN0_/RESETN
    fail removal/shift/FF: -0.008471 ns (at least 0), core_rst_n to u_core_reset_sync.stage_1$_DFF_PN0_/RESETN

7. Tile with the R13 RTL
========================

A clean clone of commit a952791 ran synthesis, both equivalence proofs and
the layout steps of ``make ci`` (run ``closure_1_ci``). Synthesis gives the
tile 66,550 cells and 14,311 registers, and both synthesized netlists are
proved equal to their RTL. The tile's stage figures from the flow's own
timing at SS follow, against the first pass.

=======  ========================  ========================
Stage    first_pass (RTL ab290e1)  closure_1_ci (dd0ca04)
=======  ========================  ========================
place    +4.8 ps, 64,304 cells     -3.7 ps, 70,727 cells
cts      +7.3 ps                   +3.1 ps
grt      +12.2 ps                  +13.3 ps
final    +14.5 ps, hold +5.7 ps    +16.8 ps, hold +6.9 ps
cells    69,608                    76,534
util     70.9%                     71.3%
SLVT     15.5%                     13.1%
=======  ========================  ========================

The tile routes with no router marker. Its placed setup is 8.5 ps worse
than the first pass's, against the review's aim of no worse; its final
figure is better. No sign-off group was run on it.

The floorplan sizes the tile's core from the cell area at 66%, so the
larger netlist grew the tile to 161.568 x 109.08 um and the top to
675.216 x 419.31 um, over the locked die-area goals. The top's feed points
follow the new die. Holding the frozen outline of 155.52 x 104.22 um would
start the tile at about 78% utilization; that run has not been made.

8. Not run
==========

- No whole sign-off run of either level; ``gatesim`` and ``levels`` stay
  open as listed.
- The RTL of commit dd0ca04 (R13) has not been laid out; its synthesis and
  the equivalence of the tile are recorded with the commit.
- The flat timing report was not rerun.
