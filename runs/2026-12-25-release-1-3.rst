==============================================================================
Release 1.3
==============================================================================

Release 1.3 adds the 1,200 MHz speed grade to the three revisions of
release 1.2. Its layouts and scripts are those of commit 8af88a8. The
whole runs of all eight configurations were made with the release bars in
a clean clone with an empty build folder, on a 15-core machine with 47 GB.

Runs
====

The clone was made at commit 5e00567 and brought to 8af88a8 by ``git pull``
between runs. The commits between them add the grade's RTL patch, its
records, checks and documents, and the metal-only revision's round 2 rows
of ``runs/signoff.csv``; no input of the released revisions' layouts
changed, and their final DEFs are byte-equal to the working build's. The
grade was built in the clone from the grade's commit, and its final DEFs,
netlists, GDS and timing views are byte-equal to the working build's too.

A first ``make -k -j3`` of the six released configurations with two lock
slots ran both partitions' runs side by side and then, beside two more
whole runs, four flat timing sessions. The machine ran out of memory at
48.3 GB and the kernel stopped the base top's run and a run of the working
build. That make was stopped, and the other runs were started as separate
make calls, one or two whole runs at a time. Each whole run's largest
process took 6.9 to 8.9 GB. After the stop, the machine's use peaked at
41.1 GB with two whole runs, a layout and four flat timing sessions side
by side. The runs are given in the following table.

==================  ===========================  ========  ===========================
Configuration       Make call                    Time      Verdict
==================  ===========================  ========  ===========================
``kbr_part``        first make                   --        SIGNOFF PASS, 29 checks
``kbr_part_eco``    first make                   --        SIGNOFF PASS, 30 checks
``kbr_part_metal``  first make (run finished     --        SIGNOFF PASS, 30 checks
                    after the make was stopped)
``kbr_top``         ``make signoff-top``         3,918 s   SIGNOFF PASS, 30 checks
``kbr_top_eco``     ``make signoff-top-eco``     3,711 s   SIGNOFF PASS, 31 checks
``kbr_top_metal``   ``make signoff-top-metal``   4,467 s   SIGNOFF PASS, 31 checks
``kbr_part_fast``   ``make signoff-part-fast     5,979 s   SIGNOFF PASS, 30 checks
                    signoff-top-fast``
``kbr_top_fast``    (same make)                  --        SIGNOFF PASS, 31 checks
==================  ===========================  ========  ===========================

The first make took 4,370 s until it was stopped. Beside the whole runs,
``make signoff-scripts views eco-checks eco-views metal-checks
metal-views`` (3,056 s) and ``make fast-checks fast-views fast-scan-route``
(2,116 s) ran the project's own checks and wrote the hand-off views of all
four revisions, and every check passed. From the clone to the last verdict the
release took about four hours of wall time beside other work, so a single
uninterrupted ``make release`` was not timed.

Figures
=======

The grade's figures equal those of the working build's runs with
``--record`` (run record "Speed grade closure"): partition setup
+29.4 ps, hold +15.6 ps, 92.26 mW, drop 0.64%; top setup +34.3 ps, hold
+13.8 ps, 409.56 mW, drop 1.95%. The released revisions' figures are those
of release 1.2, and the metal-only revision's rows of ``runs/signoff.csv``
now hold round 2's figures. The record check passed in every run.

Excerpt of the grade's top run::

    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       4 of 4 items passed, 153 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  sdc          20 of 20 items passed, 592 s
    PASS  ir           2 of 2 items passed, 1247 s
    PASS  mutants      2 of 2 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 3268 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kbr_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
