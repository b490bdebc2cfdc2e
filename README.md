# Shiraz-BDP

Shiraz-BDP computes block-diagonalization precoding weights for one 100 MHz
carrier of a 32T32R massive-MIMO baseband. For every subband it takes the
16x32 complex channel of four users with four layers each on a 128-bit
AXI4-Stream input, and returns for each user four unit-norm 32-element weight
columns that null the other three users. Each tile runs one job (one subband,
one user) by complex Householder QR, round-based cyclic Jacobi, normalization
and back-application, in 16-bit block floating point with 48-bit sums. The
block is built in ASAP7 for 1.35 GHz at the slow corner as eight copies of the
tile `bdp_tile` around a spine of sixteen 256x128 SRAMs, in the top level
`shiraz_bdp`.

<img src="doc/images/shiraz_bdp_routed.png" width="560" alt="Routed top level: eight tiles in two rows around the SRAM spine">

Both levels are routed to GDS on the outline fixed at the RTL freeze. The
tile `bdp_tile` is **signed off** (SIGNOFF PASS in its whole run
`signoff_tile`, and again with the release bars in `signoff_tile_release`).
The top level `shiraz_bdp` is **not signed off**: its whole run
`signoff_top4` ends in SIGNOFF OPEN, with every group passed but ir, which
stands open in `signoff/pending` as a fault of the sign-off command. Its
solver draws each tile's current at the centre of the tile's pin
rectangles and reads 2.85% on `VDD` and 2.70% on `VSS` against 2.0%; the
own check `make ir-drop`, whose solver spreads that current along the pins,
reads 1.70% and 1.59% and stands in. The top's release run on this
layout, from a clean clone of commit 74615d5 (`runs/release_1_0.rst`),
ends in SIGNOFF FAIL on ir alone, as the release bars let no item stay
open; the other 28 groups pass, drc and record included. The top's clock is now the
planned trunk from the south pin to the spine centre with one tap per tile
column (commit 9014b0c, run `closure_4`, `runs/closure_4.rst`).

Since the RTL freeze at commit ab290e1 (`runs/first_pass.rst`, section 7)
four RTL changes went in, each with a reason from a review or a report: the
reset bypass kept as its own cells (R14, commit 99c805b), one exponent per
column of B through Jacobi (R13, commit dd0ca04), and no input port on a
clock-gate enable in the weight skid buffer and the channel input register
(commits 1cf7410 and 8069bed, `runs/closure_2.rst`, section 3).

## Targets and results

