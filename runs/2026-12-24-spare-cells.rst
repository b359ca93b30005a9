==============================================================================
Spare cells
==============================================================================

.. sectnum::

Cause
=====

The next stepping changes function and may change only the metal and via
masks of the 1,100 MHz revision, so both levels' base layouts need spare
cells. They must go in without moving a design cell, so that the 1,100 MHz
round keeps its closure (finding SR-1 of the design review).

Runs
====

Stage ``9_spares`` (``flow/spares.tcl``) was added between detailed routing
and the finish stage of both levels. It sites groups on a staggered grid of
19.0 um by 16.5 um over the standard-cell area, adds groups at the farthest
point of the area until every point is within 11 um of a grid point, puts
each cell into the nearest free run of sites, ties every input of a group to
one ``TIELOx1`` and routes the tie nets with the incremental router. It
stops if a design cell has moved or changed master.

First run
---------

The first run put 891 spares into the partition and 621 into the top. The
partition moved no cell, but its timing views changed in their last digits
(a table index of 318.729 became 318.651, for example), because the router
changed the wires of a few nets near the new cells. Every stage of the top
hashes those views, so the top was laid out again from its floorplan, and
``scripts/eco_check.py`` against release 1.1 read::

    kbr_top: 3533 added, 3241 removed, 3549 resized or swapped, 28140 moved

The top's placement and routing stages now read views of the partition
written from its routed database before the spares (``kbr_part.route.lib``
and ``kbr_part.route.ff.lib``). These equal release 1.1's views byte for
byte, so the top's stages up to detailed routing give release 1.1's layout
again, and only the top's finish stage, its sign-off and the 1,100 MHz
round read the final views.

Anchored groups
---------------

The review of the specification's spare plan (finding S2-1) routed the
clamp through grid groups alone and found lane 0 short by 41.7 ps at
909 ps, with ``a[1]`` through four RVT cells over 11 um to 26 um of wire. The
partition therefore got eight anchored groups of LVT cells, one beside each
``alpha_4[1]`` and ``alpha_4[0]`` register, found by name, for the clamp's
last stages. The round keeps a mapping in which a changed bit's old value
passes at most two cells.

Result
======

The figures of the final stage are from ``spares.rpt`` of each level and
from ``scripts/eco_check.py`` against release 1.1's final DEF, as given in
the following table.

=====================================  ===========  ===========
Quantity                               Partition    Top
=====================================  ===========  ===========
Grid groups                            81           69
Anchored groups                        8            0
Spare cells, tie cells included        943          621
Spares over design logic cells         1.99%        1.87%
Farthest point of the area to a group  11.6 um      11.6 um
Design cells added, besides spares     0            0
Design cells moved, removed, resized   0            0
Design nets whose wires changed        26           10
Router and antenna violations          0            0
=====================================  ===========  ===========

At the top the changed nets include one clock leaf of the spine
(``clknet_leaf_31_clknet_spine``). The flow's routed timing of both levels
is that of release 1.1 to the tenth of a ps (partition setup +22.8 ps, hold
+13.3 ps at FF; top +32.8 ps and +14.5 ps). The 1,100 MHz round, run again
by its script on the new base, swapped the same 119 partition cells and 3
top cells, with the same figures in ``eco.rpt``.

Sign-off
========

``make signoff-part signoff-top`` with ``--record`` on the new base, and
``make signoff-scripts`` beside it, gave the figures in the following
table, against those of release 1.1 (``runs/runs.rst``, rows 57 and 64).

=====================================  ==================  ==================
Figure                                 Release 1.1         With spares
=====================================  ==================  ==================
``kbr_part``                           PASS, 29 checks     PASS, 28 checks
``kbr_top``                            PASS, 30 checks     PASS, 29 checks
Setup, partition / top                 +29.9 / +39.7 ps    +29.9 / +39.7 ps
Hold at FF, partition / top            +13.6 / +14.4 ps    +13.6 / +14.4 ps
Power, partition / top                 80.60 / 358.08 mW   80.60 / 358.09 mW
Leakage, partition                     2.66648 mW          2.66660 mW
Static drop, partition / top           0.61% / 1.71%       0.61% / 1.71%
Placed cells (sign-off), part / top    47,357 / 33,195     48,300 / 33,816
Flat timing, setup SS / hold FF        +31.5 / +15.3 ps    +31.5 / +15.3 ps
Clock insertion, skew                  489.2, 56.3 ps      489.2, 56.3 ps
Utilization, spares apart              61.5% / 59.4%       61.5% / 59.4%
=====================================  ==================  ==================

The runs with ``--record`` leave the record check out, which is why each
level shows one check fewer. The sign-off's ``placed_cells`` counts the
spares in, and the project's utilization and Vt checks count them apart
(they add 0.47% and 0.35% of the core). The scan shift through all 20
chains and the four-state simulation passed.

Not checked
===========

The spares' own timing is not judged, since their outputs are open. The
26 and 10 nets whose wires changed were not compared one by one with
release 1.1's. The reach of 11.6 um is measured on a sample of one point
a micron in every fourth row, from each group's centre.
