==============================================================================
Release 1.1
==============================================================================

.. sectnum::

Result
======

Release 1.1 is declared at commit 8b73f39. The RTL, the layouts and the
hand-off views are those of release 1.0 and of the rebuild on the replaced
machine (RTL frozen at commit 7d39b97, layouts from commit 18c455f); the
release adds the bench tests of a core reset inside a tile and of slot
reuse behind drains, and the proofs that answer every mutant that survives
the bench (run records "Core reset inside a tile and slot reuse behind
drains" and "Surviving mutants proved by difference tracking").

Release bars
============

``make release JOBS=8`` ran the release bars on the four configurations in
the clean clone of the record "Release 1.0", whose build folder holds the
rebuild of commit bd4ab8a (``runs/runs.rst``, row 60), brought to commit
8b73f39. No build stage was redone, because no input of one changed. The
verdicts are given in the following table.

=================  ==========================================================
Configuration      Verdict
=================  ==========================================================
``kbr_part``       SIGNOFF PASS, 29 passed
``kbr_top``        SIGNOFF PASS, 30 passed
``kbr_part_eco``   SIGNOFF PASS, 30 passed
``kbr_top_eco``    SIGNOFF PASS, 31 passed
=================  ==========================================================

The main figures equal those of row 61: setup +29.9 ps and +39.7 ps, hold
+13.6 ps and +14.4 ps, power 80.6 mW and 358.1 mW, ECO setup of the
partition +13.0 ps at 909 ps. The mutant checks catch 28 of 30 mutants over
all modules and 15 of 20 in control logic in the partition, and 29 of 30
and 17 of 20 at the top, in both revisions. Their survivors are the ones
that ``make mutant-proofs`` proves (run ``proofs-chain``, 947 s, exit 0,
``MUTANT PROOFS PASS``).

The run took 8,651 s, beside the proof run for its first 20 minutes.
