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

Both levels are routed to GDS. The tile `bdp_tile` is **signed off**
(SIGNOFF PASS, run `signoff_tile`). The top level `shiraz_bdp` is **not
signed off**: its first whole run (`signoff_top`) ends in SIGNOFF FAIL with
24 checks passed and 5 failed (gatesim, crossings, electrical, ir, levels),
and every miss is listed in `signoff/pending` and below.

The RTL was frozen at commit ab290e1 (`runs/first_pass.rst`, section 7).
Two changes with a reason from the review of the first pass came after it:
the reset bypass kept as its own cells (R14, commit 99c805b) and one
exponent per column of B through Jacobi (R13, commit dd0ca04). The layouts
and sign-off figures below are of the frozen RTL; the first closure round
(`runs/closure_1.rst`) laid out the R14 change, and the R13 change has not
been laid out yet.

## Targets and results

The table gives the specification's targets against the measured results.
The layouts were built by the flow of commit 21ea429 from the RTL of commit
ab290e1 (run `first_pass`, `runs/first_pass.rst`). The sign-off figures
come from the whole runs `signoff_tile` (commit f8e4717's configuration on
that layout) and `signoff_top` (same), and the bench, coverage and mutant
figures from those runs.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Job time, worst case (bench figure `job_cycles`) | at most 6,000 cycles | 5,550 (six sweeps); 5,586 with the R13 change | `signoff_top`, bench; bench at dd0ca04 | met |
| Output rate, sustained | two subbands per 6,000 cycles | two subbands per 4,490 cycles | bench run workload | met |
| Weights bit-exact against the model | every beat | all 11 bench runs pass | `signoff_tile`, `signoff_top` | met |
| Nulling of the other users (model) | | -65.9 dB worst, -81.6 dB median | `model/bdp_stats.py --seed 1` | measured |
| Unit norm (model) | | 1.4e-4 worst | same | measured |
| Orthogonality of weight columns, nearly parallel layers (model) | | 1.0e-3 worst (9.3e-2 before R13) | `model/bdp_stats.py --seed 1` at dd0ca04 | measured |
| Setup and hold at every corner and mode, tile | no negative slack | setup +16.8 ps, hold +4.8 ps | `signoff_tile` | met |
| Setup and hold at every corner and mode, top | no negative slack | setup +179.7 ps (func, SS), hold +4.6 ps (shift, FF) | `signoff_top` | met |
| Flat timing across the hierarchy, every mode at SS and FF, with the accumulator loops | no negative slack | setup +1.9 ps (func, SS; -24.2 ps with the old reference), hold +5.7 ps (FF); loops +33.0 ps | `make signoff-reports` at 78f8c88 on the `first_pass` layouts | met, thin |
| Tile starting utilization | 66% | 70.9% routed | `first_pass` | met (65 to 76% accepted) |
| SLVT share per level | at most 35% of cells | tile 15.5%, top 7.8% | `first_pass` | met |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.39%, top 1.37% (3.31% on the first pass) | `signoff_tile`; top `closure_1_top4`, `signoff run --only ir` | met |
| Port-register skew (ASAP7 limit 37 ps) | within 5% of the period | tile 9.2 ps, top 22.8 ps | `make signoff-reports` | met |
| SRAM clock lead on bank registers (R8) | about 60 ps | 25 to 69 ps | `first_pass` | met |
| Size, routed cells without fill, taps and end caps | about 345,000 (requirements' estimate) | 604,670 (8 x 69,608 + 47,806), 75% over | `first_pass` | missed |
| Die area, fixed at RTL freeze | tile at most 16,210 um2, top at most 266,660 um2 | tile 16,208 um2, top 266,653 um2 (`first_pass`); tile 17,624 um2, top 283,123 um2 with the R13 RTL | `first_pass`; clean-clone layout of a952791 | met on `first_pass`, missed with R13 |
| Equivalence, final netlists against RTL | proved | proved at both levels | `make equiv-final` | met |
| Coverage, all bench runs | 90% of lines and branches | 99.55% lines, 98.75% branches (both levels) | `signoff_tile`, `signoff_top` | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% (top), 96.7% and 90% (tile) | same | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | tile PASS, top FAIL | `signoff_tile`, `signoff_top` | open |

## What is closed and what is open

Closed, with the runs that show it:

- Specification, interface, review table, integration notes: `doc/`.
- Bit-accurate reference model, vector generator and 16 cases, 85 model tests.
- The whole RTL at full size, four lanes, eight tiles, frozen at ab290e1.
- The tile: routed to GDS with its LEF and its Liberty at SS, TT and FF, and
  signed off by the whole sign-off run in modes `func` and `shift` at every
  corner (`signoff_tile`, 26 checks pass).
- The top: routed to GDS with no router marker (run `first_pass`), scan
  chains 0 to 15 through the tiles and 16 and 17 of its own, the clock tree
  with the SRAM clocks ahead of their bank registers, and the test-mode hold
  ECO on the routed design.
- Own checks on the final layouts, in `make signoff`: the final netlists'
  equivalence proof (also in CI), the scan shift simulation through all 18
  chains and the four-state reset simulation (both also in CI, and each seen
  to fail on a broken input), SLVT share, tile utilization, port-register
  skew, insertion delay and clock-tree slew.
- Coverage in CI through `make check`.
- Review findings R1, R4 to R12 (`doc/design_review.rst`).

Open:

- Top sign-off (`signoff_top`), listed in `signoff/pending`:
  - `gatesim`: every test failed from a random start, on a tile assertion
    that fired before the first reset reached the tiles. The bench was
    changed after the run (commit a0f1b93), and `signoff run --only gatesim`
    on the same layout then passed 22 of 22; the whole run is not repeated
    yet.
  - `crossings`: `core_rst_n` reached 427 functional flops through an OA222
    that synthesis made of the reset synchronizer's test bypass. Fixed by
    keeping the bypass as kit cells (R14); the crossing check passes on the
    closure round's top (`runs/closure_1.rst`, section 1).
  - `electrical`: 40 `scan_en` pins in `u_bank_port_3` reached 354 ps of
    slew at SS against 320 ps. The `scan_en` tree is now repaired with its
    case analysis lifted and kept (commit 109a8ef); its slew passes on the
    closure round's top, and the committed flow's result is in
    `runs/closure_1.rst`, section 6.
  - `ir`: static drop 3.31% on VDD and 3.12% on VSS against the top's 2.0%,
    in the channel between the middle tiles below the spine, whose M7 strap
    had no feed point. The feed points now lie on a grid centred on the die
    and on every channel (commit 5d40fd5), and the IR check passes at 1.37%
    on the closure round's top (`closure_1_top4`, `runs/closure_1.rst`).
  - `levels`: see the tile's GDS below.
- Flat timing (own check, `flat_timing` in `signoff/pending`): the flat
  session now takes the port reference that the top takes when timed alone
  (*Shiraz-BDP specification*, section 11.1), and every mode and corner meets on the
  `first_pass` layouts. `scan_out[7]`, from the end of tile 3's chain 1
  about 620 um of route from its pin, keeps only +3.1 ps, and -14.8 ps
  against the register that the sign-off command picks on its own
  extraction. A chain-end flop near the scan pins or planned buffering
  along the spine is the fix, not yet made.
- The top's worst own path, `m_axis_wgt_tready` to the skid buffer's clock
  gate enable, misses by 2.5 ps in the flow's extracted timing at SS. A
  clock gate sits early in the tree, so the port budget of 370 ps leaves it
  too little; loading the registers through plain enables instead was
  measured worse (`runs/first_pass.rst`, section 7).
- The tile's GDS was merged again after its sign-off run, with a new time
  stamp in its header, so the top's `levels` check sees another checksum.
  The merge now writes no time stamp (commit ab6faed); the tile's run has to
  be repeated on the new file.
- Size: 604,670 routed cells against the requirements' estimate of
  345,000. The tile holds 13,432 registers against a planned 6,100 (run
  `first_pass`), and the top's own cells grew from 31,170 placed to 47,806,
  mostly repair and hold buffers (`doc/unit_cells.rst`, generated by
  `scripts/unit_cells.py`).
- Fill now takes decap cells first (R17): 352,677 fill cells at the top
  against 3.3 million; no whole sign-off run of the top has been timed since.
- The top's clock tree is the layout tool's tree from the south-edge pin,
  balanced against the tiles' insertion delay, and not the trunk along the
  spine that the specification describes. A first trunk at both levels was
  built and measured worse on hold (`runs/closure_1.rst`, section 5).
- Review findings R3 (two lanes specified but not built, reason in
  `doc/design_review.rst`), R13 (the top not laid out with it), R15, R16
  and R17. R2 is closed by the port idle test in the unit tests.
- Mutant survivors that no output can show are argued in
  `runs/verification.rst`; the tile's sweep count (`job_sweeps`) is not
  readable at the top's ports.
- The eleven bench runs take 45 to 47 s of simulation on a loaded machine
  (the sign-off command's bench group in run `closure_1`), over the 40 s it
  asks for all runs together; waits on the falling clock edge cut the
  simulated work by 7.3%, and nearly all the rest is the design's own
  evaluation.
- Orthogonality of the weight columns was about 0.1 when a user's layers
  are nearly parallel. With one exponent per column of B (R13, commit
  dd0ca04) the model reaches 1.0e-3 there (`doc/model_results.rst`); the
  layouts and sign-off figures above are of the RTL before that change.
- The top's scan outputs 16 and 17 are unknown after reset until the first
  register write, because those chains end on register-port flops without
  reset. The reset check reports them with the data outputs.
- Outline: with the R13 RTL the tile's floorplan, which sizes the core from
  the cell area at 66%, makes the tile 161.568 x 109.08 um (17,624 um2) and
  the top 675.216 x 419.31 um (283,123 um2), over the locked die-area goals
  of 16,210 and 266,660 um2 (clean-clone layout of commit a952791). Holding
  the frozen outline means about 78% starting utilization in the tile, not
  yet tried. Listed in `signoff/pending`.
- Hand-off views: `make views` builds and reads back both levels' views
  into `build/handoff` (`doc/integration.rst`, section 10); they have been
  built from the first pass's databases only.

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
reset checks. It ends with a line "N passed, M failed". A clean clone of
commit a0f1b93 passed all 13 steps in about 46 minutes. For the present
commits the steps were run on clean clones in parts, on a loaded machine:
the unit tests and `make check` at commit dd0ca04 (the tile's four groups
and the top's bench and coverage pass; the top's mutants pass at a952791),
synthesis, equivalence, placement, the early runs, the floorplan check and
the layout at a952791, and the feed-point check, final equivalence, scan
shift and reset checks with the feed points of 3db505b, all passing. The
bench and the port idle test of a1382e1 pass on their own.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command whole on the tile and then on the top, and then the
project's own checks: the final netlists' equivalence, the scan shift and
reset simulations, and the layout reports (SLVT share, tile utilization,
port-register skew, insertion delay, clock-tree slew and flat timing). The
tile's whole run takes about an hour and the top's about two and a half hours, most of it in the layout checks. Other
targets: `make model` (vectors), `make synth`, `make place`, `make layout`,
`make views` (hand-off views, read back), `make images`,
`make images-routed`, `make check`, `make signoff-reports`.

## Layout

The table gives the routed levels of run `first_pass`.

| Level | Die | Cells | Picture |
|---|---|---|---|
| `bdp_tile` | 155.52 x 104.22 um | 69,608 | `doc/images/bdp_tile_routed.png` |
| `shiraz_bdp` | 651.02 x 409.59 um | 47,806 own cells, 8 tiles, 16 SRAMs | `doc/images/shiraz_bdp_routed.png` |
