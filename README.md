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

<img src="doc/images/shiraz_bdp_placed.png" width="480" alt="Placed top level: eight tiles in two rows around the SRAM spine">

The design is placed at both levels, not routed, and **not signed off**.

## Targets and results

The table gives the specification's targets against the measured results.
The RTL has not changed since commit dcb6234. The flow figures are from the
placement run `place_dcb6234` on that commit, and the bench, coverage and
mutant figures from `make check` on commit 8af8f02, which adds test cases
only (`runs/`).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Job time, worst case (bench figure `job_cycles`) | at most 6,000 cycles | 5,550 (six sweeps) | bench run six_sweeps | met |
| Output rate, sustained | two subbands per 6,000 cycles | two subbands per 4,490 cycles | bench run workload | met |
| Weights bit-exact against the model | every beat | all 11 bench runs pass | sign-off `bench` at both levels | met |
| Nulling of the other users (model) | | -65.9 dB worst, -81.6 dB median | `model/bdp_stats.py --seed 1` | measured |
| Unit norm (model) | | 1.4e-4 worst | same | measured |
| Placed setup slack at SS, scan, 5% OCV, uncertainty | WNS no worse than -37 ps | tile +4.8 ps, top -31.0 ps | place_dcb6234 | met |
| Setup and hold, every mode, flat, routed | no negative slack | not run (no clock tree or routing) | | open |
| Tile starting utilization | 66% | 66% at floorplan, 67.6% placed | place_dcb6234 | met |
| SLVT share per level | at most 35% of cells | tile 12.8%, top 5.5% (placed) | place_dcb6234 | met |
| Static IR drop | 1.0% tile, 2.0% top | not run | | open |
| Size | about 345,000 placed cells | about 546,000 (8 x 64,304 + 31,383) | place_dcb6234 | missed |
| Equivalence, synthesized netlist against RTL | proved | proved at both levels | `make equiv` | met |
| Coverage, all bench runs | 90% of lines and branches | 99.5% lines, 98.7% branches (both levels) | `runs/verification.rst`, commit 8af8f02 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% (both levels) | same | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | not run: the flow ends at placement | | open |

## What is closed and what is open

Closed, with the runs that show it:

- Specification, interface, review table, integration notes: `doc/`.
- Bit-accurate reference model, vector generator and 14 cases, 85 model tests.
- The whole RTL at full size, four lanes, eight tiles: lock, design, bench,
  coverage and mutants pass in the sign-off command at both levels (bench 14
  of 14 items at the tile, 15 of 15 at the top; coverage 99.5% of lines and
  98.7% of branches; mutants 28 of 30 and 18 of 20 caught at each level).
- Review findings R1, R4 to R7 and R9 to R12 (`doc/design_review.rst`).
- Constraints in modes `func` and `shift` for both levels, synthesis,
  equivalence of the synthesized netlists, floorplans, power grids, scan swap
  and chains by location, placement of both levels with timing within the
  placed target, and `signoff run --early` on both placed layouts.

Open:

- Clock trees, routing, GDS, LEF and Liberty hand-off views from a routed
  tile, and the whole sign-off run in every mode (listed in `signoff/pending`).
- Gate-level simulation, structure, crossings and the netlist-to-RTL checks
  wait for a routed netlist (`signoff/pending`).
- Mutant survivors that no output can show are argued in
  `runs/verification.rst`; the tile's sweep count (`job_sweeps`) is
  not readable at the top's ports.
- Size: the design is about 58% over the planned 345,000 cells. The tile
  holds 13,432 registers against a planned 6,100 (`runs/first_synthesis_lanes.rst`).
- Review findings R2 (no port-idle count yet), R3 (two lanes not built) and
  R8 (SRAM hold at the fast corner needs the clock tree).
- The eleven bench runs take 26 to 29 s of simulation on an idle machine and
  up to 44 s under load, against the 40 s that the sign-off command asks for
  all runs together. They need trimming before more stimulus is added.
- Orthogonality of the weight columns is only about 0.1 when a user's layers
  are nearly parallel (`doc/model_results.rst`, section 3). Unit norm and
  nulling hold there.

## Using the repository

The project needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, and the machine's sign-off command `signoff`,
which is the project's sign-off: only SIGNOFF PASS from it counts as signed
off. Build products go to `build/`, which may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design-file check, the unit tests (model, norm unit, tile),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis,
equivalence, the layout of both levels through placement, `signoff run
--early` on both placed layouts and the floorplan check, and ends with a line
"N passed, M failed". On a clean clone it takes about 32 minutes on this
machine's 15 cores.

Other targets: `make model` (vectors), `make synth`, `make place`,
`make images`, `make check`, `make signoff` (whole sign-off, needs a routed
flow that does not exist yet).

## Layout

| Level | Die | Cells placed | Picture |
|---|---|---|---|
| `bdp_tile` | 155.5 x 104.2 um | 64,304 | `doc/images/bdp_tile_placed.png` |
| `shiraz_bdp` | 651.0 x 409.6 um | 31,383 own cells, 8 tiles, 16 SRAMs | `doc/images/shiraz_bdp_placed.png` |
