==============================
Shiraz-BDP release notes, 1.0
==============================

Shiraz-BDP 1.0 is the hard macro ``shiraz_bdp`` in ASAP7 for 1.35 GHz at
the slow corner, with its tile ``bdp_tile``, built from commit 760c092 of
the RTL and flow. It is a release of the tile and a routed, not signed-off,
top, and it was not run through ``signoff run --release``. The integration
datasheet (*Shiraz-BDP integration datasheet*) gives the pins, clocks,
budgets, power and views, and its section 11 the known misses.


1. State of the release
=======================

The state of each level is given below from its whole sign-off run on the
layouts of run ``closure_2``.

==============  ====================  ==========================================
Level           Sign-off              Run
==============  ====================  ==========================================
``bdp_tile``    SIGNOFF PASS          ``signoff_tile``, 28 groups pass
``shiraz_bdp``  SIGNOFF FAIL          ``signoff_top``, 28 pass, ir and record fail
==============  ====================  ==========================================

``signoff run --release`` was not run at either level. At the top it fails
by its own rule on the open ir item, and the tile's run, about an hour, was
left for the next round. A clean
clone of commit 50cc61f passed the 13 steps of ``make ci`` in 1,536 s, and
rebuilt both levels' layouts byte for byte.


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
* Flat timing across the hierarchy meets at SS and FF in both modes, with
  every tile's accumulator loop, from one port reference.
* Hand-off views of both levels build from ``make views`` and read back in
  20 checks.


3. Open
=======

* The top's static IR drop is 7.53% on ``VSS`` and 5.90% on ``VDD`` against
  2.0%, with each tile copy at its own run's power (0.466 W in all). The
  top's M7 grid is too weak for that current, and an M8 and M9 mesh is the
  planned fix.
* The tile's starting utilization is 71.8% against 66%, since the frozen
  outline now holds the per-column exponents' 879 added registers.
* The design holds about 652,000 routed cells against the estimate of
  345,000.
* The clock trees are the layout tool's balanced trees, not the designed
  trunk of the specification (review R15).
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
                           then the top, and the own checks
``make views``             The hand-off views, each read back
``make compare-views``     The top's Liberty against flat timing
``make images-routed``     The layout pictures in ``doc/images``
=========================  ===================================================
