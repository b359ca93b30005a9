==============================================================================
Release 1.0
==============================================================================

.. sectnum::

Result
======

The closure runs on the layout at commit fcecd8b and its ECO revision were
made whole, one configuration at a time, in the working build. Their
verdicts and main figures are given in the following table.

=================  ===================  =========  =========  ==========  ============
Configuration      Verdict              Setup      Hold       Power       Static drop
=================  ===================  =========  =========  ==========  ============
``kbr_part``       PASS, 28 checks      +29.9 ps   +13.6 ps   195.3 mW    0.61%
``kbr_top``        OPEN, 28 passed      +61.3 ps   +14.7 ps   828.7 mW    5.27%
``kbr_part_eco``   PASS, 29 checks      +13.0 ps   +13.6 ps   199.7 mW    0.63%
``kbr_top_eco``    FAIL, 27 passed      +32.3 ps   +14.7 ps   847.1 mW    5.39%
=================  ===================  =========  =========  ==========  ============

The top's drop is open in both revisions (run record "Top power and static
drop"). The top's ECO revision failed two more items, for which the open
list now holds rows that start with 'tool:'::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    ERROR goals        3 of 4 items passed
            error touched_pct: this run measured no figure cells_added

The ECO round finds +25.2 ps of setup at 909 ps on the new top layout and
swaps no cell, so the revision's DEF equals the base DEF byte for byte. The
command refuses a start that is the final layout itself, and it cannot read
the router's own database as another start (schema 0.139 against 0.129).
``make eco-check`` stands in: 0 of 37,261 top instances added, removed,
resized or moved. The goals on the period (0.909 ns) and on the touched
share pass in the partition's revision (0.31% of its logic cells).

The results of ``make signoff`` and ``make release`` from a clean clone of
commit 5ae2519 are given in section 4.

Mutants that survive
====================

The mutant checks pass their bars at both levels, but the following
mutants survive in the whole runs. No test was added for them in this
release. The answer given to each one later is in the last column, from
the run records "Surviving mutants answered", "Core reset inside a tile
and slot reuse behind drains" and "Surviving mutants proved by difference
tracking". A proof case named there is a case of ``make mutant-proofs``, and
"undecided" means that the case ends without an answer; such a case is
listed beside the case that proves its mutant.

============  ========  ==================================================================  ========================================================
Level         Mutant    Change                                                              Answer
============  ========  ==================================================================  ========================================================
kbr_part      6, all    address bit 1 of a drain-stage memory write inverted                proof ``part-6-t``, equal at every output that the
                                                                                            partition reads; miter ``part-6`` undecided
kbr_part      19, all   slot write enable no longer needs a first touch or an insert        proofs ``part-19-t`` and ``part-19-w``, equal; miter
                                                                                            ``part-19`` undecided
kbr_part      90, ctl   ``evicted_5`` stuck at 1                                            proofs ``part-90-t``, ``-w`` and ``-e``, equal; miter
                                                                                            ``part-90`` undecided
kbr_part      93, ctl   slot read enable ignores the first-touch bit                        proof ``part-93``, equal at every output
kbr_part      99, ctl   ``inserted_5`` stuck at 1                                           proofs ``part-99-t`` and ``part-99-w``, equal; miter
                                                                                            ``part-99`` undecided
kbr_part      101, ctl  ``valid_stage[6]`` of lane 1 set, as if it held an update           proof ``part-101-t``, equal; miter ``part-101``
                                                                                            undecided
kbr_part      109, ctl  ``drain_stage[4]`` of lane 0 loads in reset                         proof ``part-109-t``, equal; miter ``part-109``
                                                                                            undecided
kbr_top       8, all    ``op_valid`` of a partition set during reset instead of cleared     proof ``top-8``, nine cases, equal at every output;
                                                                                            test ``reset_core`` catches the form in every
                                                                                            partition
kbr_top       90, 95    slot read enable of a lane ignores the first-touch bit              proofs ``top-90`` and ``top-95``, equal at every output
kbr_top       96, ctl   the flush unit's head loads on every open slot, not only on a push  bench monitor of the held pixel output; caught
kbr_top       108, ctl  the history clock gate of a lane stays open in every cycle          proof ``top-108-t``, equal; miter ``top-108``
                                                                                            undecided
============  ========  ==================================================================  ========================================================

A read that a first touch ignores, and a gated clock that stays open, leave
the ports unchanged by design. ``op_valid`` set during reset lets one
operation into the lanes in the first cycle after reset, which the reset
tests of the bench do not show at the ports. The record "Surviving mutants
answered" reads mutant 6 as the reset clear of ``drain_stage[2]`` in lane
2 and mutant 109 as ``drain_stage[4]`` of lane 0 loading in reset.

The whole runs of ``make release`` at commit 13b979b, which holds both new
tests, gave the same mutant figures as release 1.0: the partition catches
28 of 30 mutants over all modules and 15 of 20 in control logic, and the
top 29 of 30 and 17 of 20 (``runs/runs.rst``, row 61).

Clean clone
===========

``make signoff`` in a clean clone of commit 5ae2519 with an empty build
folder, on 10 jobs, rebuilt both revisions from the RTL in 4,069 s. Its
verdicts are given in the following table. The record check against
``runs/signoff.csv`` passed in every run.

=================  ===========================================================
Configuration      Verdict
=================  ===========================================================
``kbr_part``       SIGNOFF PASS, 29 passed
``kbr_top``        SIGNOFF OPEN, 29 passed; open: ir
``kbr_part_eco``   SIGNOFF PASS, 30 passed
``kbr_top_eco``    SIGNOFF OPEN, 28 passed; open: frozen, ir, goals
=================  ===========================================================

The project's checks in the same run gave the figures of the working build:
flat timing +31.5 ps setup at SS and +15.3 ps hold at FF (ECO revision
+13.8 and +15.3 ps), scan shift through 20 chains, the four-state run
passed, SLVT 10.7% and 6.3% in the ECO revision, ECO disturbance 0.23% and
0.00%, utilization 61.5% and 59.6%, bundle check passed. ``make release``
then ran the release bars on the four configurations in the same clone, in
3,127 s. The partition passes in both revisions. The top fails in both,
because an open item fails under the release bars::

    SIGNOFF PASS kbr_part: 29 passed
    SIGNOFF FAIL kbr_top (not signed off): 29 passed; failed: ir
    SIGNOFF PASS kbr_part_eco: 30 passed
    SIGNOFF FAIL kbr_top_eco (not signed off): 28 passed; failed: frozen, ir, goals

Release 1.0 is therefore released with the top's drop and the two 'tool:'
rows of its ECO revision open, as the open list and the README state.
