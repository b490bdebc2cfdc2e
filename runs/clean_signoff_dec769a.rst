==============================================
make signoff from a clean clone of dec769a
==============================================

A clean clone of commit dec769a (the layouts of run ``closure_5``), in a
folder with no copy of the locked limits beside it, ran with an empty
``HOME`` and only the tools' paths in its environment::

    make signoff SIGNOFF_THREADS=14 THREADS=8

on a machine with nothing else to do. The run is ``clean_signoff_dec769a``.

1. Results
==========

The run started at 17:51 and ended at 19:41 (1 h 50 min): both layouts
about 10 minutes, the tile's whole run 38 minutes, the top's 47 minutes
and the own checks 14 minutes. ``make signoff`` ended with status 0.

The table lists each step of ``make signoff`` and its result.

======================  ==========================================================
Step                    Result
======================  ==========================================================
Layouts                 Final DEF, GDS and netlist of both levels byte for byte
                        those of the working tree, whose sign-off runs are
                        ``signoff_tile5`` and ``signoff_top5``
``bdp_tile`` whole run  SIGNOFF PASS, 27 groups pass (lock not applicable, as
                        the clone has no locked limits beside it)
``shiraz_bdp`` whole    SIGNOFF OPEN, 28 groups pass, open: ir (2.85% ``VDD``,
run                     2.69% ``VSS``, the 'tool:' row of ``signoff/pending``)
``equiv-final``         Both final netlists proved equivalent to the RTL
``scan-sim``            Pass at both levels
``xsim``                Pass at both levels
``signoff-reports``     SLVT share, tile utilization, port skew, insertion,
                        clock slew and flat timing pass; each report equals the
                        working tree's but for file paths and dates
``ir-drop``             Pass, 1.69% ``VDD`` and 1.59% ``VSS``
======================  ==========================================================

The lines of the two whole runs::

    SIGNOFF PASS bdp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN shiraz_bdp (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The table lists the figures of the two whole runs.

==========================  ===================  =================
Figure                      ``bdp_tile``         ``shiraz_bdp``
==========================  ===================  =================
Setup, hold                 +20.8, +8.2 ps       +6.5, +9.2 ps
Bench time                  38.3 s               29.0 s
Coverage, lines, branches   99.50%, 98.70%       99.51%, 98.80%
Mutants, all and control    96.7%, 95%           93.3%, 90%
Power                       44.8 mW              466.0 mW
==========================  ===================  =================

Flat timing reads +3.25 ps setup at func SS (``m_axis_wgt_tready`` into
``u_wgt_gather.u_skid.main_data[71]``) and +8.59 ps hold at FF, as in run
``closure_5``.

2. Not run
==========

``make views`` and the release runs were not part of this run; they were
last run on the same layouts in the working tree (``closure_5``,
``signoff_tile5_release`` and ``top_release5``). The lock group cannot run
in a clone without the locked limits beside it; ``signoff lock`` passes in
the working tree.
