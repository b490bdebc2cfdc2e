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
`signoff_tile5`, and again with the release bars in `signoff_tile5_release`). The top level `shiraz_bdp` is **not signed off**: its
whole run `signoff_top5` ends in SIGNOFF OPEN, with every group passed but
ir, which stands open in `signoff/pending` as a fault of the sign-off
command. Its solver draws each tile's current at the centre of the tile's
pin rectangles and reads 2.85% on `VDD` and 2.69% on `VSS` against 2.0%;
the own check `make ir-drop`, whose solver spreads that current along the
pins, reads 1.69% and 1.59% and stands in. The layouts are those of run `closure_5`
(`runs/closure_5.rst`): the tile's scan chains now follow its clock leaves,
which took 2,529 hold buffers out of each tile and brought its routed
utilization to 75.9%, and the top's clock taps are trimmed to one another.
The top's release run on this layout, `top_release5`, fails on
that open ir item alone, which the release bars do not let stand, with
29 groups passed and its record 16 of 16. The top's clock is the planned trunk from the south pin
to the spine centre with one tap per tile column (run `closure_4`,
`runs/closure_4.rst`).

Since the RTL freeze at commit ab290e1 (`runs/first_pass.rst`, section 7)
four RTL changes went in, each with a reason from a review or a report: the
reset bypass kept as its own cells (R14, commit 99c805b), one exponent per
column of B through Jacobi (R13, commit dd0ca04), and no input port on a
clock-gate enable in the weight skid buffer and the channel input register
(commits 1cf7410 and 8069bed, `runs/closure_2.rst`, section 3).

## Targets and results

