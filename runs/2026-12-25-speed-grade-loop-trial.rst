==============================================================================
Speed grade, loop trial
==============================================================================

The 1,200 MHz grade starts from the metal-only revision's RTL at 833.0 ps.
Each lane has three one-cycle loops: the insertion network, the
transmittance product and the colour sums. The trial placed the partition
with the grade's flow (``make fast-paths-kbr_part``, placement parasitics,
ideal clock, SS) and read the worst setup path of every class of paths
(``scripts/path_classes.tcl``). Placed timing is the measure, since
synthesis sizes each path against its own layout estimate and its reports
read 60 to 170 ps worse than placement on the same netlist.

Unchanged RTL
=============

The unchanged RTL (run s0) met the insertion and colour loops narrowly and
missed the transmittance loop by 25.8 ps. Its worst transmittance path
starts at ``blend_complement_5[2]`` and spends about 200 ps recoding the
multiplier's operand before the partial products begin::

    74.3  blend_complement_5[2]/QN   SDFHx1_ASAP7_75t_L
   217.7  _12198_/Y                  XNOR2x2_ASAP7_75t_SL   fanout 14
   276.2  fanout4585/Y               BUFx2_ASAP7_75t_R
   806.5  transmittance_6[15]/D      slack -25.8 ps

The insertion loop ran a seven-cell ripple compare and three buffers of
fanout 14 to 16 on its shift selects, and the colour loop's sum register
carried five loads of 13.5 fF (168 ps from clock to output).

Patch
=====

The grade's patch (``fast/rtl.patch``) changes only ``kbr_lane.sv``. The
changes and the placed paths that call for them are given in the following
table.

=================  ===========================================================  ==================================
Part               Change                                                       Reason in the placed paths
=================  ===========================================================  ==================================
transmittance      alpha recoded to radix-4 digits in stage 4 for each of its   200 ps of recoding at the start
                   sources and picked by the ``blend_entry`` selects, then      of the loop's worst path (s0)
                   registered as ``blend_digits_5``, held twice
transmittance      loop select folded into the digits, own loop copy of         the ``transmittance_now``
                   ``transmittance_6`` (``transmittance_loop_6``)               multiplexer and 20 product loads
                                                                                of ``transmittance_6`` (r1, r3)
insertion          depth compare as a tree of less and equal pairs, shift       ripple compare of seven cells,
                   selects formed twice                                         select buffers of fanout 14 to 16
colour             loop reads its own copy of the sum (``color_feedback_8``),   13.5 fF on the sum register
                   one loop select per byte
drain blends       pair weight held once per channel                            fanout 29 on ``pair_weight``
=================  ===========================================================  ==================================

Every loop stays one cycle, no output changes its latency, and the
products keep the interface specification's arithmetic. The transmittance
is never held as a logarithm.

Trials
======

Fifteen trials were placed. The first patch (v1) moved the loop selects
behind written-out products and prefix adders, and made every loop worse,
since it put the operand select in front of the second product and
synthesis maps a written-out prefix adder back to a slower one. The select
moves alone (s2) gained 3 ps on the transmittance loop. Recoding the
operand a cycle early (r1 to r3) removed the recoding from the loop, and
the copies of r4 to r13 removed the buffer trees that then led the paths.
The placed slacks of the unchanged RTL and the chosen patch are given in
the following table, in ps.

=========================  ==============  ==============
Class                      s0 (unchanged)  r13 (patch)
=========================  ==============  ==============
insertion loop             +0.2            +22.1
transmittance loop         -25.8           +6.7
colour loop                +39.2           +30.7
exponent and opacity       +19.4           -7.5
colour terms               -21.2           -32.0
drain blends               -40.7           -37.5
register file read         +502.4          +493.3
register file write        +251.6          +303.1
crossings in               +113.1          +84.2
crossings out              +72.0           +21.0
scan                       +185.8          +174.1
=========================  ==============  ==============

Every loop meets 833 ps in placed timing, and every other class is within
42 ps (5% of the period), so the grade went on to routing with the patch.
Classes that the patch does not touch move by up to 51 ps from one
netlist's placement to the next, while the same netlist places to the same
figures, so the transmittance loop's +6.7 ps is a small margin. The
synthesized partition grows from 39,777 to 42,358 cells (6.5%), and its
SLVT share falls from 16.5% to 15.1%.

Equivalence and testbench
=========================

The patch adds registers (the digits and the copies) and removes
``blend_alpha_5``, ``blend_complement_5`` and ``transmittance_loop_5``, so
registers do not pair one to one and a sequential check is needed. The
new products were checked against the metal-only operators by exhaustive
simulation over every operand, alpha and loop select (2^25 cases each),
and the compare tree against ``<=`` over all 2^32 pairs, with no mismatch;
a copy with one flipped result bit was caught. A SAT proof showed that the
digits picked per source equal the digits of the picked alpha, and that the
split shift equals the single one. The equivalence tool's sequential check
of the whole partition after reset ended undecided in three runs (up to
1,500 s), with no difference found and 644 registers without a partner.
The step from these parts to the whole lane rests on a written argument
(every copy is loaded on the same clock from the same value as its
original, and every operation loads it before it reads it), which no tool
has proved.

The metal-only revision's testbench passed on the patched RTL with its
expected outputs unchanged (lock, design and bench, 15 of 15 runs,
16 updates per cycle).
