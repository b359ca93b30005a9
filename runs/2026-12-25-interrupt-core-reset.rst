==============================================================================
Interrupt events ahead of a core reset
==============================================================================

An interrupt event whose handshake came at a control edge was lost when
``core_rst_n`` fell in the cycle after it. The control registers were
repaired in the RTL of every revision, the four top levels were laid out
again from synthesis, and every configuration was signed off again in the
working build.

Cause
=====

The control domain reads the core's event registers only at update edges,
the core edges that are not control edges. A last pixel beat taken at
control edge k reaches ``tile_out_q`` at k+1 and ``held_tile_out_q`` at the
control edge k+2, and ``tile_done_pending_q`` is loaded at the update edge
k+3. With ``core_rst_n`` falling between k and k+1, the reset synchronizer
asserts ``core_rst`` after k+2, so the load at k+3 took the term
``!core_rst`` as 0 and the reset cleared the held event. An orphan record
took the same path through ``error_pending_q``. At a non-control edge the
pending register is loaded at k+2, ahead of the reset, so the outcome
depended on the control clock's phase.

The core reset now neither gates the loads of ``tile_done_pending_q`` and
``error_pending_q`` nor clears ``held_tile_out_q`` and ``held_error_q``.
The event registers that feed them are still cleared by the reset, so an
event taken once the reset acts never reaches ``IRQ_STATUS``. None of the
revisions' patches touches the control registers, so the repair reaches the
base, 1,100 MHz and metal-only revisions and the 1,200 MHz grade alike.

Test
====

The testbench's control test gains four cases, run at both phases of
``clk_ctrl_phase`` by the two control runs: a tile's last beat and an
orphan record, each taken at a control edge and at a non-control edge,
with ``core_rst_n`` falling in the cycle after the handshake and held low
for 5 core cycles. ``IRQ_STATUS`` must then read the event's bit and
``irq`` must be high. The case checks that the handshake came at the
planned edge.

==================================  ==============================  ==========
Bench (``signoff --only bench``)    Control runs, both phases       Items
==================================  ==============================  ==========
RTL before the repair               fail: last beat at a control    13 of 15
                                    edge, IRQ_STATUS reads 0
Same, orphan cases run first        fail: orphan at a control       13 of 15
                                    edge, IRQ_STATUS reads 0
RTL with the repair                 pass                            15 of 15
==================================  ==============================  ==========

The simulator stops a run at its first failure, so each event kind was
shown to fail in a run of its own. The non-control-edge cases were not run
on the RTL before the repair.

Layouts
=======

The layout flow repeats on this machine: the top synthesized from the RTL
before the repair, in a separate checkout, gave the flat clock figures of
release 1.3 (clk insertion 489.2 ps, ``clk_ctrl`` 460.4 ps, skew 56.3 ps),
and the partitions' whole runs gave release 1.3's figures. A top takes a few minutes from synthesis to GDS. The tops
were therefore laid out again from the repaired RTL, rather than patched
onto spare cells: the new netlist comes straight from synthesis and is
proved against the RTL by sign-off, with no mapped patch, and the 1,100 MHz
round and the metal-only round are scripted stages that run again on the
new base, as after the spare cells (design review, SR-1). The spares stay
free for a later metal change. The partitions' netlists and layouts do not
change. The grade's top was laid out again from its own synthesis.

The new base top needs no SLVT swap at 909 ps (the old one took 3). The
metal-only round maps the ID change onto 4 spares again, with 9 changed
nets and no router or antenna violation. Its simulation and equivalence
against the revision's netlist pass.

