==============================================================================
Top power and static drop
==============================================================================

.. sectnum::

Result
======

The top's power and drop checks run now that the limits give no register
file power at the top. The top draws 828.7 mW. Its static drop was 14.6%
on VDD with the first grid and is 5.3% with the mesh on M8 and M9 made as
wide and dense as the deck allows, against the top's share of 2%. The
spine's own cells stay within 2.0%. The drop is worst at the partitions'
supply pins, and the item stays open.

Power by part
=============

The top's power from the whole sign-off run of the layout at commit
fcecd8b is given in the following table. Each partition counts with the
power of its own whole run. The first run, on the first grid, read
828.5 mW.

==================================================  ==========
Part                                                Power
==================================================  ==========
Four partitions, 195.3 mW each                      781.3 mW
Two ``fakeram_256x128``, 6 + 3.1 mW each            18.1 mW
Two ``fakeram7_64x256``, 4 + 3.0 mW each             14.0 mW
Spine cells (logic, clock, flip-flops, leakage)       15.2 mW
Total                                               828.7 mW
==================================================  ==========

The check adds the stated SRAM power (6 and 4 mW) to the figure of their
Liberty views (3.1 and 3.0 mW), so the spine's SRAMs count with 32.1 mW
rather than 20 mW. Power and drop are estimates, because the SRAMs have
only a typical model.

Drop map
========

The worst 40 um regions of the drop map, by ``scripts/drop_regions.py``
on the check's voltage files, are given in the following tables, before
and after the grid change. The check reports a partition as one terminal.

First grid (M9 1.6 um at a 20 um pitch, M8 0.64 um at 20 um):

=========================  ========  ========  ==========================
Region (um)                VDD       VSS       Worst terminal
=========================  ========  ========  ==========================
240-280 x 40-80            14.61%    13.54%    ``u_part1``
40-80 x 40-80              14.45%    13.50%    ``u_part0``
240-280 x 240-280          13.94%    14.45%    ``u_part3``
40-80 x 240-280            13.80%    14.44%    ``u_part2``
120-160 x 240-280          5.75%     3.21%     ``u_ingest`` SRAM
=========================  ========  ========  ==========================

Kept grid (M9 2.0 um at 6 um, M8 0.64 um at 3.28 um), whole sign-off run
of the layout at commit fcecd8b, which gave the same drops as the trial:

=========================  ========  ========  ==========================
Region (um)                VDD       VSS       Worst terminal
=========================  ========  ========  ==========================
240-280 x 40-80            4.84%     5.27%     ``u_part1``
40-80 x 40-80              4.71%     4.96%     ``u_part0``
240-280 x 240-280          5.15%     4.37%     ``u_part3``
40-80 x 240-280            5.02%     4.11%     ``u_part2``
120-160 x 120-160          1.95%     1.79%     spine row end cells
=========================  ========  ========  ==========================

Cause
=====

The current map shows where the drop arises. The check draws each
partition's power at three points of each of its M5 supply pins, the two
ends and the middle, so each 0.12 um pin takes 2 to 4 mA at a point. An
M5 pin has 3.9 ohm/um. With the first grid the nearest M8 stack was 6 um
from the middle point, and that piece of M5 alone dropped about 2.5 mA
over 23 ohm. The M9 straps next to each feed point carried 10 mA over 5 ohm
per 20 um.

Three grids were tried from the same placed top, each through routing and
the power and ir checks. The figures are given in the following table.

============================================  ==========  ==========  ===========
Grid                                          VDD         VSS         Spine worst
============================================  ==========  ==========  ===========
M9 1.6/20 um, M8 0.64/20 um (first)           14.61%      14.45%      5.75%
M9 2.0/6 um, M8 0.64/4 um                     5.51%       5.11%       1.82%
M9 2.0/6 um, M8 0.32/2.64 um                  5.82%       6.12%       --
M9 2.0/6 um, M8 0.64/3.28 um (kept)           5.15%       5.27%       1.95%
============================================  ==========  ==========  ===========

The kept grid puts the M9 straps at the deck's widest 2 um with the 1 um
spacing of long edges, and the M8 straps at the same spacing. M8 stays
0.64 um wide, because the stacks to the partitions' M5 pins land on M6,
which may be at most 0.64 um across. Narrower M8 at a finer pitch gave
more stacks with fewer cuts each and a worse drop. Routing, timing and
the top's fill were unchanged in kind (0 router violations, setup +54.2 ps
at the finish stage).

What remains is in three parts of about equal size: the spread of each
feed point's 18.5 mA over the M8 and M9 mesh (about 14 mV, which the
spine's cells also see), the stack from M8 to M5 at 11.8 ohm a V5 cut,
and up to 1.6 um of M5 pin between a point of the check and the nearest
stack. The feed points are fixed by the specification at one per rail
every 40 um, and the partition's pins are frozen with its layout, so the
top's share of 2% is not met. The sum of both levels is 0.61% plus 5.27%,
5.9% on the worst rail against 3%.

Partition power in the top's run
================================

The top's run takes a partition's power from the partition's own report,
but only from a report that names the partition's GDS by its digest. The
first whole run of the top on the kept grid came after the partition's GDS
had been written again, with a new time stamp, so no report matched. The
run counted the four partitions at 0 mW and read a drop of 1.44%, and its
levels check failed on the same cause::

    fail kbr_part: no run of its own has judged this GDS; see 'signoff help levels'
    "u_part0" "0.0"  (power of each partition instance in the drop analysis)

The GDS is now written without time stamps, so the same DEF gives the same
file, and the partition was signed off again before the top. That run's
drop figure is not used.

Not done
========

A mesh of M6 and M7 over the partitions, which could bring stacks within
0.7 um of every point of the pins, was not built. It would block the top's
signal layers over the partitions, and by the estimate above the mesh's
own spread still takes most of the 2%. Wider M5 pins in the partition were
not tried, as they change the signed-off partition.
