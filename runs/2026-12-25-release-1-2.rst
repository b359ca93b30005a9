==============================================================================
Release 1.2
==============================================================================

.. sectnum::

Result
======

Release 1.2 is declared on the layouts and scripts of commit 95ce6ef.
All six configurations (base, 1,100 MHz and metal-only revisions at both
levels) gave SIGNOFF PASS with the release bars in a clean clone whose build
folder was empty at the start, and ``make signoff`` ended with exit 0 after
the project's own checks and the hand-off views of all three revisions.
The metal-only revision is built by its round 2 (run record "Metal-only
revision, round 2"). Release 1.1 stays declared at commit 8b73f39.

Runs
====

The layouts, views and own checks of all three revisions were built from
commit 95ce6ef in a clean clone with an empty build folder, by
``make signoff JOBS=12 -j3`` (started 21:57 UTC on 2026-12-24). That make
ran the whole sign-off of ``kbr_part`` (SIGNOFF PASS, 29 passed) and
``kbr_part_eco`` (SIGNOFF PASS, 30 passed), with the record check passing
on both, and was then stopped during the whole run of ``kbr_part_metal``,
together with a ``make release`` that waited on the lock, because the
twelve sequential runs of both targets would not have ended in the time
left. The stopped run gave no verdict, and the second make wrote its
reports over those of the first.

In the same clone and build folder, ``make signoff JOBS=14 -j3
SIGNOFF_FLAGS=--release`` then redid no build stage, since no input of one
had changed, and ran all six configurations once more, one at a time under
the lock, each as a whole run with the release bars (``--release``, under
which an open item fails), followed by the own checks and the hand-off
views. ``make release`` was not run separately: its six runs are the same
command with the same bars, written to ``build/release/`` instead of
``build/signoff/``. The verdicts are given in the following table.

===================  ================================  ================================
Configuration        Whole run, first make             Whole run with release bars
===================  ================================  ================================
``kbr_part``         SIGNOFF PASS, 29 passed           SIGNOFF PASS, 29 passed
``kbr_top``          --                                SIGNOFF PASS, 30 passed
``kbr_part_eco``     SIGNOFF PASS, 30 passed           SIGNOFF PASS, 30 passed
``kbr_top_eco``      --                                SIGNOFF PASS, 31 passed
``kbr_part_metal``   stopped                           SIGNOFF PASS, 30 passed
``kbr_top_metal``    --                                SIGNOFF PASS, 31 passed
===================  ================================  ================================

The main figures are given in the following table, from the reports of
the runs with release bars (``build/signoff/NAME/report.json``). Slack is
the worst over every mode and corner; hold is at FF.

==================  ============  ============  ==========  ===========
Configuration       Setup         Hold          Power       Static drop
==================  ============  ============  ==========  ===========
``kbr_part``        +29.9 ps      +13.6 ps      80.60 mW    0.61%
``kbr_top``         +39.7 ps      +14.4 ps      358.09 mW   1.71%
``kbr_part_eco``    +12.8 ps      +13.6 ps      81.46 mW    0.63%
``kbr_top_eco``     +18.7 ps      +14.4 ps      362.01 mW   1.72%
``kbr_part_metal``  +12.6 ps      +13.6 ps      81.48 mW    0.63%
``kbr_top_metal``   +18.7 ps      +14.4 ps      362.09 mW   1.72%
==================  ============  ============  ==========  ===========

The 1,100 MHz revision touched 0.31% of the partition's instances and
0.013% of the top's; the metal-only revision rerouted 86 nets in the
partition and 9 at the top, and its frozen checks passed against the
1,100 MHz revision's final layout. The mutant checks pass at both levels in
every revision. The final DEFs of all six layouts are byte for byte those
of the working build that the run records "Spare cells" and "Metal-only
revision, round 2" describe.

The own checks of ``make signoff`` in the clean clone read as those
records: utilization 61.5% and 59.4% with 943 and 621 spare cells apart;
SLVT 10.5% and 5.8% (10.7% and 5.8% in the 1,100 MHz and metal-only
revisions); flat setup at SS
+31.5 ps, +13.7 ps and +13.6 ps, flat hold at FF +15.3 ps in all three;
clock insertion 489.2 ps, skew 56.3 ps, and register-file offset at SS
77.9 to 89.2 ps (metal-only 77.9 to 89.1 ps); the metal check 40 and 4
spares used, 46 and 5 nets rerouted, no cell changed.

Record
======

``runs/signoff.csv`` was not written again. The record check of every run
above compares the figures with it and passed; the metal-only revision's
rows are still those of round 1 (run record "Metal-only revision,
round 1"), whose figures lie within the check's tolerance of round 2's.

Report excerpts
===============

Excerpt of the console output of the run with release bars (the checks named
above and each verdict, in the order the runs ended)::

    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  frozen       7 of 7 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kbr_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  mutants      2 of 2 items passed, 1199 s
    PASS  ir           2 of 2 items passed, 1678 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kbr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  slack        36 of 36 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 440 s
    PASS  frozen       6 of 6 items passed, 470 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1661 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kbr_part_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  frozen       7 of 7 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kbr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        36 of 36 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  frozen       6 of 6 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  ir           2 of 2 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2010 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kbr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
