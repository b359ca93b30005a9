==============================================================================
Control clock tap
==============================================================================

The tops laid out from the interrupt repair (commit 28d2429) put the
control flip-flops 62.4 ps after the partitions' latest flip-flop in the
flat clock check, against the specification's 30 ps target for the spine
(section "Clock tree", table "Insertion and skew"). The clock tree stage
of the top was mended (commit 2955b18), the flat clock check now holds the
target (commit cd3167c), and the four tops were laid out again from the
same netlists.

Cause
=====

The stage placed the divider on a fixed tap, the output of the trunk's
second buffer, and added delay stages ahead of the divider's buffer until
the control flip-flops' mean arrival reached the core flip-flops' mean. It
could add delay but not take it away. The control tree of the repaired
netlist came out longer, and the divider's clock pin was reached 27.7 ps
after its target with no stage added::

    divider: control tree lags 346.2 ps, target 156.9 ps
    divider: 184.6 ps after 0 delay stages, target 156.9 ps

Arrivals along the control path at SS were read from the stage's database
with placement parasitics and from the routed database with the extracted
SPEF (late arrivals, ps):

================================================  ==============  ==========
Point                                             Tree stage      Extracted
================================================  ==============  ==========
``clkbuf_trunk_0`` output                         131.1           76.7
``clkbuf_trunk_1`` output (the tap)               176.7           116.9
Divider clock pin                                 195.0           133.7
Divider QN (SDFHx1)                               279.7           230.1
``u_divider_buffer`` input (after INVx1)          302.8           264.7
``u_clock_mux`` output                            396.2           365.3
Control flip-flop ``u_csr/read_response_q[1]``    564.9           520.2
================================================  ==============  ==========

From the divider's clock pin to the control flip-flops the path grew by
16.6 ps once extracted, while the core trees shrank: the partition's own
latest flip-flop from 298.8 ps in its tree stage to 268.7 ps in the flat
check. The divider (SDFHx1) and the inverter after it (INVx1) drive short
nets whose extracted load is about twice the estimate (2.9 against 1.6 fF
and 1.5 against 0.7 fF), and together added 23.2 ps. Against the
partitions' latest flip-flop, the control flip-flops thus landed 49.3 ps
later in the flat check (+62.4 ps) than in the stage (+13.1 ps). The
top laid out before the repair, with the same scripts, had the control
flip-flops' mean 37.8 ps earlier in the stage's report (490.4 against
528.2 ps) and met the target (25.6 ps).

Mend
====

The stage now sizes the divider to SDFHx4 and the single-input cells after
it to x4, aims the latest control flip-flop at the partitions' latest
flip-flop less an allowance of 35 ps, taps the divider from the latest
trunk net that leaves it no later than its target (the second buffer's
output, then the first buffer's, then the port's own net) and stops with
an error if even the port's net is too late. It adds a delay stage only
while one more stage would not pass the target by more than its 10 ps
tolerance. The spine's core flip-flops are balanced to the partitions'
mean as before. The partition's branch of the stage is unchanged, and the
partitions' layouts of all four revisions came out byte-equal to those
before.

A trial of the stage alone on the base top's placed database, and then the
flow, gave::

    divider: control flip-flops lag 348.7 ps, partitions' latest 552.8 ps, target 169.1 ps
    divider: tapped from clknet_trunk_0, 171.3 ps, target 175.2 ps
    divider: 171.3 ps after 0 delay stages, target 175.2 ps
    control flip-flops: latest 519.1 ps, -37.7 ps after the partitions' latest, divider tapped from clknet_trunk_0

Once extracted, the control flip-flops land 13.3 ps before the
partitions' latest, 24.4 ps later against them than in the stage, half the
difference seen with the kit's weakest drives. The allowance of 35 ps is
set from these two layouts; the flat clock check, not the stage, holds the
target. The re-tap loads the first trunk buffer's net with the two tap
buffers, and the trunk now reaches the partitions' clock pins at 193.3 to
194.8 ps, inside the 195 ps target with 0.2 ps to spare. The spine tree
came out 14 ps longer before its delay stages than before (388.2 against
374.2 ps), and with the same seven stages its flip-flops' mean landed
3.9 ps after the partitions' mean in the stage (9.9 ps before it before).
Its latest flip-flop, in ``u_flush``, is now the block's latest at
485.3 ps, 21.9 ps after the partitions' latest.

Flat clock check
================

``make clock-check`` (SS) and with ``CLOCK_CORNER=FF``, on the base top,
which the 1,100 MHz and metal-only revisions share:

==========================================  ==================  ==================
Top level, flat                             Commit 57a133a      Commit 2955b18
==========================================  ==================  ==================
clk insertion, worst sink                   463.0 ps            485.3 ps
``clk_ctrl`` insertion, worst sink          521.3 ps            450.1 ps
Flip-flop skew, both levels                 92.8 ps             51.3 ps
Spine after the partitions' latest          62.4 ps (fails)     21.9 ps
Divider clock pin                           133.6 ps            111.3 ps
Partition clock pins                        187.8 to 190.3 ps   193.3 to 194.8 ps
Register-file offset, SS                    77.9 to 89.2 ps     77.9 to 89.2 ps
FF: clk / ``clk_ctrl`` / skew               312.3 / 301.0 /     317.7 / 268.0 /
                                            33.5 ps             51.6 ps
