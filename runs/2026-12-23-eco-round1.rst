==============================================================================
ECO revision, round 1
==============================================================================

.. sectnum::

Result
======

The 1,100 MHz revision closes in one round of Vt swaps on each level's
routed database, with no cell moved and no wire changed. The round's
figures at SS over 909.0 ps, from the flow's extraction, are given in the
following table for the base layout at commit f25eaf2.

==========  ======  =======  ============  ============  ============  ==========
Level       Cells   Swapped  Touched       Setup before  Setup after   Hold at FF
==========  ======  =======  ============  ============  ============  ==========
kbr_part    51,065  119      0.23%         -6.2 ps       +8.1 ps       +13.3 ps
kbr_top     36,819  1        0.00%         +7.0 ps       +12.1 ps      +13.9 ps
==========  ======  =======  ============  ============  ============  ==========

The partition's swaps apply to all four instances, since they are copies
of one master. The SLVT share rises from 10.6% to 10.7% in the partition
and stays at 5.3% at the top (``make eco-vt-check``). ``make eco-check``
finds no cell added, removed or moved against the base DEF of each level,
and the NETS and SPECIALNETS sections of each level's DEF are the same as
the base revision's.

Method
======

``eco/eco.tcl`` reads the level's ``10_finish.odb``, the revision's
constraints (``eco/revision.patch`` applied to copies) and extracted
parasitics. Each round takes every endpoint under 8 ps of setup slack at
SS and swaps the slowest LVT or RVT cell of its worst path to the SLVT cell
of the same size. The three flavours have the same footprint and pins, so
the placement, routing and fill stay valid. The round stops when no path
is under the margin, when no cell on the failing paths can change, at 3%
of the instances, or at 35% SLVT. Clock tree cells are never swapped.

The first trial of the round counted the filler cells of the partition
(about 217,000, many of them SLVT) as SLVT cells and stopped before its
first swap. Fill is now left out of the count.

Sign-off
========

Both levels of the revision were signed off whole, the partition first,
and the top with the partition's passing report. The figures are given in
the following table.

=================  =================  ==============  =============  ===================
Configuration      Verdict            Setup (909 ps)  Hold           Frozen
=================  =================  ==============  =============  ===================
``kbr_part_eco``   PASS, 28 checks    +13.0 ps        +13.6 ps       119 resized, 0 moved
``kbr_top_eco``    OPEN, 28 passed    +15.5 ps        +14.0 ps       1 resized, 0 moved
=================  =================  ==============  =============  ===================

Neither level adds, removes or moves a cell, and no net is rerouted. The
partition draws 199.7 mW at 1,100 MHz with a static drop of 0.63%. The
top's power and ir checks are open, as in the base revision, because the
locked limits give the register files' power at the top (see the pending
list). Flat timing of the revision (``make eco-flat-timing``) reads
+13.8 ps of setup at SS and +15.3 ps of hold at FF.

Not checked
===========

Hold is not repaired by the round, only checked (it fails below 3 ps at
FF). The round's slack comes from the flow's extraction, not from
sign-off's, which the whole runs of ``signoff/kbr_part.eco.toml`` and
``signoff/kbr_top.eco.toml`` judge.

Round 1 on the layout at commit fcecd8b
=======================================

The top was routed again with the wider M8 and M9 mesh (run record "Top
power and static drop"), and the round was made again on it. The partition
is unchanged. The figures are given in the following table, from the round's
reports, ``make eco-checks`` and the whole sign-off runs of both
configurations.

=================================  ==================  ==================
Figure                             ``kbr_part_eco``    ``kbr_top_eco``
=================================  ==================  ==================
Cells swapped to SLVT              119                 0
Touched share of the instances     0.23%               0.00%
SLVT share                         10.7%               6.3%
Setup at SS, 909 ps                +13.0 ps            +32.3 ps
Hold at FF                         +13.6 ps            +14.7 ps
Setup at FF                        +205.9 ps           +210.5 ps
Power                              199.7 mW            847.1 mW
Static drop, worst rail            0.63%               5.39% (open)
=================================  ==================  ==================

Flat timing of the revision reads +13.8 ps of setup at SS and +15.3 ps of
hold at FF in mode ``func``. The top's round found +25.2 ps of setup at SS
before any swap, so the top's revision is the base layout unchanged. The
sign-off command's frozen check cannot judge a DEF that equals its start,
and the open list says so (run record "Release 1.0").
