======================================
Tile starting utilization: three tries
======================================

The requirements ask for a starting utilization of 66% in the tile. The
outline fixed at the RTL freeze has a core of 153.36 x 102.06 um
(15,651.9 um2), which holds 10,330 um2 of cells at 66%. The R13 netlist
brings 11,244.6 um2 to the floorplan, 71.8% (run ``closure_2``). This
record gives three tries to bring the netlist down to the target without a
change of function, all made on the RTL of commit c0387b6 and judged at
synthesis, where the starting figure is set.

1. Where the area is
====================

The starting area is the synthesized netlist with each register swapped for
its scan flop (``SDFHx1``, 0.3645 um2, for ``DFFHQNx1``, 0.2916 um2). The
14,311 scan flops take 5,216 um2, 46% of it, and 4,096 of them are the
reflector and column buffers. The logic takes the other 6,028 um2. The
target needs 914 um2 less, 8.1% of the whole or 15% of the logic.

2. Tries
========

Each try synthesized the tile again at the slow corner from the same RTL
and constraints, with one setting changed, on 4 threads. The starting
utilization is the synthesized area plus 0.0729 um2 a register, over the
core. The slack is the synthesis estimate at 740 ps, before placement and
repair; the reference netlist reads -172.7 ps and is closed by the layout
flow.

The table lists the tries against the netlist in use
(``tile_area_reference``, as synthesized for run ``closure_2``). The same
figures are in ``runs/runs.csv`` at the stage ``synth``.

===========================  ==========  =========  ==========  ==========  ========  ==========
Run                          Cells       Registers  Area (um2)  Starting    Worst     Total
                                                                            slack     negative
===========================  ==========  =========  ==========  ==========  ========  ==========
``tile_area_reference``      66,550      14,311     10,201.3    71.8%       -172.7    -76,097
``tile_area_goal``           66,209      14,311     10,167.7    71.6%       -213.5    -93,885
``tile_area_tradeoff``       64,232      14,311     10,145.9    71.5%       -149.9    -22,362
``tile_area_registers``      64,781      13,804     9,902.3     69.7%       -204.9    -213,262
===========================  ==========  =========  ==========  ==========  ========  ==========

* ``tile_area_goal``: cells sized for area rather than for slack where
  the clock allows. The area fell by 0.3%, and the worst estimated path
  lost 41 ps.
* ``tile_area_tradeoff``: the period left free, with each per cent of it
  worth one per cent of area. Synthesis settled at 878 ps, 19% slower than
  the clock, for 0.5% less area. A weight of three per cent of area for each
  per cent of period gave 10,237.2 um2 at the same 878 ps, no gain.
* ``tile_area_registers``: registers that are constant from reset on or
  equal to another were removed or merged. Synthesis took out 236 constant
  or unread registers (96 in ``tile_normrot``, 51 in ``tile_norms``, 16
  in each lane) and merged 283 into an equal one (108 in ``tile_norms``),
  for 2.9% of the area. The merged flops drive the loads of both, and the
  total negative slack grew 2.8 times. Sign-off's register check pairs the
  netlist's registers with the RTL's one by one, so the project keeps
  every register (``tools/README.rst``, section 4), and only the constant
  and unread ones could go, from the RTL itself (section 4 below).

3. Cause
========

The registers are almost half of the starting area, and none of the tries
can remove a register that the function needs. The logic is already
mapped close to its smallest: sizing it for area, or giving it a slower
clock, saved under 1%. All three together would leave the tile at about
69%, and 66% needs a netlist 9% smaller. The outline was sized at 66%
from the netlist of the RTL freeze, before review R13 added 879
registers, and it cannot hold the R13 netlist at 66%.

4. What stands
==============

The tile keeps the netlist in use, at 71.8% at the floorplan and 75.9%
routed (run ``closure_5``), which passes the own utilization check and
routes with no marker. The miss stands in ``signoff/pending`` as
``tile_starting_utilization`` with this figure.

The try also lists the registers that serve no function: 236 bits that are
constant or unread, most of them bits of carry-save pipeline stages that
are always 0 (64 partial-product carries in the lanes, 48 term bits in
``tile_norms``, 68 offset bits in the multipliers of ``tile_normrot``). Taking them out of
the RTL would save about 1% of the area and would not reach the target.
It was not done, since every RTL change needs both levels laid out and
signed off again, and it stands as an open finding.
