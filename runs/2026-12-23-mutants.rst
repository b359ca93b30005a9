==============================================================================
Surviving mutants answered
==============================================================================

.. sectnum::

Result
======

The mutant checks of release 1.0 left seven survivors in the partition and
five at the top. None of them can be caught at the ports of ``kbr_top``,
so no test was added and the testbench is unchanged. Each survivor was
given a proof attempt instead, in which the mutated RTL is compared with the
original at every output. Four survivors are proved to change no output.
Seven proofs end undecided within the budget and stay in the proof list as
failing cases, and mutant 8 has no proof case, so eight survivors remain
open.

The survivors and their answers are given in the following table. The
changes are those of the sign-off draw, and the proof cases are defined in
``tests/mutants/cases.py``.

========  ======  ==================================================================  ============  ==================================
Level     Mutant  Change                                                              Answer        Result after
========  ======  ==================================================================  ============  ==================================
kbr_part  6       ``drain_stage[2]`` of lane 2 not cleared by reset                   ``part-6``    survives, proof undecided
kbr_part  19      slot write enable of lane 2 needs no first touch or insert          ``part-19``   survives, proof undecided
kbr_part  90      ``evicted_5`` of lane 2 stuck at 1                                  ``part-90``   survives, proof undecided
kbr_part  93      slot read enable of lane 2 ignores the first-touch bit              ``part-93``   survives, proved equal
kbr_part  99      ``inserted_5`` of lane 0 stuck at 1                                 ``part-99``   survives, proof undecided
kbr_part  101     ``valid_stage`` of lane 1 always set                                ``part-101``  survives, proof undecided
kbr_part  109     ``drain_stage[4]`` of lane 0 also loads in reset                    ``part-109``  survives, proof undecided
kbr_top   8       ``op_valid`` of ``u_part1`` set in reset                            none          survives, no proof
kbr_top   90      slot read enable of ``u_part3`` lane 2 ignores the first-touch bit  ``top-90``    survives, proved equal
kbr_top   95      slot read enable of ``u_part1`` lane 0 ignores the first-touch bit  ``top-95``    survives, proved equal
kbr_top   96      flush head register loads in every open cycle                       ``top-96``    survives, proved equal while valid
kbr_top   108     history clock gate of ``u_part3`` lane 0 always open                ``top-108``   survives, proof undecided
========  ======  ==================================================================  ============  ==================================

The mutant figures did not change, because the testbench did not change.
They are given in the following table.

========  =====================  =====================  ==============================
Level     All, before and after  Control                Out folders
========  =====================  =====================  ==============================
kbr_part  28 of 30 (93.3%)       15 of 20 (75%)         ``part-before``, ``part-after``
kbr_top   29 of 30 (96.7%)       16 of 20 (80%)         ``top-before``, ``top-after``
========  =====================  =====================  ==============================

Why no test can catch them
==========================

Every survivor changes state that a later cycle overwrites before any port
depends on it. The slot and accumulator write mutants (19, 90, 99) write
back the word that the memory already holds, because an update without an
insert or an eviction leaves the k-buffer and the accumulator as they were
read or bypassed. The read enable mutants (93, 90, 95) read words that a
first touch never uses. The clock gate and stage mutants (101, 108, 109)
load pipeline registers in cycles that hold no operation, and every use of
those registers is qualified by an operation in the same stage. Mutant 108
keeps the history clock gate open in every cycle, not for two more stages
as the record "Release 1.0" reads.

Mutants 6 and 8 each let one operation into the lanes of a single
partition in the first cycle after a reset. It reaches a port only if a
real drain shares that lane's drain blend unit, or a real update of the
same pixel follows within the bypass window of five cycles. In the
testbench the first operation reached a partition 11 cycles and the first
drain 14 cycles after the partition's reset fell, in the resets of tests
``reset_core``, ``reset_both``, ``hazard`` and ``fresh``. This was measured
once with a probe bound to ``kbr_part`` in a copy of the testbench build
outside the checkout, and it is not proved.

Mutant 96 reloads the output head register while it is empty. The beat on
``m_pix_tdata``, ``m_pix_tuser`` and ``m_pix_tlast`` can then change while
``m_pix_tvalid`` is low (from reading the RTL, not run as a check). The interface specification, section Pixel output,
defines the beat only while ``m_pix_tvalid`` is high, so a test that judged
it while low would test beyond the specification.

Proof method
============

