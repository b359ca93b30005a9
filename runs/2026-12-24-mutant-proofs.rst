==============================================================================
Surviving mutants proved by difference tracking
==============================================================================

.. sectnum::

Result
======

The eight mutants that the record "Surviving mutants answered" left open
are proved in ``make mutant-proofs``: partition mutants 6, 19, 90, 99, 101
and 109 and top mutants 8 and 108. Top mutant 8 takes a chain of nine
cases, from the lanes through the spine to the flush (section 5).

With the earlier answers (proofs of partition mutant 93 and top mutants 90
and 95, and the monitor that catches top mutant 96), every survivor of the
release 1.0 record is answered. ``make mutant-proofs`` ends with ``MUTANT
PROOFS PASS`` and exit code 0 (run ``proofs-chain``, section 7). The RTL,
the testbench and the mutant draw are unchanged.

The seven miter cases of the earlier record still end undecided. They stay
in the proof list and run with the others, and ``prove.py`` lists each one
as undecided beside the case that proves its mutant.

Method
======

Difference tracking
-------------------

The miters of the earlier record hold two copies of a lane, and their
induction steps did not close. ``tests/mutants/taint.py`` instead works on
one copy: the original lane,
elaborated with the mutant's changed signal replaced by a taint point
(``kbr_taint_point`` in ``boxes.v``). The script adds to every signal of the
and-inverter graph a second bit, its taint, which is high where the
mutant's value may differ from the original's (gate-level information
flow tracking):

* the block's inputs carry taint 0, because both versions see the same;
* ``a & b`` is tainted by ``(ta & tb) | (ta & b) | (tb & a)``, so an
  untainted 0, such as the stage flag of an empty stage, masks a tainted
  operand; an inverter keeps the taint;
* every register has a taint register, loaded with the taint of its next
  value;
* the taint point's output carries the original value, tainted by
  ``t(orig) | t(mutant) | (orig ^ mutant)``.

The rules over-approximate. A low taint proves that both versions agree; a
high one proves nothing. The property, stated by the wrapper
``lane_taint.sv``, is then a property of one copy, and ABC's property
directed reachability (``pdr``) proves it in seconds.

With the data abstraction (``--datapath``), which every case on
``lane_taint.sv`` uses, the operations' data inputs, the register files'
read data, and every register that depends on them become free inputs in
every cycle, and the taint rules take any data value as 1, which only adds
taint. What is proved then holds for any data. Registers of the property's
own bookkeeping can be kept (``--keep``).

Property and inputs
-------------------

``lane_taint.sv`` shapes the inputs by the same rules as the miters, from
the specifications, and by no other: a reset lasts at least four cycles, a
drain is followed by a cycle without one, and ``scan_en`` is low. Both
versions start from zeros, as the sign-off command's own mutant proofs do.
The property fails when

* the pixel is tainted while the original's ``pixel_valid`` is high, or
  ``pixel_valid`` itself is tainted (not for mutant 6, whose ``pixel_valid``
  of lane 2 the partition does not read);
* a register file write has a tainted enable, or an enable that either
  version raises with a tainted address or data (slot words in bits 48:0).

Read data are untainted only after an untainted read at an untainted
address, because the register file model gives unknown data in a cycle
without a read.

Write-enable mutants
--------------------

Mutants 19, 90 and 99 add writes of a register file, which the
difference-tracking property alone would fail. Each takes two cases:

* ``-t``: ``lane_taint.sv`` with ``EXTRA_WRITES_OK`` allows a write whose
  enable alone is tainted, and shows with all data free that nothing else
  differs while the register files hold the same words;
* ``-w``: ``lane_words.sv`` shows on the original lane alone that every
  write that the mutant adds stores the word already held, at an address
  chosen freely at the start and modelled exactly. Because the address is
  free, the first write anywhere that would make the words differ fails.
  SymbiYosys proves it by k-induction of depth 10, with all data kept.

The mutant's enable in ``lane_words.sv`` is formed from the lane's
registers: ``update_stage[5]`` for mutants 19 and 99 and ``update_stage[8]``
for mutant 90. For mutant 90 that form is itself proved on the mutated lane
(``part-90-e``: ``evicted_8`` is set under every update in stage 8).

The drawn forms
===============

Each case applies the mutant at the cell that the sign-off draw changed,
found in the draw's mutated netlist of the release runs. Three of the
earlier miter cases had taken a neighbouring form, so the cases here
differ from them as follows.

========  =====================================================  =============================================
Mutant    Drawn form (this record)                               Miter case of the earlier record
========  =====================================================  =============================================
101       ``valid_stage[6]`` of lane 1 set; its one reader is    every ``valid_stage`` of lane 1 set
          the history clock gate, which stays open
90        ``evicted_5`` of lane 2 read as 1 by its one reader,   ``evicted_5`` loaded with 1
          ``evicted_6``
99        ``inserted_5`` of lane 0 read as 1 by its one reader,  ``inserted_5`` loaded with 1
          the slot write enable
========  =====================================================  =============================================