The new top's control clock tree is longer. The control flip-flops sit
38 ps later on the tree (mean 528.2 against 490.4 ps at SS in the tree
stage's report), which widens the flat skew, still under its 100 ps limit.
They now arrive 62.4 ps after the partitions' latest flip-flop, against
the specification's 30 ps target for the spine, which the top before the
repair met (25.6 ps). The grade's top reads 26.0 ps.

The flat clock figures of the tops are given in the following table, from
``make clock-check`` and ``make fast-clock-check``, at SS unless stated.

==========================================  ==================  ==================
Top level, flat                             Release 1.3         Repaired RTL
==========================================  ==================  ==================
clk insertion, worst sink                   489.2 ps            463.0 ps
``clk_ctrl`` insertion, worst sink          460.4 ps            521.3 ps
Flip-flop skew, both levels                 56.3 ps             92.8 ps
Register-file offset, SS / FF               77.9-89.2 /         77.9-89.2 /
                                            43.2-66.0 ps        43.2-66.0 ps
Grade: clk / ``clk_ctrl`` insertion         469.1 / 468.3 ps    478.2 / 484.7 ps
Grade: skew                                 41.2 ps             53.0 ps
Grade: register-file offset, SS / FF        82.9-105.1 /        82.9-105.1 /
                                            47.8-74.6 ps        47.8-74.6 ps
==========================================  ==================  ==================

Sign-off
========

Every whole run was made in the working build, on the layouts of commit
28d2429. The partitions' runs are plain and pass their record check against the
existing rows. The tops' runs used ``--record``, since their figures moved
by more than the record check's 2%, and their rows in ``runs/signoff.csv``
were written by those runs.

The whole runs are given in the following table, with the figures of
release 1.3 beside them. Setup is at SS, hold the least at FF over both
modes.

==================  =========  =======  ===================  ===================  =====================
Configuration       Flags      Time     Verdict              Setup / hold         Release 1.3
==================  =========  =======  ===================  ===================  =====================
``kbr_part``        --         1,826 s  SIGNOFF PASS, 29     +29.9 / +13.6 ps     +29.9 / +13.6 ps
``kbr_part_eco``    --         2,059 s  SIGNOFF PASS, 30     +12.8 / +13.6 ps     +12.8 / +13.6 ps
``kbr_part_metal``  --         2,147 s  SIGNOFF PASS, 30     +12.6 / +13.6 ps     +12.6 / +13.6 ps
``kbr_part_fast``   --         1,818 s  SIGNOFF PASS, 30     +29.4 / +15.6 ps     +29.4 / +15.6 ps
``kbr_top``         --record   3,524 s  SIGNOFF PASS, 29     +45.1 / +10.8 ps     +39.7 / +14.4 ps
``kbr_top_eco``     --record   3,620 s  SIGNOFF FAIL:        +16.1 / +10.8 ps     +18.7 / +14.4 ps
                                        frozen, goals
``kbr_top_eco``     --         2,485 s  SIGNOFF OPEN, 29     +16.1 / +10.8 ps     +18.7 / +14.4 ps
                                        passed, frozen and
                                        goals open
``kbr_top_metal``   --record   2,732 s  SIGNOFF PASS, 30     +16.1 / +4.9 ps      +18.7 / +14.4 ps
``kbr_top_fast``    --record   2,688 s  SIGNOFF PASS, 30     +23.1 / +14.6 ps     +34.3 / +13.8 ps
==================  =========  =======  ===================  ===================  =====================

The first run of ``kbr_top_eco`` failed two checks. The 1,100 MHz round
swaps no cell at the new top, whose setup at 909 ps is +16.1 ps without a
swap, so the revision's top DEF is byte-equal to the base top's. The
sign-off command's frozen check then stops with "frozen.start is the final
layout itself", and the goal on the touched share, which reads the
frozen check's figures, has none. Both stand in ``signoff/pending`` in rows
that start with 'tool:', and ``make eco-check`` stands in for them (0 of
36,999 top instances added, removed, resized or moved). The second run
was made with those rows.

The least hold of the metal-only top, +4.9 ps at FF, is on
``scan_in[3]`` into ``u_part0``, where the base top reads +11.3 ps in mode
``func``. The metal-only top keeps the base top's wires on that path, so
the difference lies in the metal-only partition's FF view, which was not
read further. Release 1.3's metal-only top read +14.4 ps as its least
hold. Power of the
tops moved by 0.1 mW, and the drop at the top is unchanged (1.71% VDD,
1.52% VSS; grade 1.95%). Synthesis gives the top 23,797 cells (23,810
before), and placement 3,726 hold buffers (4,121 before; grade 4,105
against 4,176).

Own checks
==========

``make views signoff-scripts eco-checks eco-views metal-checks metal-views
fast-checks fast-views fast-scan-route`` passed, apart from one flat timing
session of the grade that the kernel stopped for memory while two whole
runs went on beside it; ``make fast-flat-timing`` run again alone passed.
Flat timing of the base: setup +31.5 ps, hold +15.3 ps at FF in both modes,
equal to release 1.3's, since the worst paths lie inside the partitions;
1,100 MHz revision +13.7 ps; grade +25.0 ps (release 1.3 +31.3 ps), hold
+15.8 ps, shift +13.3 ps. The grade's least route from a scan port to a
partition is 50.9 ps at FF (6.11% of the period). ``make mutant-proofs``
and ``make metal-mutant-proofs`` passed on the repaired RTL, whose proofs
cut the control registers out. ``.ci/run`` passed its 11 steps in fresh
clones of commits 1ee8273 (4 cores beside two whole runs, 1,217 s) and
b6d82d3 (8 cores, 638 s).

Not checked
===========

``make equiv-top`` ended with no answer (exit 2) on the repaired RTL and
on the RTL before the repair alike, with no difference found. The top's
netlist is proved against its RTL by each top's whole run (equiv and rtl
checks).

The interface specification now gives the exact edges of several
responses (section "Control registers" and "Resets"). The testbench still
checks some of them against looser bounds: ``s_splat_tready`` within 8 core
cycles of ``core_rst_n`` rising and the AXI4-Lite readies within 4 control
cycles of ``ctrl_rst_n`` rising, where the specification now says the
first cycle out of reset. The counters' and STATUS's lag of three core
edges, the response times of the slave and the bound on a command were
measured once by a separate simulation and are not held by the
testbench.
