==============================
Shiraz-BDP release notes, 1.0
==============================

Shiraz-BDP 1.0 is the hard macro ``shiraz_bdp`` in ASAP7 for 1.35 GHz at
the slow corner, with its tile ``bdp_tile``. The tile's layout is that of
commit 760c092 and the top's that of commit 71ad30f, whose clock is the
planned trunk from the south pin to the spine centre with one tap per tile
column; later commits change neither. The tile is signed off, also under the release bars. The top is
routed and passes every sign-off group but its static IR drop, which stays
open as a fault of the sign-off command's drop model, with the project's
own drop check standing in. The integration datasheet (*Shiraz-BDP
integration datasheet*) gives the pins, clocks, budgets, power and views,
and its section 11 the known misses.


1. State of the release
=======================

The state of each level is given below from its whole sign-off runs.

==============  ======================================  ==========================================================
Level           Sign-off                                Runs
==============  ======================================  ==========================================================
``bdp_tile``    SIGNOFF PASS, and PASS with --release   ``signoff_tile``, ``signoff_tile_release``
``shiraz_bdp``  SIGNOFF OPEN (ir); release fails ir     ``signoff_top4``; release run of ``runs/release_1_0.rst``
==============  ======================================  ==========================================================

The top's ir item reads 2.85% on ``VDD`` and 2.70% on ``VSS`` against 2.0%.
The command's solver attaches each tile's 44.9 mW to the centre of each of
the tile's 19 M6 pin rectangles, so a tile's whole current enters on its
centre line. The own check ``make ir-drop``, whose solver spreads a block's
current over the nodes of its supply pins, reads 1.70% and 1.59%. The item
stands in ``signoff/pending`` with a reason that starts with 'tool:'. The
release bars let no item stay open. A clean clone of commit 74615d5 ran
``make signoff``, ``make views`` and the top's release run, rebuilt both
levels' final DEF and GDS byte for byte and gave the figures of the
README's table (``runs/release_1_0.rst``); another passed the 13 steps of
``make ci`` in 2,071 s.


2. Closed
=========

* Functional: the eleven bench runs are bit-exact against the reference
  model, the worst job takes 5,586 cycles against 6,000, and the sustained
  rate is two subbands per 4,487 cycles. Per-column exponents (review R13)
  keep the weight columns orthogonal to 1.0e-3 for nearly parallel layers.
* Verification: 99.44% of lines and 98.53% of branches covered, 96.7% of
  mutants and 90% of control mutants killed, gate-level simulation 22 of
  22, equivalence of the synthesized and final netlists proved at both
  levels, scan shift through all 18 chains and the four-state reset check.
* Tile: signed off on its frozen outline of 155.52 x 104.22 um.
* Top: every sign-off group but ir passes on the outline of
  651.024 x 409.590 um; the own drop check passes at 1.70% and 1.59%.
* Top clock: the planned trunk and an H to one tap per tile column, within
  the insertion and spread targets of the specification at SS, TT and FF,
  with the SRAM clocks 41.9 to 64.0 ps ahead of their registers at SS.
* Flat timing across the hierarchy meets at SS and FF in both modes, with
  every tile's accumulator loop, from one port reference.
* Hand-off views of both levels build from ``make views`` and read back in
  20 checks.


3. Open
=======

* Sign-off's static IR drop of the top, as above.
* The tile's starting utilization is 71.8% against 66%, since the frozen
  outline now holds the per-column exponents' 879 added registers.
* The design holds about 655,000 routed cells against the estimate of
  345,000.
* The tile's clock tree is the layout tool's balanced tree, not the trunk
  that the specification planned for it (review R15): three tile trunks
  were tried and each was worse.
* The top's bench took 41.4 s of simulation in ``signoff_top4`` against the
  40 s that sign-off asks, on a loaded machine.
* Review finding R3 and two low findings of the R13 reading stay open
  (*Shiraz-BDP design review*).
* Every figure through the SRAMs rests on their typical-only model and is
  an estimate, and the SRAMs have no layout.


4. Rebuilding every result
==========================

Every result is rebuilt from a clean checkout with the tools of
``tools/README.rst`` and the machine's ``signoff`` command:

=========================  ===================================================
Command                    Result
=========================  ===================================================
``make ci``                The 13 CI steps, through both layouts to GDS
``make layout``            Both levels routed to GDS in ``build/``
``make signoff``           The layouts, the whole sign-off run of the tile and
                           then the top, and the own checks, the top's drop
                           included
``make views``             The hand-off views, each read back
``make compare-views``     The top's Liberty against flat timing
``make images-routed``     The layout pictures in ``doc/images``
``make images-ir``         The top's drop map, after ``make ir-drop``
=========================  ===================================================


5. Changes since 1.0
====================