Mutant 6 inverts bit 1 of the constant address of the reset clear of
``drain_stage[2]`` in lane 2, so that the clear writes address 0, outside
the array: ``drain_stage[2]`` holds through reset, as the earlier record
reads it. Mutant 109 lets ``drain_stage[4]`` of lane 0 load
``drain_stage[3]`` in reset. Top mutant 108 keeps the history clock gate of
lane 0 open, the same change as partition mutant 101 in another lane.

Cases
=====

The cases and their results in run ``proofs-chain`` are given in the
following table. Times include the elaboration.

==================================  =========  ======================================================  ====================  ===========
Case                                Mutant     Shows                                                   Engine                Time
==================================  =========  ======================================================  ====================  ===========
``part-6-t``                        part 6     lane 2: no taint at the valid pixel or a write          ABC pdr               15 s
``part-101-t``                      part 101   lane 1: history gate open, as above                     ABC pdr               15 s
``part-109-t``                      part 109   lane 0: as above                                        ABC pdr               13 s
``top-108-t``                       top 108    lane 0: history gate open, as above                     ABC pdr               13 s
``part-19-t``                       part 19    lane 2: only the slot write enable differs              ABC pdr               13 s
``part-19-w``                       part 19    lane 2: added slot writes store the held word           SymbiYosys            13 s
``part-99-t``                       part 99    lane 0: only the slot write enable differs              ABC pdr               14 s
``part-99-w``                       part 99    lane 0: added slot writes store the held word           SymbiYosys            16 s
``part-90-t``                       part 90    lane 2: only the accumulator write enable differs       ABC pdr               14 s
``part-90-w``                       part 90    lane 2: added accumulator writes store the held word    SymbiYosys            5 s
``part-90-e``                       part 90    mutated lane 2: the enable that ``part-90-w`` takes     SymbiYosys            3 s
``part-93-t``                       part 93    lane 2: as ``part-6-t``; the miter case proves it too   ABC pdr               12 s
``top-8-lane0-t`` to ``-lane3-t``   top 8      section 5, step 1, one case for each column             ABC pdr               14 to 21 s
``top-8-quiet``                     top 8      section 5, step 2                                       SymbiYosys, bounded   7 s
``top-8-first``                     top 8      section 5, step 3                                       SymbiYosys            4 s
``top-8-orphan``                    top 8      section 5, step 4                                       SymbiYosys            23 s
``top-8-part``                      top 8      section 5, step 5                                       ABC                   1 s
``top-8-sync``                      top 8      section 5, step 6                                       Yosys, ABC            316 s
``top-8-drain``                     top 8      section 5, step 7                                       ABC                   6 s
==================================  =========  ======================================================  ====================  ===========

Every case passed. "ABC pdr" is property directed reachability after
register correspondence; where register correspondence leaves no register
(``top-8-part``, ``top-8-drain``), a SAT call decides the remaining
combinational property. "SymbiYosys" is k-induction of depth 10 (depth 4
for ``top-8-first``, 6 for ``top-8-orphan``) with the Yices solver, or a
bounded check of 24 cycles for ``top-8-quiet``. In ``top-8-sync``,
synthesis already merges the four partitions' drain logic, so that the
property is a constant 0 in the model. The times include the elaboration,
with 8 cases side by side and a sign-off run on the same machine.

Controls
--------

Each control applies a change that the property must catch, and must fail.
Their results in run ``proofs-chain`` are given in the following table.

================================  ======================================================  ==============================
Control                           Change                                                  Result
================================  ======================================================  ==============================
``control-97-t``                  lane 0, mutant 97: third transmittance never loaded     fails
``control-9-t``, ``-w``           lane 1, mutant 9: insert flag inverted                  ``-w`` fails
``control-6-t``                   mutant 6 with lane 2's pixel_valid compared             fails
``control-109-t``                 mutant 109 with resets of one cycle                     fails
``control-write-t``               slot writes of lane 3 never enabled                     fails
``control-history-t``             history clock gate of lane 0 never open                 fails
``control-90-e``                  ``part-90-e`` on the original lane                      fails
``control-quiet``                 ``top-8-quiet`` with a window of 14 cycles              fails
``control-first``                 ``top-8-first`` without the rule on orphans             fails
``control-orphan``                the ingest writing orphans too                          fails
``control-part``                  partition's ``dr_pixels`` loaded a cycle late           fails
``control-sync``                  partition 1 given its first-touch bit as drain          fails
``control-drain``                 broadcast taking ``dr_valid`` from partition 1          fails
``control-97``, ``-9``, ``-92``   the earlier miter controls                              fail
================================  ======================================================  ==============================

The controls show that a taint reaches the pixel through the drain
pipeline (``control-6-t``, ``control-97-t``), that a reset shorter than two
cycles leaves mutant 109 visible (``control-109-t``), that a register file
write difference fails (``control-write-t``), that the word half fails on
a mutant that drops writes of new words (``control-9-w``), and that each
lemma of mutant 8 fails on a bad input.

Top mutant 8
============

The mutant sets the operation register of ``u_part1`` in reset, so that the
partition's lanes take the last operation before the reset once more in the
first cycle after it. The proof is a chain of lemmas, each a case of the
``top-8`` proof.