``make mutant-proofs`` (``tests/mutants.mk``) runs ``tests/mutants/prove.py``.
For each case the script copies ``rtl/`` into the work folder, outside the
checkout, and replaces the original text with the mutant's text, which must
occur exactly once. Both versions of the block (``kbr_lane`` with the
instance's ``COLUMN``, or ``kbr_flush``) are elaborated with Yosys. Every
flip-flop behind a clock gate becomes an enable flip-flop, and the memories
are cut out, so that their pins become outputs of the block. A miter
(``lane_miter.sv`` or ``flush_miter.sv``) then drives both versions with the
same inputs from a start of zeros and raises ``differ`` when any output or
memory write differs.

The miters hold the inputs to the rules below, taken from the
specifications.

* A reset lasts at least four cycles (interface specification, section
  Resets).
* A drain is followed by a cycle without one (specification, section Tile
  slots and drains).
* ``scan_en`` is low (mode ``func``).
* A lane's ``pixel`` is compared only while the lane's original
  ``pixel_valid`` is high, because the partition captures ``pixel`` only
  then. The ``pixel_valid`` of lanes 1 to 3 is not compared for mutant 6,
  because the partition does not use it.
* The flush beat is compared only while ``m_pix_tvalid`` is high.
* Memory contents are not modelled. Two reads of one address return one
  value, and a version that did not read gets a value of its own. For the
  write mutants, one address chosen at the start is modelled exactly, and a
  write that only the mutant makes must store the word already held there
  (bits 48:0 for the slot memories).
* For mutant 6, no drain arrives in the first 12 cycles after a reset,
  which rests on the measurement above.

ABC merges the registers that agree in both versions (``&scorr``) and
``dprove`` works on the rest, with a budget of 600 s per case. Only
"Networks are equivalent" passes. A counterexample, an undecided answer,
a used-up budget or a failed step fails the case. Three control cases apply
mutants that the testbench catches (lane 0 mutant 97, lane 1 mutant 9 and
flush mutant 92), and each must fail. All three failed as required, with
counterexamples at frames 500, 6 and 6.

Runs
====

The figures of this record come from the runs in the following table. All
out folders lay in a scratch folder outside the repository.

=======================================================================  ================  =====
Command                                                                  Out folder        Time
=======================================================================  ================  =====
``signoff run signoff/kbr_part.toml --only mutants -j 4``                ``part-before``   146 s
``signoff run signoff/kbr_top.toml --only mutants -j 4``                 ``top-before``    418 s
``signoff run signoff/kbr_part.toml --only mutants -j 4``                ``part-after``    134 s
``signoff run signoff/kbr_top.toml --only mutants -j 4``                 ``top-after``     404 s
``signoff run signoff/kbr_top.toml --only design,bench,coverage -j 4``   ``bench``         86 s
``signoff run signoff/kbr_part.toml --only design,bench,coverage -j 4``  ``bench-part``    71 s
``make -f tests/mutants.mk mutant-proofs``                               ``proofs-final``  677 s
=======================================================================  ================  =====

Both bench runs passed all twelve runs, with ``FIGURE updates_per_cycle``
at 16. The twelve runs of the top took 1.73 s of simulation together
(``rtl_simulation_s``), against the 40 s allowed. Coverage is unchanged at
791 of 793 lines and 316 of 317 branches at the top, and all 280 lines and
118 branches of the partition. The testbench was not run in the simulator
of ``tools/README.rst``, because it did not change.

The proof results of the run ``proofs-final`` are given in the following
table.

==============  ==============  =========================================
Case            Result          Reason
==============  ==============  =========================================
``part-93``     equal           proved in 63 s
``top-90``      equal           proved in 61 s
``top-95``      equal           proved in 62 s
``top-96``      equal           proved in 19 s
``part-6``      undecided       ``dprove`` gave up after 306 s
``part-19``     undecided       ``dprove`` gave up after 279 s
``part-90``     undecided       ``dprove`` gave up after 257 s
``part-99``     undecided       ``dprove`` gave up after 257 s
``part-101``    undecided       ``dprove`` gave up after 315 s
``part-109``    undecided       budget of 600 s used up
``top-108``     undecided       ``dprove`` gave up after 292 s
``control-97``  differ          as required
``control-9``   differ          as required
``control-92``  differ          as required
==============  ==============  =========================================

In an earlier run of the same cases (out folder ``proofs``), with a
miter that still allowed resets of three cycles, the reduced
miters that ``dprove`` left for ``top-108`` and ``part-101`` were also given
to ABC's ``pdr`` for 500 s, and that of ``top-108`` to ``ind`` with 16
frames for 573 s, without an answer.

Open items
==========

The seven undecided proofs fail ``make mutant-proofs`` until they are
decided. Their registers differ between the two versions in cycles without
an operation, so register correspondence cannot merge them, and the
remaining miter needs conditional invariants (a stage's registers agree
while it holds an operation, the k-buffer words in flight agree with the
memory) that the engines did not find. Mutant 8 has no proof case, because
its miter needs the whole partition with a model of the first-touch rule
and of the memory words that a stray update writes. Mutants 6 and 8 also
rest on the reset-to-operation delay of the spine, which was measured and
not proved.