The layouts of both levels were rebuilt in run ``closure_5``, and the
figures of the README and the integration datasheet now come from them.
The release runs were repeated on the new layouts: the tile's
(``signoff_tile5_release``) gives SIGNOFF PASS, and the top's
(``top_release5``) fails on the open ir item alone, with 29 groups passed
and its record 16 of 16, as in section 1.

* The tile's scan chains follow its clock leaves after the tree, so that
  hold repair puts 1,254 buffers in a tile where it put 3,783. The routed
  tile fills 75.9% of its core (77.1% in 1.0) and has 73,253 cells
  (75,870). Its whole run ``signoff_tile5`` passes, setup +20.8 ps and hold
  +8.2 ps.
* The top's four clock taps each take a trim buffer whose delay is
  measured on the layout, so that their registers lie within 4.5 ps of one
  another. Its whole run ``signoff_top5`` passes every group but ir
  (2.85% and 2.69%, the open 'tool:' item), with setup +6.5 ps and hold
  +9.2 ps; the own drop check reads 1.69% and 1.59%.
* The testbench catches the two mutant survivors of the 1.0 runs, the
  reset bypass in test mode and the Jacobi sine's exponent floor (runs
  ``cfg_reset`` and ``registers``), and the interface states the resets'
  behaviour in test mode.
* The bench took 41.7 s in ``signoff_top5``, 34.8 s in ``top_release5``
  and 38.3 s run by hand on an idle machine, against 40 s;
  ``runs/bench_time.rst`` records where the time goes, and that the
  reflector buffers' clock gates take about a sixth of it.
* Three synthesis tries for the tile's starting utilization came to 69.7%
  at best against 66% (``runs/tile_utilization.rst``); the miss stands
  with the others in ``signoff/pending``.


6. Changes in run closure_6
===========================

The layouts of both levels were rebuilt in run ``closure_6``, and the
figures of the README and the integration datasheet now come from them.
The release runs were not repeated on these layouts; the top's would fail
on the open ir item, as in section 5.

* The lanes and the sequencer's lane fields run on a gated clock, enabled
  while an issue of the last eight cycles was busy, which takes 12% to 15%
  off the bench time: the whole runs read 28.7 s (tile) and 29.9 s (top)
  on a loaded machine, against 40 s. The lane registers hold the values
  that an ungated clock gives them, and an assertion checks that a lane
  stops only with zero products and sums.
* The tile's whole runs ``signoff_tile6`` and ``clean_signoff_16c3a71``
  pass, setup +17.7 ps and hold +9.7 ps; the tile has 72,710 cells and
  takes 44.0 mW.
* At the top the tile clock pins stay off the tree builder's trees and each
  tap takes up to three trim buffers: the latest register comes at
  596.2 ps at SS against 620 ps (619.8 ps before). Far SRAM clocks are
  buffered at their source, and the route stage takes a hold buffer off a
  path that still misses setup where its hold paths keep their margin.
* The top's whole run in the clean clone, ``clean_signoff_16c3a71``, ends
  in SIGNOFF FAIL on ir (2.80% and 2.65%, the open 'tool:' item; the own
  check reads 1.66% and 1.56%) and on its record, which still held the
  top's figures of run ``closure_5``; every other group passes. The
  whole run ``signoff_top7`` on the same layout recorded the new figures
  and ends in SIGNOFF OPEN on ir alone, with 28 groups passed.
* The tile's unit test checks that ``job_sweeps`` and ``job_sat`` hold the
  last job's values until the next ``job_done``, as the interface now
  states. The interface also gives the tile's reset its length of at least
  32 cycles.


7. Changes in run closure_7
===========================

The layouts of both levels were rebuilt in run ``closure_7``, and the
figures of the README and the integration datasheet now come from them.
The tile's layout is the same as in run ``closure_6``. The release runs
were not repeated on these layouts.

* The channel input ignores ``tuser``, ``tdata`` and ``tlast`` while
  ``tvalid`` is 0. Before, a subband with an idle cycle whose ``tuser``
  differed from its beats was dropped as malformed, and a subband opened
  while the idle cycles before it already showed its tag could be lost.
  Sources that hold the last beat's values in idle cycles were not
  affected. The bench run ``idle_values`` drives such idle cycles.
* The whole runs ``signoff_tile7`` (SIGNOFF PASS) and ``signoff_top8``
  (SIGNOFF OPEN on ir alone, 28 groups passed) give top setup +8.3 ps
  and hold +8.1 ps, and the top's latest register at 609.6 ps at SS
  against 620 ps. The drop reads 2.79% and 2.64% in sign-off and 1.66%
  and 1.56% in the own check.
* The layout flow fails on router markers, unrouted nets and negative
  slack that the pending list does not name, and the routed hold trade
  judges each corner on its own delays.
