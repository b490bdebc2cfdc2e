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
tile `bdp_tile` is **signed off** (SIGNOFF PASS, run `signoff_tile`). The
top level `shiraz_bdp` is **not signed off**: its whole run `signoff_top`
ends in SIGNOFF FAIL with 28 groups passed and two failed. ir reads a static
drop of 7.53% on `VSS` and 5.90% on `VDD` against 2.0% once each tile copy
draws the power of its own run; it is listed in `signoff/pending` and below.
record failed on the top's power figure, which `runs/signoff.csv` held from
a run without the tiles' power, and the file now holds the whole run's
figures; the run was not repeated.

Since the RTL freeze at commit ab290e1 (`runs/first_pass.rst`, section 7)
four RTL changes went in, each with a reason from a review or a report: the
reset bypass kept as its own cells (R14, commit 99c805b), one exponent per
column of B through Jacobi (R13, commit dd0ca04), and no input port on a
clock-gate enable in the weight skid buffer and the channel input register
(commits 1cf7410 and 8069bed, `runs/closure_2.rst`, section 3).

## Targets and results

The table gives the specification's targets against the measured results.
All figures come from commit 760c092's RTL and flow, whose layouts a clean
clone of commit d363f57 rebuilt byte for byte in CI (run `closure_2`,
`runs/closure_2.rst`). The sign-off figures come from the whole runs
`signoff_tile` and `signoff_top` of this round on those layouts, and the
own checks from `make signoff-reports` on the same layouts.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Job time, worst case (bench figure `job_cycles`) | at most 6,000 cycles | 5,586 (six sweeps) | `signoff_tile`, bench | met |
| Output rate, sustained | two subbands per 6,000 cycles | two subbands per 4,487 cycles | `signoff_tile`, bench run workload | met |
| Weights bit-exact against the model | every beat | all 11 bench runs pass | `signoff_tile`, `signoff_top` | met |
| Bench time, all 11 runs | at most 40 s | 33.8 s; 40.2 s on a machine loaded by the top's run | `signoff_tile`; `signoff_top` | met in one run, missed by 0.2 s in the other |
| Nulling of the other users (model) | | -65.9 dB worst, -81.6 dB median | `model/bdp_stats.py --seed 1` | measured |
| Unit norm (model) | | 1.4e-4 worst | same | measured |
| Orthogonality of weight columns, nearly parallel layers | at most 3e-3 (bench bound) | 1.0e-3 model, 9.1e-4 bench | `model/bdp_stats.py --seed 1`; bench `parallel_layers` | met |
| Setup and hold at every corner and mode, tile | no negative slack | setup +13.2 ps (func SS), hold +6.9 ps (FF) | `signoff_tile` | met |
| Setup and hold at every corner and mode, top | no negative slack | setup +10.1 ps (func, SS), hold +7.6 ps | `signoff_top` | met |
| Flat timing, every mode at SS and FF, with the accumulator loops | no negative slack | setup +8.4 ps (func SS), hold +6.0 ps (FF); loops +55.2 ps setup, +67.0 ps hold; `scan_out[7]` +98.1 ps | `make signoff-reports` | met |
| Tile starting utilization | 66% | 71.8% at the floorplan, 77.1% routed, on the frozen outline | `closure_2` | missed |
| Die area, fixed at RTL freeze | tile at most 16,210 um2, top at most 266,660 um2 | tile 16,208 um2, top 266,653 um2 | `signoff_tile`, `signoff_top` | met |
| SLVT share per level | at most 35% of cells | tile 16.8%, top 9.2% | `make signoff-reports` | met |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.39%, top 7.53% (`VSS`) and 5.90% (`VDD`) with the tiles' power | `signoff_tile`, `signoff_top` | missed at the top |
| Port-register skew | within 5% of the period (37 ps) | tile 11.5 ps, top 20.5 ps | `signoff_tile`, `signoff_top` | met |
| Power at the sustained workload | | tile 44.9 mW; top 465.7 mW, of it 451.6 mW in the eight tiles (each at its own run's power) and the sixteen SRAMs (2 mW each) | `signoff_tile`, `signoff_top` | measured |
| Size, routed cells without fill, taps and end caps | about 345,000 (requirements' estimate) | 651,830 (8 x 75,870 + 44,870), 89% over | `closure_2` | missed |
| Equivalence, final netlists against RTL | proved | proved at both levels | `make equiv-final` in CI | met |
| Coverage, all bench runs | 90% of lines and branches | 99.44% lines, 98.53% branches (tile run); 99.45% and 98.65% (top run) | `signoff_tile`, `signoff_top` | met |
| Mutants | 85% of 30, 70% of 20 in control | tile run 96.7% and 90%, top run 90% and 90% | `signoff_tile`, `signoff_top` | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | tile PASS, top FAIL (ir, and record on the top's power figure) | `signoff_tile`, `signoff_top` | open |
| CI (`make ci` from a clean clone) | toward 30 minutes, through detailed routing | 13 of 13 steps in 1,536 s (1,905 s beside a sign-off run) | clean clones of 50cc61f and d363f57 | met |

## What is closed and what is open

Closed, with the runs that show it:

- Specification, interface, review table and integration datasheet: `doc/`.
- Bit-accurate reference model, vector generator and 16 cases, 85 model tests.
- The RTL at full size, four lanes, eight tiles, with the changes above.
- The tile on its frozen outline of 155.52 x 104.22 um: routed to GDS with no
  router marker, signed off by the whole run `signoff_tile` (SIGNOFF PASS,
  28 groups).
- The top: routed to GDS with no router marker, and in its whole run
  `signoff_top` every group but ir and record passes, among them slack, electrical,
  crossings, clocks, gatesim (22 of 22), lvs, drc, levels against the
  tile's passing run, and both die-area goals.
- Review findings R1, R2, R4 to R12, R13 (per-column exponents), R14
  (reset bypass), R16 (flat timing with one port reference, `scan_out[7]`
  mended by the scan pins under their columns) and R17 (decap fill first).
- Own checks on the final layouts, in `make signoff`: equivalence of the
  final netlists, the scan shift through all 18 chains, the four-state reset
  check, SLVT share, port-register skew, insertion delay, clock-tree slew
  and flat timing pass. Each check was seen to fail on a damaged input.
- Hand-off views: `make views` builds both levels' views from the closure
  layouts into `build/handoff` and reads every one back (20 checks).

Open, listed in `signoff/pending` where they belong to a check:

- Static IR drop of the top (R15, `shiraz_bdp:ir` in `signoff/pending`):
  7.53% on `VSS` and 5.90% on `VDD` against 2.0%, worst in the outer tile
  columns (up to 52.7 mV) and 16 to 30 mV along the spine. The whole run
  counts each tile copy with its own run's 44.9 mW, 0.466 W in all; the
  earlier --only runs, which passed at 1.37% and 1.46%, drew 0.107 W, since
  the tiles had no passing run beside them. The M7 straps at the top, fed
  at 40 um points, carry too little for the tiles' current; a mesh on M8 and
  M9 with points on M9 is the fix, not yet built.
- Tile utilization: the frozen outline now holds the R13 netlist at 71.8%
  at the floorplan, above the requirements' 66%, and 77.1% routed, above the
  own check's accepted 65 to 76%. The die-area goal and the utilization
  target cannot both hold with 14,311 registers per tile.
- Size: 651,830 routed cells against the requirements' estimate of
  345,000. The tile holds 14,311 registers against a planned 6,100
  (`doc/unit_cells.rst`, generated by `scripts/unit_cells.py`).
- Clock structure (R15): both levels use the layout tool's balanced tree
  from the clock pin, not the trunk along the spine that the specification
  describes. One trunk was built and measured worse on hold
  (`runs/closure_1.rst`, section 5); no second attempt was made.
- Review finding R3 (two lanes specified but not built) and two low findings
  of the R13 reading (the sigma of -32768 and the exponent clamp at 15).
- The kit's SRAM has a typical view only and no layout, so every figure
  through the SRAMs is an estimate and the top's GDS holds an empty SRAM
  cell.
- `signoff run --release` was not run at either level.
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
50cc61f passed all 13 steps in 1,536 s on an idle machine, and one of
d363f57 in 1,905 s while a sign-off run shared the machine; both rebuilt the
layouts byte for byte as signed off.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command whole on the tile and then on the top, and then the
project's own checks: the final netlists' equivalence, the scan shift and
reset simulations, and the layout reports (SLVT share, tile utilization,
port-register skew, insertion delay, clock-tree slew and flat timing). The
tile's whole run takes about 70 minutes on 7 threads and the top's about 70 minutes on 13 threads, most of it in drc. Other
targets: `make model` (vectors), `make synth`, `make place`, `make layout`,
`make views` (hand-off views, read back), `make images`,
`make images-routed`, `make check`, `make signoff-reports`.

## Layout

The table gives the routed levels of run `closure_2`.

| Level | Die | Cells | Picture |
|---|---|---|---|
| `bdp_tile` | 155.52 x 104.22 um | 75,870 | `doc/images/bdp_tile_routed.png` |
| `shiraz_bdp` | 651.02 x 409.59 um | 44,870 own cells, 8 tiles, 16 SRAMs | `doc/images/shiraz_bdp_routed.png` |