The table gives the specification's targets against the measured results.
The tile's figures come from its layout of commit 760c092 (run `closure_2`,
`runs/closure_2.rst`), which later commits leave unchanged, and the top's
from its layout of commit 71ad30f (run `closure_4`, `runs/closure_4.rst`),
which later commits leave unchanged. The sign-off figures come from the
whole runs `signoff_tile` and `signoff_top4` on those layouts, and the own
checks from `make signoff-reports` and `make ir-drop` on the same layouts.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Job time, worst case (bench figure `job_cycles`) | at most 6,000 cycles | 5,586 (six sweeps) | `signoff_tile`, `signoff_top4`, bench | met |
| Output rate, sustained | two subbands per 6,000 cycles | two subbands per 4,487 cycles | `signoff_tile`, bench run workload | met |
| Weights bit-exact against the model | every beat | all 11 bench runs pass | `signoff_tile`, `signoff_top4` | met |
| Bench time, all 11 runs | at most 40 s | tile 33.8 s, 35.5 s and 38.0 s (the last beside CI); top 41.4 s beside the own checks, 29.1 s in the clean clone's run | `signoff_tile`, `signoff_tile_release`, `signoff_top4`, `runs/release_1_0.rst` | missed in `signoff_top4` by 1.4 s on a loaded machine |
| Nulling of the other users (model) | | -65.9 dB worst, -81.6 dB median | `model/bdp_stats.py --seed 1` | measured |
| Unit norm (model) | | 1.4e-4 worst | same | measured |
| Orthogonality of weight columns, nearly parallel layers | at most 3e-3 (bench bound) | 1.0e-3 model, 9.1e-4 bench | `model/bdp_stats.py --seed 1`; bench `parallel_layers` | met |
| Setup and hold at every corner and mode, tile | no negative slack | setup +13.2 ps (func SS), hold +6.9 ps (FF) | `signoff_tile` | met |
| Setup and hold at every corner and mode, top | no negative slack | setup +16.7 ps (func SS), hold +5.9 ps (FF) | `signoff_top4` | met |
| Flat timing, every mode at SS and FF, with the accumulator loops | no negative slack | setup +8.4 ps (func SS), hold +6.5 ps (FF); loops +55.2 ps setup, +67.0 ps hold; scan outputs +30.2 ps at worst | `make signoff-reports`, `closure_4` | met |
| Tile starting utilization | 66% | 71.8% at the floorplan, 77.1% routed, on the frozen outline | `closure_2` | missed |
| Die area, fixed at RTL freeze | tile at most 16,210 um2, top at most 266,660 um2 | tile 16,208 um2, top 266,653 um2 | `signoff_tile`, `signoff_top4` | met |
| SLVT share per level | at most 35% of cells | tile 16.8%, top 8.1% | `make signoff-reports` | met |
| Clock insertion, latest register (specification section 6.2) | tile 300/235/200 ps, top 620/470/390 ps at SS/TT/FF | tile 265.2/192.4/154.7 ps, top 604.7/456.9/374.1 ps | `make signoff-reports`, `closure_4` | met |
| Clock insertion spread over the registers | 45/35/30 ps at SS/TT/FF | tile 34.7/21.2/17.4 ps, top 38.1/28.7/26.5 ps | `make signoff-reports`, `closure_4` | met |
| SRAM clock lead over its input registers | about 60 ps (plan) | 41.9 to 64.0 ps at SS | `make signoff-reports`, `closure_4` | met |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.39%; top 1.70% (`VDD`) and 1.59% (`VSS`) in the own check; 2.85% and 2.70% in sign-off, whose solver puts each tile's current on its centre line | `signoff_tile`; `make ir-drop`; `signoff_top4` | met by the own check; sign-off item open as a fault of the command |
| Port-register skew | within 5% of the period (37 ps) | tile 11.5 ps, top 17.3 ps | `signoff_tile`, `signoff_top4` | met |
| Power at the sustained workload | | tile 44.9 mW; top 467.4 mW, of it 451.6 mW in the eight tiles (each at its own run's power) and the sixteen SRAMs (2 mW each) | `signoff_tile`, `signoff_top4` | measured |
| Size, routed cells without fill, taps and end caps | about 345,000 (requirements' estimate) | 654,326 (8 x 75,870 + 47,366), 90% over | `closure_2`, `closure_4` | missed |
| Equivalence, final netlists against RTL | proved | proved at both levels | `make equiv-final` in CI | met |
| Coverage, all bench runs | 90% of lines and branches | 99.44% lines, 98.53% branches (tile run); 99.45% and 98.65% (top run) | `signoff_tile`, `signoff_top4` | met |
| Mutants | 85% of 30, 70% of 20 in control | tile run 96.7% and 90%, top run 90% and 90% | `signoff_tile`, `signoff_top4` | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | tile PASS; top OPEN (ir, a fault of the command) | `signoff_tile`, `signoff_top4` | tile closed, top open |
| Release (`signoff run --release`) | both levels | tile PASS; top FAIL on ir alone (an open item), 28 groups pass, drc and record among them | `signoff_tile_release`; the clean clone's release run of the top (`runs/release_1_0.rst`) | tile closed, top open |
| CI (`make ci` from a clean clone) | toward 30 minutes, through detailed routing | 13 of 13 steps in 2,071 s beside the clean clone's `make signoff` (1,432 s for 75f7581) | clean clone of 74615d5 | met, 34.5 minutes on a loaded machine |

## What is closed and what is open

Closed, with the runs that show it:

- Specification, interface, review table and integration datasheet: `doc/`.
- Bit-accurate reference model, vector generator and 16 cases, 85 model tests.
- The RTL at full size, four lanes, eight tiles, with the changes above.
- The tile on its frozen outline of 155.52 x 104.22 um: routed to GDS with no
  router marker, signed off by the whole run `signoff_tile` (SIGNOFF PASS,
  28 groups) and by the release run `signoff_tile_release` (SIGNOFF PASS).
- The top: routed to GDS with no router marker on a grid of M7 pairs every
  1.8 um and M6 pairs in the tiles' free bands, clocked by the planned
  trunk from the south pin to the spine centre and an H to one tap per tile
  column. In its whole run `signoff_top4` every group but ir passes, among them slack, electrical,
  crossings, clocks, gatesim (22 of 22), lvs, drc, levels against the
  tile's passing run, and both die-area goals.
- Static IR drop of the top by the own check `make ir-drop`: 1.70% and
  1.59% against 2.0% (`doc/images/shiraz_bdp_ir.png`, `make images-ir`);
  it failed on the closure_2 top at 4.86% and 5.87%.
- The top's clock trunk (R15, run `closure_4`): register insertion at SS
  604.7 ps at the latest against 692.2 ps with the tree from the pin, within
  the targets that the specification derives at SS, TT and FF; flat setup
  +8.4 ps against +4.2 ps; SRAM clock leads 41.9 to 64.0 ps (one was
  202 ps). The insertion check fails on the previous top at all three
  corners.
- Review findings R1, R2, R4 to R12, R13 (per-column exponents), R14
  (reset bypass), R16 (flat timing with one port reference, `scan_out[7]`
  mended by the scan pins under their columns) and R17 (decap fill first).
- Own checks on the final layouts, in `make signoff`: equivalence of the
  final netlists, the scan shift through all 18 chains, the four-state reset
  check, SLVT share, port-register skew, insertion delay, clock-tree slew,
  flat timing and the top's drop pass. Each check was seen to fail on a
  damaged input.
- Release run from a clean clone (`runs/release_1_0.rst`): a clean clone of
  commit 74615d5 with no sign-off lock beside it ran `make signoff`, `make
  views` and `make compare-views` in 1 h 58 min. It rebuilt both layouts
  byte for byte, signed off the tile (SIGNOFF PASS) and left the top OPEN
  on ir alone with the record check passing, and every own report equalled
  the working tree's; the README's table was compared with it row by row.
- Hand-off views: `make views` builds both levels' views from the final
  layouts into `build/handoff` and reads every one back (20 checks), and
  `make compare-views` puts the top's Liberty within 1.33 ps of flat timing.

Open, listed in `signoff/pending` where they belong to a check:

- Sign-off's static IR drop of the top (`shiraz_bdp:ir`, reason 'tool:'):
  its solver attaches each tile's 44.9 mW to the centre of each of the
  tile's 19 M6 pin rectangles, so the tile's whole current enters on its
  centre line (the run's current list shows each strap carrying its share
  there), and it reads 2.85% and 2.70% at the outer tiles. The own check
  stands in, and `tools/README.rst` (section 6) says what each solver was
  seen to do.
- Tile utilization: the frozen outline now holds the R13 netlist at 71.8%
  at the floorplan, above the requirements' 66%, and 77.1% routed, above the
  own check's accepted 65 to 76%. The die-area goal and the utilization
  target cannot both hold with 14,311 registers per tile.
- Size: 654,860 routed cells against the requirements' estimate of
  345,000. The tile holds 14,311 registers against a planned 6,100
  (`doc/unit_cells.rst`, generated by `scripts/unit_cells.py`).
- Clock structure in the tile (R15): the tile keeps the layout tool's
  balanced tree from its pin. Three tile trunks were tried
  (`runs/closure_1.rst`, section 5; `runs/closure_4.rst`, section 6) and
  each was worse, by about 90 ps of insertion and 1,000 to 2,000 cells,
  since the tile's registers fill its area evenly and the builder's tree
  from the pin is already the structure a trunk would draw.
- Review finding R3 (two lanes specified but not built) and two low findings
  of the R13 reading (the sigma of -32768 and the exponent clamp at 15).
- The kit's SRAM has a typical view only and no layout, so every figure
  through the SRAMs is an estimate and the top's GDS holds an empty SRAM
  cell.
- Thin margins: flat setup +8.4 ps at func SS, now on a path inside each
  tile; the top's sign-off hold +5.9 ps at FF on `m_axis_wgt_tready` into
  the skid buffer (+9.4 ps before the trunk).
- Bench time: 41.4 s of simulation in `signoff_top4` against the 40 s that
  sign-off asks, with the own checks running beside it (37.4 s in
  `signoff_top3`); the bench was not made faster.
- Mutant results depend on the machine's load: the tile's mutant 100, proved
  equivalent in `signoff_tile`, counted as a survivor in the clean clone's
  run beside CI (control mutants 85% against 90%, bar 70%).
- The top's scan outputs 16 and 17 are unknown after reset until the first
  register write, because those chains end on register-port flops without
  reset.

## Using the repository

The project needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, and the machine's sign-off command `signoff`,
which is the project's sign-off: only SIGNOFF PASS from it counts as signed
off. Build products go to `build/`, which may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design-file check, the unit tests (model, norm unit, tile),
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
synthesis, equivalence of the synthesized netlists, placement, `signoff run
--early` on both placed layouts, the floorplan check, the layout of both
levels to GDS, the check of the top's feed points against its straps, the
equivalence proof of both final netlists, and the gate-level scan shift and
reset checks. The RTL checks and the layout build run side by side, and the
run ends with the line "N passed, M failed". A clean clone of commit
74615d5 passed all 13 steps in 2,071 s while a clean clone's `make signoff`
shared the machine, and rebuilt both levels' final DEF and GDS byte for byte
as signed off. `make signoff` ends with status 2 while the tile's
utilization report fails (a listed miss).

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command whole on the tile and then on the top, and then the
project's own checks: the final netlists' equivalence, the scan shift and
reset simulations, the layout reports (SLVT share, tile utilization,
port-register skew, insertion delay, clock-tree slew and flat timing), and
the top's static drop (`make ir-drop`), which reads the power of both
levels' sign-off runs. The
tile's whole run takes about 60 to 70 minutes on 7 threads and the top's
about 70 minutes on 14 threads, most of it in drc. Other
targets: `make model` (vectors), `make synth`, `make place`, `make layout`,
`make views` (hand-off views, read back), `make images`,
`make images-routed`, `make images-ir` (drop map), `make check`,
`make signoff-reports`, `make ir-drop`.

## Layout

The table gives the routed tile of run `closure_2` and the routed top of run
`closure_4`.

| Level | Die | Cells | Picture |
|---|---|---|---|
| `bdp_tile` | 155.52 x 104.22 um | 75,870 | `doc/images/bdp_tile_routed.png` |
| `shiraz_bdp` | 651.02 x 409.59 um | 47,366 own cells, 8 tiles, 16 SRAMs | `doc/images/shiraz_bdp_routed.png` (supply straps left out), `doc/images/shiraz_bdp_ir.png` (drop) |