#. ``top-8-lane0-t`` to ``top-8-lane3-t``, one for each lane's column: the
   taint point is the lane's ``valid`` input as the mutated register gives
   it. With no operation in the first 10 cycles after the partition's
   reset (``QUIET``), the stale operation's pixel_valid may rise where the
   original's is low, but the pixel is untainted wherever the original's
   pixel_valid is high, and no write after those 10 cycles is tainted. A
   reset makes every register file word stale, which covers what the stale
   operation writes. A read can then return a stale word only while the
   first update since the reset at its address is on its way to the write
   stage, which the case marks as tainted. With ``QUIET`` at 8 the case
   fails; at 10 it passes.
#. ``top-8-quiet``: the spine (clocks and resets, ingest, setup, sequencer,
   broadcast) and the partitions' input registers, started from any state,
   with the port's core reset held low for four cycles and released: at
   the inputs of partition 1's four lanes, the reset lasts at least four
   cycles, and no operation arrives in the cycle it falls or the 9 after,
   which are the rules that step 1 takes. Because the state is free at the
   start, this covers the end of any longer reset. The first operation can
   reach the lanes 11 cycles after their reset falls (window of 11 passes,
   12 fails).
#. ``top-8-first``: with a splat stream that has no orphan, an operation of
   the sequencer that is not a first touch follows an update at its address
   since the last reset (k-induction, with helper assertions on the tile
   slot ring and the first-touch bits). Step 1 rests on this: a word read
   by such an operation was rewritten by that update, or the update is on
   its way.
#. ``top-8-orphan``: the spine has no orphan at the sequencer, whatever the
   port delivers: a splat that is not a header reaches the sequencer only
   while its tile is open. The records in flight, through the setup's six
   stages, the prefetch buffer, the landing register and the staging
   memories, form a chain in which every record that is not a header
   follows one that is not the last of its tile, between the sequencer's
   tile state and the ingest's. The memories are modelled as a queue from
   the read pointer, in the two bits that the chain reads, after asserting
   that the ingest reads them only at its read pointer and writes them only
   at its write pointer; the sequencer's data inputs, which only time its
   walk over groups, are cut. k-induction proves the chain with the ingest's
   pointer and room relations.
#. ``top-8-part``: a partition with its lanes cut out, each lane's outputs
   as step 1 shows: ``dr_valid`` may differ only where the original's is
   low, and ``dr_pixels`` is untainted where it is high.
#. ``top-8-sync``: in the original, the four partitions raise ``dr_valid``
   in the same cycles and the four lanes of partition 1 raise
   ``pixel_valid`` together, whatever the cut modules give.
#. ``top-8-drain``: the broadcast and the flush, with partition 1's drain
   as step 5 gives it and the others' as step 6 gives them: no output of
   the block and no write of the flush memories is tainted. The broadcast
   takes ``dr_valid`` from partition 0 alone, and the flush writes partition
   1's row only in partition 0's drain cycles.

The cases are joined by the argument above, which the record states and no
tool checks: each case takes as input rules what another case shows, and
the lane case's reading of stale words is justified by step 3.

Limits
======

* The proofs hold from a start of zeros in both versions, as the sign-off
  command's own mutant proofs and the earlier miters do, under the input
  rules of section 2.2.
* The cases are proofs on the RTL as Yosys reads it, the form that the
  sign-off draw mutates. The register files and the clock gates are
  modelled as in the earlier miters.
* The seven miter cases of the earlier record stay undecided and are
  listed beside the cases that prove their mutants.
* The cases of mutant 8 and the two halves of the write-enable mutants are
  joined by the arguments of sections 2.3 and 5, which no tool checks.
* ``top-8-orphan`` and ``top-8-quiet`` cut the sequencer's data inputs and
  the lanes; their outputs are free, which only adds behaviour.
* The lane cases of mutant 8 also keep operations out of the first 10
  cycles from the start, before any reset, where the two versions do not
  differ.

Runs
====

The figures of this record come from the runs in the following table. The
out folders lay in a scratch folder outside the repository.

==============================================================  ====================  ======================================
Command                                                         Out folder            Result
==============================================================  ====================  ======================================
``make mutant-proofs MUTANT_PROOF_JOBS=8``, commit 8b73f39      ``proofs-chain``      947 s beside a sign-off run, exit 0,
                                                                                      ``MUTANT PROOFS PASS``
the same at commit be22971, before the cases of steps 2 and 4   ``proofs-taint``      747 s, exit 0
of mutant 8 took their present form
``prove.py`` on ``top-8-lane0-t`` and ``-lane2-t``, ``QUIET``   ``q2`` to ``q10``     fail at 2, 4, 6 and 8; pass at 10
of 2, 4, 6, 8 and 10, in copies of the cases
``top-8-quiet`` with windows of 11, 12 and 13 cycles, by hand   ``q11`` to ``q13``    pass at 11; fail at 12 and 13
==============================================================  ====================  ======================================

The seven miter cases took 605 to 626 s each in ``proofs-chain`` and ended
undecided, as before. Mutant 101's miter case still applies the neighbouring
form of section 3.
