===========================================================
Release 1.0: make signoff and make views from a clean clone
===========================================================

A clean clone of commit 74615d5 (the tile of run ``closure_2``, the top of
run ``closure_4``) in a folder with no copy of the locked limits beside it ran, with an
empty ``HOME`` and only the tools' paths in its environment::

    make signoff SIGNOFF_THREADS=14 THREADS=8
    make views THREADS=8
    make compare-views THREADS=8
    signoff run signoff/shiraz_bdp.toml --release -j 14 --out build/signoff/shiraz_bdp_release

A clean clone of the same commit ran ``.ci/run`` beside it during the tile's
sign-off run.

1. Results
==========

The run started at 06:37 and ``make signoff`` ended at 08:31 (1 h 54 min:
both layouts 8 minutes, the tile's whole run 58 minutes beside CI, the
top's 44 minutes, the own checks 4 minutes); ``make views`` took 3 minutes
and ``make compare-views`` 1 minute. The top's release run then took 70
minutes, from 08:35 to 09:45.

======================  ==========================================================
Step                    Result
======================  ==========================================================
Layouts                 Final DEF and GDS of both levels byte for byte those of
                        the working tree (and of the CI clone)
``bdp_tile`` whole run  SIGNOFF PASS, 27 groups pass (lock not applicable, below)
``shiraz_bdp`` whole    SIGNOFF OPEN, 28 groups pass, open: ir (2.85% ``VDD``,
run                     2.70% ``VSS``, the 'tool:' row of ``signoff/pending``);
                        record 16 of 16 within 2% of ``runs/signoff.csv``
``equiv-final``         Both final netlists proved equivalent to the RTL
``scan-sim``            Tile 2 of 2 chains, top 18 of 18
``xsim``                Tile 5 of 5, top 3 of 3 control outputs known
``signoff-reports``     Every report passes but the tile's utilization (77.1%
                        routed against 65 to 76%), a listed miss, so ``make
                        signoff`` ends with status 2; SLVT, port skew,
                        insertion with its targets, clock slew and flat timing
                        pass, each report equal to the working tree's
``ir-drop``             Pass, 1.70% ``VDD`` and 1.59% ``VSS``
``make views``          20 views built and read back
``compare-views``       Within 1.33 ps (clock to output, late, SS)
Top release run         SIGNOFF FAIL on ir alone, the open 'tool:' item, which
                        the release bars do not let stand; 28 groups pass, drc
                        and record (16 of 16) among them; 70 minutes
CI clone                13 of 13 steps in 2,071 s beside the tile's run
======================  ==========================================================

Figures of the two whole runs:

==========================  ===================  =================
Figure                      ``bdp_tile``         ``shiraz_bdp``
==========================  ===================  =================
Setup, hold                 +13.2, +6.9 ps       +16.7, +5.9 ps
Bench time                  38.0 s (CI beside)   29.1 s
Coverage, lines, branches   99.44%, 98.53%       99.45%, 98.65%
Mutants, all and control    96.7%, 85%           90%, 90%
Port-register skew          11.5 ps              17.3 ps
Power                       44.9 mW              467.4 mW
IR drop                     0.39%                2.85% (open)
Die area                    16,208 um2           266,653 um2
==========================  ===================  =================

The tile's control mutants read 85% here and 90% in ``signoff_tile``:
mutant 100 (``tile_seq.sv`` line 1006, ``scalar_item[11]`` stuck at 1) was
proved equivalent in ``signoff_tile`` and counted as a survivor here, where
its proof did not conclude beside CI. Both pass the bar of 70%. The result
depends on the machine's load, and is listed as a weakness.

2. The README against this run
==============================

Each row of the README's table of targets was compared with this run
(the README of commit 74615d5).

===========================================  =========================================
README row                                   This run
===========================================  =========================================
Job time 5,586 cycles                        ``bench_max_job_cycles`` 5,586: equal
Output rate 4,487 cycles per two subbands    Bench run workload passes: equal
Weights bit-exact, 11 runs                   15 of 15 and 14 of 14 bench items: equal
Bench time 33.8, 35.5 s tile; 41.4 s top     38.0 s tile (CI beside), 29.1 s top:
                                             differs with the load; 41.4 s stands
                                             as the top's miss on a loaded machine
Nulling, unit norm, orthogonality (model)    Not rerun (model statistics)
Setup and hold, tile +13.2, +6.9 ps          +13.2, +6.9 ps: equal
Setup and hold, top +16.7, +5.9 ps           +16.7, +5.9 ps: equal
Flat timing +8.4, +6.5 ps, loops, scan out   Report equal line for line
Tile utilization 71.8%, 77.1%                77.1% routed, fails: equal
Die area 16,208 and 266,653 um2              Equal
SLVT 16.8% and 8.1%                          Equal
Clock insertion and spread, SRAM lead        Insertion reports equal, pass
Static IR drop                               Tile 0.39%; top own 1.70%, 1.59%;
                                             sign-off 2.85%, 2.70%: equal
Port-register skew 11.5 and 17.3 ps          Equal
Power 44.9 and 467.4 mW                      Equal
Size 654,326 cells                           75,870 and 47,366 placed: equal
Equivalence proved                           Proved: equal
Coverage                                     Equal
Mutants 96.7%/90% tile, 90%/90% top          Tile 96.7%/85%: differs (above)
Sign-off whole: tile PASS, top OPEN (ir)     Equal
Release: tile PASS; top FAIL on ir alone     Top FAIL on ir alone, 28 groups pass:
                                             equal in kind (the README's row was the
                                             previous top's run, 29 groups with lock)
CI 13 of 13                                  13 of 13 in 2,071 s
===========================================  =========================================


3. Not run or left out
======================

* ``lock`` is not applicable in the clean clone, since the command compares
  the project with a folder beside it that the clone does not have; it
  passes in the working tree (``signoff_tile``, ``signoff_top4``).
