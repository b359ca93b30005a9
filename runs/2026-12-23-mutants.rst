==============================================================================
Surviving mutants answered
==============================================================================

.. sectnum::

Result
======

The mutant checks of release 1.0 left seven survivors in the partition and
five at the top. Mutant 96 is now caught by a testbench monitor on the
pixel output, which the interface specification, section Pixel output,
now defines while ``m_pix_tvalid`` is low. No other survivor could be
reached at the ports of ``kbr_top``. Each survivor was given a proof
attempt, in which the mutated RTL is compared with the original at every
output. Four survivors are proved to change no output.
Seven proofs stay undecided after a second attempt with proved invariants
and stronger engines, and stay in the proof list as failing cases. Mutant 8
has no proof case, so eight survivors remain open.

The survivors and their answers are given in the following table. The
changes are those of the sign-off draw, and the proof cases are defined in
``tests/mutants/cases.py``.

========  ======  ==================================================================  ============  ==========================================
Level     Mutant  Change                                                              Answer        Result after
========  ======  ==================================================================  ============  ==========================================
kbr_part  6       ``drain_stage[2]`` of lane 2 not cleared by reset                   ``part-6``    survives, proof undecided with invariants
kbr_part  19      slot write enable of lane 2 needs no first touch or insert          ``part-19``   survives, proof undecided with invariants
kbr_part  90      ``evicted_5`` of lane 2 stuck at 1                                  ``part-90``   survives, proof undecided with invariants
kbr_part  93      slot read enable of lane 2 ignores the first-touch bit              ``part-93``   survives, proved equal
kbr_part  99      ``inserted_5`` of lane 0 stuck at 1                                 ``part-99``   survives, proof undecided with invariants
kbr_part  101     ``valid_stage`` of lane 1 always set                                ``part-101``  survives, proof undecided with invariants
kbr_part  109     ``drain_stage[4]`` of lane 0 also loads in reset                    ``part-109``  survives, proof undecided with invariants
kbr_top   8       ``op_valid`` of ``u_part1`` set in reset                            none          survives, no proof (section 5)
kbr_top   90      slot read enable of ``u_part3`` lane 2 ignores the first-touch bit  ``top-90``    survives, proved equal
kbr_top   95      slot read enable of ``u_part1`` lane 0 ignores the first-touch bit  ``top-95``    survives, proved equal
kbr_top   96      flush head register loads in every open cycle                       monitor       caught by every run                       
kbr_top   108     history clock gate of ``u_part3`` lane 0 always open                ``top-108``   survives, proof undecided with invariants
========  ======  ==================================================================  ============  ==========================================

The mutant figures are given in the following table. Only the monitor
for mutant 96 changed them.

========  ==================  ==================  ==================  ===================================
Level     All                 Control, before     Control, after      Out folders
========  ==================  ==================  ==================  ===================================
kbr_part  28 of 30 (93.3%)    15 of 20 (75%)      15 of 20 (75%)      ``part-before``, ``part-after``
kbr_top   29 of 30 (96.7%)    16 of 20 (80%)      17 of 20 (85%)      ``top-before``, ``top-after96``
========  ==================  ==================  ==================  ===================================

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

Mutant 6 keeps a drain flag of lane 2 through a reset that arrives while a
drain is in stage 2. The lane then runs that drain once more after the
reset, alone among the lanes of its partition. Every real operation follows
it by at least two stages, which is the spacing that drains keep anyway, and
the partition ignores the ``pixel_valid`` of lane 2. A bounded check of the
lane miter over 24 cycles from reset, with resets and drains free within the
port rules, found no difference (run ``sby6``).

Mutant 8 raises ``op_valid`` of partition 1 through its reset, so the
partition repeats the last operation that it took before the reset in the
first cycle after it (from reading the RTL). In the testbench the first real
operation reached a partition 11 cycles and the first drain 14 cycles after
the partition's reset fell, in the resets of tests ``reset_core``,
``reset_both``, ``hazard`` and ``fresh``. This was measured once with a probe
bound to ``kbr_part`` in a copy of the testbench build outside the
checkout, and it is not proved.

Mutant 96 reloads the output head register while it is empty, so the
beat on ``m_pix_tdata``, ``m_pix_tuser`` and ``m_pix_tlast`` changes while
``m_pix_tvalid`` is low. The design holds the last beat sent there, outside
the core reset. The interface specification, section Pixel output, now
states that, and the testbench checks it in every run. All twelve runs
fail on the mutant (earliest at cycle 58) and pass on the design, and the
top's mutant check (``top-after96``) counts mutant 96 as caught, first by
run ``test=reset_both``.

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
specifications. No other rule on the inputs is used.