The table gives the specification's targets against the measured results.
The figures come from the layouts of run `closure_5` (`runs/closure_5.rst`),
the tile's of commit 6575f4f and the top's of commit 98646a2, which later
commits leave unchanged. The sign-off figures come from the whole runs
`signoff_tile5` and `signoff_top5` on those layouts (signoff 1.6d, on
commits 26e5238 and ea4f882), the release runs `signoff_tile5_release`
and `top_release5` on commits 008d3ec and fe3b21e, and the own checks
from `make signoff-reports` and `make ir-drop` on the same layouts.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Job time, worst case (bench figure `job_cycles`) | at most 6,000 cycles | 5,586 (six sweeps) | `signoff_tile5`, `signoff_top5`, bench | met |
| Output rate, sustained | two subbands per 6,000 cycles | two subbands per 4,487 cycles | `signoff_tile5`, bench run workload | met |
| Weights bit-exact against the model | every beat | all 11 bench runs pass | `signoff_tile5`, `signoff_top5` | met |
| Bench time, all 11 runs | at most 40 s | tile 33.6 s beside CI and 30.0 s in its release run; top 41.7 s within its own run on 14 threads and 34.8 s in its release run; tile 38.3 s and top 29.0 s in `make signoff` from a clean clone; 38.3 s when run by hand on an idle machine | `signoff_tile5`, `signoff_tile5_release`, `signoff_top5`, `top_release5`, `clean_signoff_dec769a`, `make bench-profile`, `bench_refbuf_ungated`, `bench_refbuf_word` (`runs/bench_time.rst`) | missed in `signoff_top5` on a loaded machine |
| Nulling of the other users (model) | | -65.9 dB worst, -81.6 dB median | `model/bdp_stats.py --seed 1` | measured |
| Unit norm (model) | | 1.4e-4 worst | same | measured |
| Orthogonality of weight columns, nearly parallel layers | at most 3e-3 (bench bound) | 1.0e-3 model, 9.1e-4 bench | `model/bdp_stats.py --seed 1`; bench `parallel_layers` | met |
| Setup and hold at every corner and mode, tile | no negative slack | setup +20.8 ps (func SS), hold +8.2 ps (FF) | `signoff_tile5` | met |
| Setup and hold at every corner and mode, top | no negative slack | setup +6.5 ps (func SS), hold +9.2 ps (FF) | `signoff_top5` | met |
| Flat timing, every mode at SS and FF, with the accumulator loops | no negative slack | setup +3.3 ps (func SS), hold +8.6 ps (FF); loops +48.8 ps setup, +65.2 ps hold; scan outputs +29.0 ps at worst | `make signoff-reports`, `closure_5` | met |
| Tile starting utilization | 66% | 71.8% at the floorplan on the frozen outline; 75.9% routed, inside the own check's 65 to 76%; three synthesis tries reached 69.7% at best | `closure_2` (floorplan), `closure_5` (routed), `runs/tile_utilization.rst` | missed at the floorplan after three tries |
| Die area, fixed at RTL freeze | tile at most 16,210 um2, top at most 266,660 um2 | tile 16,208 um2, top 266,653 um2 | `signoff_tile5`, `signoff_top5` | met |
| SLVT share per level | at most 35% of cells | tile 16.7%, top 8.3% | `make signoff-reports` | met |
| Clock insertion, latest register (specification section 6.2) | tile 300/235/200 ps, top 620/470/390 ps at SS/TT/FF | tile 267.8/194.1/154.3 ps, top 619.8/466.6/383.5 ps | `make signoff-reports`, `closure_5` | met, 0.2 ps to spare at the top at SS |
| Clock insertion spread over the registers | 45/35/30 ps at SS/TT/FF | tile 38.2/23.3/17.3 ps, top 34.6/26.0/26.0 ps | `make signoff-reports`, `closure_5` | met |
| SRAM clock lead over its input registers | about 60 ps (plan) | 31.2 to 64.6 ps at SS | `make signoff-reports`, `closure_5` | met |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.36%; top 1.69% (`VDD`) and 1.59% (`VSS`) in the own check; 2.85% on `VDD` and 2.69% on `VSS` in sign-off, whose solver puts each tile's current on its centre line | `signoff_tile5`; `make ir-drop`; `signoff_top5` | met by the own check; sign-off item open as a fault of the command |
| Port-register skew | within 5% of the period (37 ps) | tile 13.9 ps, top 14.7 ps | `signoff_tile5`, `signoff_top5` | met |
| Power at the sustained workload | | tile 44.8 mW; top 466.0 mW, of it 450.9 mW in the eight tiles (each at its own run's power) and the sixteen SRAMs (2 mW each) | `signoff_tile5`, `signoff_top5` | measured |
| Size, routed cells without fill, taps and end caps | about 345,000 (requirements' estimate) | 632,384 (8 x 73,253 + 46,360), 83% over | `closure_5` | missed |
| Equivalence, final netlists against RTL | proved | proved at both levels | `make equiv-final` in CI | met |
| Coverage, all bench runs | 90% of lines and branches | 99.50% lines, 98.70% branches (tile run); 99.51% and 98.80% (top run) | `signoff_tile5`, `signoff_top5` | met |
| Mutants | 85% of 30, 70% of 20 in control | tile run 96.7% and 95%, top run 93.3% and 90% | `signoff_tile5`, `signoff_top5` | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | tile PASS; top OPEN (ir, a fault of the command); the same from `make signoff` in a clean clone | `signoff_tile5`, `signoff_top5`, `clean_signoff_dec769a` | tile closed, top open |
| Release (`signoff run --release`) | both levels | tile PASS, 28 groups, record 15 of 15; top FAIL on ir alone (an open item), 29 groups pass, record 16 of 16 | `signoff_tile5_release`, `top_release5` (`runs/closure_5.rst`, section 5) | tile closed; top open on ir |
| CI (`make ci` from a clean clone) | toward 30 minutes, through detailed routing | 13 of 13 steps in 1,126 s on an idle machine (1,153 s for fe3b21e, 1,185 s for 64e710b, 1,564 s for ea4f882 beside the tile's whole run); final DEF and GDS of both levels byte for byte as signed off | clean clones of f967f23, fe3b21e, 64e710b and ea4f882 | met, 19 minutes |

## What is closed and what is open

Closed, with the runs that show it:

- Specification, interface, review table and integration datasheet: `doc/`.
- Bit-accurate reference model, vector generator and 17 cases, 94 model tests.
- The RTL at full size, four lanes, eight tiles, with the changes above.
- The tile on its frozen outline of 155.52 x 104.22 um: routed to GDS with no
  router marker and signed off by the whole run `signoff_tile5` (SIGNOFF
  PASS, 27 groups) and by the release run `signoff_tile5_release` (SIGNOFF
  PASS, 28 groups, record 15 of 15). Its scan chains follow the clock leaves after the tree
  (run `closure_5`), so that hold repair puts 1,254 buffers in the tile
  where it put 3,783, and the routed tile fills 75.9% of its core, inside
  the own check's 65 to 76% (77.1% before).
- The top: routed to GDS with no router marker on a grid of M7 pairs every
  1.8 um and M6 pairs in the tiles' free bands, clocked by the planned
  trunk from the south pin to the spine centre and an H to one tap per tile
  column, each tap trimmed by a measured buffer so that the taps' registers
  lie within 4.5 ps of one another. In its whole run `signoff_top5` every
  group but ir passes, among them slack, electrical, crossings, clocks,
  gatesim (22 of 22), lvs, drc, levels against the tile's passing run, and
  both die-area goals.
- Static IR drop of the top by the own check `make ir-drop`: 1.69% and
  1.59% against 2.0% (`doc/images/shiraz_bdp_ir.png`, `make images-ir`);
  it failed on the closure_2 top at 4.86% and 5.87%.
- The top's clock trunk (R15, run `closure_4`) and its trimmed taps (run
  `closure_5`): register insertion at SS 619.8 ps at the latest against the
  target of 620 ps (692.2 ps with the tree from the pin), spread 34.6 ps
  against 45 ps, SRAM clock leads 31.2 to 64.6 ps.
- Review findings R1, R2, R4 to R12, R13 (per-column exponents), R14
  (reset bypass), R16 (flat timing with one port reference, `scan_out[7]`
  mended by the scan pins under their columns) and R17 (decap fill first).
- Mutant survivors: the top's survivor of the reset bypass in test mode and
  the tile's survivor of the Jacobi sine's exponent floor are caught by new
  checks in runs `cfg_reset` and `registers` (`runs/verification.rst`,
  section 3); the other survivors are argued there.
- Own checks on the final layouts, in `make signoff`: equivalence of the
  final netlists, the scan shift through all 18 chains, the four-state reset
  check, SLVT share, tile utilization, port-register skew, insertion delay,
  clock-tree slew, flat timing and the top's drop pass. Each check was seen
  to fail on a damaged input.
- Hand-off views: `make views` builds both levels' views from the final
  layouts into `build/handoff` and reads every one back (20 checks), and
  `make compare-views` puts the top's Liberty within 1.29 ps of flat timing.

Open, listed in `signoff/pending` where they belong to a check:

- Sign-off's static IR drop of the top (`shiraz_bdp:ir`, reason 'tool:'):
  its solver attaches each tile's 44.8 mW to the centre of each of the
  tile's 19 M6 pin rectangles, so the tile's whole current enters on its
  centre line (the run's current list shows each strap carrying its share
  there), and it reads 2.85% on `VDD` and 2.69% on `VSS` at the outer tiles. The own check stands in,
  and `tools/README.rst` (section 6) says what each solver was seen to do.
  It was tried again on the `closure_4` and `closure_5` tops with signoff
  1.6d, last in run `top_ir_retry6` on commit 2a882f2, with the same
  reading.
- Tile starting utilization (`tile_starting_utilization`): the frozen
  outline holds the R13 netlist at 71.8% at the floorplan, above the
  requirements' 66%. Three synthesis tries (cells sized for area, a free
  period, constant and equal registers removed) came to 71.6%, 71.5% and
  69.7% (`runs/tile_utilization.rst`), since the 14,311 registers are 46%
  of the starting area. The routed tile passes the own check at 75.9%, with
  0.1 points to spare.
- The tile holds 236 register bits that are constant or unread, most of
  them always-zero bits of carry-save pipeline stages (found by the third
  try above); they were left in the RTL.
- Size: 632,384 routed cells against the requirements' estimate of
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
- Thin margins at the top: the flow's routed setup slack is +2.3 ps and
  flat setup +3.3 ps, both on `m_axis_wgt_tready` into the weight skid
  buffer, whose input path carries hold buffers; sign-off reads +6.5 ps
  there (+16.7 ps on the `closure_4` top). The top's
  insertion at SS is 0.2 ps inside its target.
- Bench time (`bench_time`): 41.7 s of simulation in `signoff_top5`
  against the 40 s that sign-off asks, with the run's own checks beside it
  (33.6 s in `signoff_tile5`). `make bench-profile` (`runs/bench_time.rst`)
  shows the design's own evaluation as 78% of the time. The reflector
  buffers' 512 clock gates take about a sixth of it (30.6 s against 24.9 s
  without them and 25.9 s with one gate a word, runs `bench_refbuf_ungated`
  and `bench_refbuf_word`), and were kept, since either coarser form needs
  a hold multiplexer on every bit, 3% more tile area, and more clock power.
