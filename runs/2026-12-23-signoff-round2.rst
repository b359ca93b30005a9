==============================================================================
Second sign-off of both levels
==============================================================================

.. sectnum::

Result
======

After the register files' clock branch, the matched bundles and the top's
detailed routing from M2, the whole sign-off was run on each level until
both passed. Each failure and its fix are given below. The last runs, on
the layout at commit f25eaf2, are given in the following table.

==============  ===================  =========  =========  ==========  ============
Configuration   Verdict              Setup      Hold       Power       Static drop
==============  ===================  =========  =========  ==========  ============
``kbr_part``    PASS, 27 checks      +29.9 ps   +13.6 ps   195.3 mW    0.61%
``kbr_top``     OPEN, 27 passed      +43.7 ps   +14.0 ps   not run     not run
==============  ===================  =========  =========  ==========  ============

The top's power and ir checks are open: the locked limits give the register
files' power at the top, where they are no macros of the layout, and the
command stops before it runs. The first whole run of the top on this
layout failed drc only because the pending list still held the row of the
old M1 marker, which no longer failed. drc run alone with the row removed
passed, and the whole run was made again.

Partition DRC
=============

The partition's first whole run on the new layout failed drc on one marker::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
      along the direction perpendicular to the M1 length' at (114.45, 129.19)
      in kbr_part; stock blocks have none

It is the router's M1 jog between two vias on one cell pin that the top had
before. Detailed routing of the partition now starts at M2, as the top's
does. Router and antenna violations stayed at 0, and drc passed alone on the
default draw of windows and on ``--seed 7``. The next whole run passed.

Top setup from a scan port
==========================

The top's setup at SS after routing fell from +11.9 to -27.4 ps when the
partition's views changed, on multiplier paths of ``u_setup`` that the
clock tree stage's repair leaves near -58 ps in every run. The finish stage
now swaps the slowest cells of the paths under 10 ps to SLVT on the routed
wires (``flow/vt_swap.tcl``), which brought the flow's figure to +1.9 ps
with 17 cells. The whole run of the top then failed on one path::

    fail setup/func/SS: -0.008474 ns (at least 0), scan_in[15] to
      u_part3/scan_in[3]; 1 of 15081 endpoints miss

The scan inputs are not registered in the spine. The path takes 50% of the
period outside, 128 ps of the top's buffers and wires from the south edge
to ``u_part3``, and then the partition's own input path, where the flow had
put about 130 ps of hold buffers at SS because the partition's constraints
let its scan inputs change at the clock edge. At the top every scan input
crosses at least 37.6 ps at FF, so the partition's scan-input hold budget
now starts at 37 ps in both modes. The rebuilt partition and top gave
+22.8 and +36.0 ps of setup in the flow's report, with no swap needed at
the top. The run of the top on the old layout was stopped after the slack
check.

Rebuild from a clean clone
==========================

``make signoff`` was run in a fresh clone of commit 5d60d68 with an empty
build folder. It rebuilt both levels and the ECO revision from the RTL in
72 minutes and gave the same verdicts: ``kbr_part`` PASS (28 checks),
``kbr_top`` OPEN (28 passed), ``kbr_part_eco`` PASS (29 checks) and
``kbr_top_eco`` OPEN (29 passed), power and ir open at both tops. The
record check, which compares the main figures with ``runs/signoff.csv``,
passed in all four runs, and flat timing, the clock check, the bundle
check and the ECO checks read the figures above.

Not checked
===========

The top's power and ir checks cannot run under the locked limits (see the
pending list). The drc check of each level reads a sample of windows.