* A reset lasts at least four cycles (interface specification, section
  Resets).
* A drain is followed by a cycle without one (specification, section Tile
  slots and drains).
* ``scan_en`` is low (mode ``func``).

The miters compare the outputs as follows.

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

The first attempt kept drains 12 cycles away from the end of a reset for
mutant 6, on the strength of the measurement in section 2. No port rule
states that delay, so it was removed.

ABC merges the registers that agree in both versions (``&scorr``) and
``dprove`` works on the rest, with a budget of 600 s per case. Only
"Networks are equivalent" passes. A counterexample, an undecided answer,
a used-up budget or a failed step fails the case. Three control cases apply
mutants that the testbench catches (lane 0 mutant 97, lane 1 mutant 9 and
flush mutant 92), and each must fail.

Invariants
----------

The undecided cases stall on the loops of the lane. A run of hits on one
pixel carries the insertion, transmittance and colour loop registers from
one operation to the next, so plain induction of any depth can start both
versions from different loop values. The lane miter therefore takes
``INVARIANTS``, under which the loop registers of both versions are brought
out as ports (``probe_*``, made in ``elaborate.py``) and the conditions in the
following table are added to ``differ``. They are proved in the same run as
the outputs and never assumed.

==========================================  ==========================================
Condition in the original                   Must hold
==========================================  ==========================================
outside reset                               stage flags of both versions agree
                                            (not for mutant 6)
operation in stage 5                        ``slots_5`` agree
operations in stages 4 and 5                ``loop_ahead_5`` agree
operation in stage 6                        ``transmittance_6`` agree
operation in stage 8                        ``transmittance_8`` and ``color_sum_8`` agree
update in stage 5 (8) at the tracked        the unwritten slot (accumulator) word
address without a write                     equals the word held
==========================================  ==========================================

A first version also required ``loop_ahead_5`` to agree with stage 4 empty.
The base case disproved it in frame 6, because the original keeps a stale
``depth_next_3`` while stage 3 is empty. That condition now needs operations
in both stages.

With the invariants, the same ``&scorr`` and ``dprove`` still end undecided,
and the invariant cases of the controls fail as required. The other engines
in section 4 gave no answer either, and each stalled in the induction step.
The cause was not confirmed. The step starts from a state in which the
stage registers outside the loops are free in both versions, and each frame
then asks the solver to show two separate copies of the lane's multipliers
equal.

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
``signoff run signoff/kbr_top.toml --only mutants -j 4``                 ``top-after96``   420 s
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

The proof results of the runs ``proofs-final`` (before the invariants) and
``proofs-invariants`` (after) are given in the following table.

==============  =========================  =========================================
Case            Before                     After
==============  =========================  =========================================
``part-93``     equal, 63 s                equal, 63 s
``top-90``      equal, 61 s                equal, 61 s
``top-95``      equal, 62 s                equal, 62 s
``top-96``      equal, 19 s                equal, 17 s
``part-6``      undecided, 306 s           undecided, ``dprove`` gave up after 369 s
``part-19``     undecided, 279 s           undecided, ``dprove`` gave up after 292 s
``part-90``     undecided, 257 s           undecided, budget of 600 s used up
``part-99``     undecided, 257 s           undecided, budget of 600 s used up
``part-101``    undecided, 315 s           undecided, ``dprove`` gave up after 312 s
``part-109``    undecided, budget used up  undecided, budget of 600 s used up
``top-108``     undecided, 292 s           undecided, ``dprove`` gave up after 259 s
``control-97``  differ, frame 500          differ, frame 123, with invariants
``control-9``   differ, frame 6            differ, frame 6, with invariants
``control-92``  differ, frame 6            differ, frame 6
==============  =========================  =========================================

In an earlier run of the same cases (out folder ``proofs``), with a
miter that still allowed resets of three cycles, the reduced
miters that ``dprove`` left for ``top-108`` and ``part-101`` were also given
to ABC's ``pdr`` for 500 s, and that of ``top-108`` to ``ind`` with 16
frames for 573 s, without an answer.

The second attempt used the runs in the following table, all on the lane
miters with invariants. A stopped run was ended by hand to free its cores
for the next one.