FF: spine after the partitions' latest      --                  -5.5 ps
FF: register-file offset                    43.2 to 66.0 ps     43.2 to 66.0 ps
==========================================  ==================  ==================

The check with the spine's target was run on the layout of commit 57a133a
before the new layout and failed: "spine flip-flops 62.4 ps after the
partitions' latest, over 30.0 ps".

The same target holds in the 1,100 MHz and metal-only revisions, which
share the base top's clock tree (``make eco-clock-check`` 21.9 ps,
``make metal-clock-check`` 21.8 ps at SS). The grade's top, laid out with
the same stage, reads 8.2 ps (``make fast-clock-check``; clk 467.4 ps,
``clk_ctrl`` 438.7 ps, skew 35.1 ps, against 478.2, 484.7 and 53.0 ps
before). ``tests/clock_tree_bad.sh`` passes its five cases on the new
layout, the spine's among them.

Revisions on the new base
=========================

The 1,100 MHz round reads +25.4 ps at 909 ps on the new top before any
swap and swaps no cell there, so the revision's top DEF is again byte-equal
to the base top's; the partition's round swaps its 119 cells as before.
The metal-only round maps the ID change onto the same 4 spares (two INVx1
and two NOR2x1 in groups g054 and g060), with 9 changed nets and no router
or antenna violation; its simulation and equivalence against the
revision's netlist pass. Every ECO and metal-only script still runs in the
build.

Own checks (``make views signoff-scripts eco-checks eco-views
metal-checks metal-views fast-checks fast-views fast-scan-route``, and the
two revisions' clock checks with ``CLOCK_CORNER=FF``) pass. Flat timing:
base +31.5 ps setup, +14.4 ps hold in mode ``func`` and +13.1 ps in mode
``shift`` at FF (hold was +15.3 ps); 1,100 MHz +13.7 ps, metal-only
+13.6 ps; grade +18.2 ps setup (was +25.0 ps, worst in ``u_setup``) and
+11.8 ps hold. Vt mix: top 6.8% SLVT (was 4.6%), grade top 5.7%. Top
utilization 59.5%, spares 1.87% of 33,151 design logic cells. Hold
buffers at the top 4,038 (was 3,726), grade 4,476 (was 4,105). The grade's
scan inputs cross at least 54.2 ps at FF (6.50%).

Sign-off
========

Every whole run was made in the working build. The partitions' layouts
did not change, so their runs of row 75 stand. The tops' runs used
``--record``, since their figures moved by more than the record check's
2%, and their rows in ``runs/signoff.csv`` were written by those runs.
Setup is at SS, hold the least at FF over both modes.

==================  =========  =======  ===================  ===================  ===================
Configuration       Flags      Time     Verdict              Setup / hold         Commit 28d2429
==================  =========  =======  ===================  ===================  ===================
``kbr_top``         --record   2,824 s  SIGNOFF PASS, 29     +55.4 / +12.7 ps     +45.1 / +10.8 ps
``kbr_top_eco``     --record   2,840 s  SIGNOFF OPEN, 28     +41.0 / +12.7 ps     +16.1 / +10.8 ps
                                        passed, frozen and
                                        goals open
``kbr_top_metal``   --record   2,685 s  SIGNOFF PASS, 30     +41.0 / +12.7 ps     +16.1 / +4.9 ps
``kbr_top_fast``    --record   2,679 s  SIGNOFF PASS, 30     +17.9 / +10.6 ps     +23.1 / +14.6 ps
``kbr_top_eco``     --         2,333 s  SIGNOFF OPEN, 29     +41.0 / +12.7 ps     +16.1 / +10.8 ps
                                        passed, frozen and
                                        goals open
==================  =========  =======  ===================  ===================  ===================

``kbr_top_eco`` is open on the two rows of ``signoff/pending`` that start
with 'tool:': the sign-off command's frozen check stops with "frozen.start
is the final layout itself" on a final DEF equal to its start, and the
goal on the touched share then has no figure; sign-off 1.6d does the
same. ``make eco-check`` stands in (0 of 37,421 top instances added,
removed, resized or moved). The rows' text was brought to this layout and
the revision was run once more without ``--record``: open on those rows
alone, with its record check passed against the rows of its first run.

Power of the tops: 358.32, 362.25, 362.33 and 409.43 mW (was 358.19,
362.12, 362.19 and 409.66 mW). The drop at the top is unchanged at 1.71%
VDD and 1.52% VSS in the base, 1.72% and 1.54% in the 1,100 MHz and
metal-only revisions and 1.95% and 1.75% in the grade. The metal-only top's least hold, +4.9 ps
on ``scan_in[3]`` before, is now +12.7 ps like the base's.

CI
==

``.ci/run`` in a fresh clone of commit cd3167c with an empty HOME, held to
8 cores beside a whole run: 11 passed, 0 failed, 655 s.
