==============================================================================
Core reset inside a tile and slot reuse behind drains
==============================================================================

.. sectnum::

Result
======

Two tests were added to the testbench from the interface specification,
sections Resets, Tile slots and drains, and Order and conflicts. Both pass
on the design in all twelve runs, with the sign-off command and with the
simulator. The sign-off mutant checks give the same figures and the same
survivors as before, so the drawn forms of partition mutants 6 and 19 and
of top mutant 8 still survive. Stronger forms of mutants 6 and 8, applied
to every lane or every partition in a copy of the RTL, are caught.

Tests
=====

Run ``reset_core`` first runs ``stale_before`` uncut and measures 75
cycles from the edge that takes its last record to its first pixel beat.
The tile ends with three whole-tile splats, so its lanes stay busy for at
least 48 cycles after that edge. Each of 15 rounds then applies a core
reset, sends ``stale_before``, and lowers ``core_rst_n`` 0, 1, 2, 3, 5, 8,
13 or 21 cycles after the last record (updates in the lanes) or 59, 63, 66,
68, 70, 71 or 72 cycles after it (drains in flight). The reset lasts 4
cycles, the minimum, in 12 rounds and 9 cycles in the other 3.
``stale_after``, on the same tile coordinates, waits at the port and is
taken in the first cycle after the reset. Its 32 beats are compared with
the model, as are the counters. In the model, one stale slot entry or a
stale accumulator changes at least 254 of its 256 pixels.

Run ``hazard`` sends ``slot_reuse`` twice. It holds four empty tiles, four
tiles in which adjacent pixels differ in every k-buffer slot, in
transmittance and in colour, and four light tiles whose first updates fall
on group 15. With the output stopped, the test waits until
``GROUP_UPDATES`` reads the 448 updates of the first eight tiles and stays
there, so the first light tile waits for a slot. The output is then
released, fully ready in the first pass and 50% ready in the second. Every
beat is compared with the model, and ``DRAIN_STALLS`` must rise after the
release, when only light tiles update.

Figures
=======

The bench figures before and after are given in the following table.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Bench items passed          15 of 15    15 of 15
``hazard`` cycles           3,082       5,720
``reset_core`` cycles       4,358       9,044
``rtl_simulation_s``        3.903       3.633
Lines covered, top          791 of 793  791 of 793
Branches covered, top       316 of 317  316 of 317
==========================  ==========  ==========

The two passes of ``slot_reuse`` read 74 and 19 drain stalls after the
release. The mutant checks read as follows, before (run record "Surviving
mutants answered") and after.

========  ==============  ==============  ==============================
Level     All             Control         Survivors after
========  ==============  ==============  ==============================
kbr_part  28 of 30        15 of 20        6, 19, 90, 93, 99, 101, 109
kbr_top   29 of 30        17 of 20        8, 90, 95, 108
========  ==============  ==============  ==============================

Each mutant below was applied as a text change to a copy of the checkout,
outside it, and the bench was run there. The old bench is the one before
these tests.

==========================================  ==========  ===================================
Change                                      Old bench   New bench
==========================================  ==========  ===================================
``op_valid`` set in reset, all partitions   caught      caught by ``hazard``, ``fresh``,
                                                        ``control`` (both), ``reset_core``
``drain_stage[2]`` kept in reset, all       survives    caught by ``reset_core``, resets
lanes                                                   66, 68, 70 and 72 cycles after the
                                                        last record
``drain_stage[2]`` kept in reset, lane 2    --          survives ``reset_core``, ``hazard``,
                                                        ``fresh`` and ``reset_both``
slot write enable without first touch or    survives    survives
insert, all lanes
==========================================  ==========  ===================================

The first line of the mutant 6 failure was::

    BENCH FAIL cycle 7602: output beat 0 (tile 0, beat 0), pixel 0:
      expected 330b210d, got fa4780a1

Each of the four failing rounds sends two extra beats before
``stale_after``. With ``stale_after`` and ``slot_reuse`` alone in the runs,
the all-partition form of mutant 8 fails ``reset_core`` in every round
(already in the first tile after the start-up reset) and passes
``hazard``.

Simulator run
=============

The changed testbench was also run once on the design in the four-state
simulator, with the top's files, the memory models and the cell models of
``make four-state``. All twelve runs passed. ``reset_core`` measured the
same 75 cycles, and the two passes of ``slot_reuse`` read 74 and 28 drain
stalls after the release, because the random ready pattern differs.

Unchecked
=========

The interface specification does not say which tile slot a tile takes.
``reset_core`` assumes that the first tile after any core reset always
takes the same slot, and ``hazard`` relies only on slots freeing in tile
order. The drawn mutant 8 acts in ``u_part1`` alone and cannot be applied
as a text change, so it was not run outside the mutant check. Bad inputs
were seen to fail each new check once: a changed alpha bit in the expected
output of ``stale_after`` and of ``slot_reuse``, a wrong count of held
updates, ``stale_before`` without its whole-tile splats, and
``slot_reuse`` without its light tiles.