=============================================================  =====================  ===========  ==========================================
Engine and case                                                Out folder             Time         Result
=============================================================  =====================  ===========  ==========================================
``dprove``, ``part-101``, first invariants                     ``try``                9 s          counterexample, disproved ``loop_ahead_5``
``ind -F 6``, ``part-101``                                     ``try``                6 s          undecided
``ind -F 10`` and ``ind -F 14``, ``part-101``                  ``try``                about 8 min  stopped without an answer
``pdr``, ``part-101``                                          ``try``                about 8 min  stopped without an answer
``ind -F 8``, ``part-109``                                     ``try``                31 s         undecided
``ind -F 8``, ``top-108``                                      ``try``                about 3 min  stopped without an answer
sby, smtbmc with yices, induction depth 6, ``part-101``        ``sby``                3 s          step failed, stage flags disagree
sby, smtbmc with yices, induction depth 6 and 8, ``part-101``  ``sby``                900 s        base case passed, step timed out
sby, smtbmc with yices, induction depth 12, ``part-101``       ``sby``                about 9 min  base case passed, step stopped
sby, smtbmc with yices, BMC depth 24, ``part-6``               ``sby6``               under 50 s   no difference
``dprove``, ``part-101``, ``top-108``, ``part-19``             ``try``                about 6 min  stopped, repeated in ``proofs-invariants``
``make mutant-proofs MUTANT_PROOF_JOBS=6``                     ``proofs-invariants``  673 s        exit code 2, seven cases failed
``prove.py``, controls, ``part-93``, ``part-6``                 ``proofs-check``       372 s        as in ``proofs-invariants``
=============================================================  =====================  ===========  ==========================================

The run ``proofs-check`` repeated five cases after an unused probe was
removed from the miter, with the same results. The first sby induction ran
before the stage flags were required to agree.
Its counterexample started the two versions with different drain flags, a
state that no reset reaches, so that condition was added.

Open items
==========

Two bench tests were added afterwards for mutants 6, 8 and 19, a core
reset inside a tile in run ``reset_core`` and slot reuse behind drains in
run ``hazard`` (run record "Core reset inside a tile and slot reuse behind
drains"). They catch mutant 6 applied to every lane and mutant 8 applied to
every partition, but not the drawn forms, which act in lane 2 and in
``u_part1`` alone. The whole runs of ``make release`` with both tests gave
the mutant figures of section 1 again, with the same survivors.

The project's equivalence checker was then tried on two lane cases with
``tools/mutant_equiv.py`` (``tools/README.rst``, section Mutant proofs). It
compares the memories at their pins and gives both versions one read data
input, so it cannot decide a mutant that adds a read or a write, and it
reported ``part-93`` as different at a read address pin, where the extra
read of a first touch shows. For ``top-108``, where no pin changes and only
a register's load does, it ran a sequential check from reset with free
registers and ended without an answer after its 600 s budget, in two
settings. The read and write enable mutants (partition 19, 90, 93, 99 and
101, top 90 and 95) were not given to it for that reason, and mutants 6
and 109 were not either, because they depend on the four-cycle reset rule,
which it cannot hold on an input. Every survivor keeps the answer of
section 1.

A guarded register correspondence was also tried on ``part-101`` with a
script outside the repository: pairs of registers equal under a stage flag
or a stage flag and a select, and implications between stage flags and
selects, proved by one-step induction with case splits and ABC. From 8,892
candidates that survived simulation, the induction step stalled on
queries that ABC left undecided within 30 to 60 s, so the run was stopped
and the script was not kept. The case stays undecided.

The seven undecided proofs fail ``make mutant-proofs`` until they are
decided. No engine found a counterexample to the invariants of section 3,
but none closed the induction step within the budget. A next attempt
would add the stage registers between the loops to the invariants, so that
the step needs only one frame, or cut the multipliers out as shared boxes
fed from both versions.

Mutant 8 has no proof case. The smallest block that contains its effect is
the top without partitions 0, 2 and 3, for three reasons found in the RTL.

* When the last operation before the reset was a drain, partition 1 raises
  its own ``dr_valid`` once more. That output of ``kbr_part`` does change,
  and only ``kbr_broadcast`` hides it, because the flush takes ``dr_valid``
  from partition 0 alone.
* When it was an update, the partition writes the words of one pixel in one
  tile slot. Only the first-touch bits of ``kbr_sequencer`` make those words
  unused. The specification describes them for the sequencer (section Tile
  slots and drains), not as a rule of the ``kbr_part`` port.
* Whether a real drain or update arrives close enough to meet the repeated
  one depends on the delay from reset through ingest, setup and the
  sequencer, which was measured and not proved.

A miter of that block holds two copies of partition 1 with its 20 memories,
the spine and the sequencer's first-touch state, more than ten times the lane
miter that ``dprove`` already leaves undecided. It was not attempted in the
budget.

The survivors left open here are proved in the later record "Surviving
mutants proved by difference tracking".