- Mutant results depend on the machine's load: a mutant that one run proves
  equivalent can count as a survivor in a run on a loaded machine (tile
  mutant 100, `runs/verification.rst`, section 3).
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
f967f23 passed all 13 steps in 1,126 s on an idle machine, as ones of
fe3b21e and 64e710b did in 1,153 s and 1,185 s, and one of ea4f882 in 1,564 s while the tile's
whole sign-off run shared the machine; each rebuilt both levels' final DEF
and GDS byte for byte as signed off.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command whole on the tile and then on the top, and then the
project's own checks: the final netlists' equivalence, the scan shift and
reset simulations, the layout reports (SLVT share, tile utilization,
port-register skew, insertion delay, clock-tree slew and flat timing), and
the top's static drop (`make ir-drop`), which reads the power of both
levels' sign-off runs. A clean clone of commit dec769a ran it with
`SIGNOFF_THREADS=14 THREADS=8` in 1 h 50 min on an idle machine (run
`clean_signoff_dec769a`, `runs/clean_signoff_dec769a.rst`): the tile
SIGNOFF PASS in 38 minutes, the top SIGNOFF OPEN on ir alone in 47, every
own check passing, and both layouts byte for byte those signed off. Other
targets: `make model` (vectors), `make synth`, `make place`, `make layout`,
`make views` (hand-off views, read back), `make images`,
`make images-routed`, `make images-ir` (drop map), `make check`,
`make signoff-reports`, `make ir-drop`, `make bench-profile` (where the bench
time goes, after a sign-off run of the top).

## Layout

The table gives the routed tile and top of run `closure_5`.

| Level | Die | Cells | Picture |
|---|---|---|---|
| `bdp_tile` | 155.52 x 104.22 um | 73,253 | `doc/images/bdp_tile_routed.png` |
| `shiraz_bdp` | 651.02 x 409.59 um | 46,360 own cells, 8 tiles, 16 SRAMs | `doc/images/shiraz_bdp_routed.png` (supply straps left out), `doc/images/shiraz_bdp_ir.png` (drop) |
