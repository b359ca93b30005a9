==============================================================================
Static drop with the SRAMs at their stated power
==============================================================================

.. sectnum::

Result
======

The drop analysis counted each SRAM at more than three times its stated
power. With the SRAMs modelled as the specification states, the top drew
358.2 mW and dropped 2.13% on VDD and 2.18% on VSS, still above its 2%
share. A mesh of M6 and M7 over the partitions brings the top to 1.71% on
VDD and 1.52% on VSS, and the sum of both levels to 2.32% against 3%. The
1,100 MHz revision reads 1.72% and 1.54% at the top.

SRAM power
==========

The partition's whole run at commit fcecd8b gave ``macro_power_mw`` =
167.6 of its 195.3 mW, 8.4 mW for each register file against the 2.5 mW
of the specification. The kit's ``fakeregfile_64x64`` view carries
1.345 pJ on every edge of ``rclk`` and of ``wclk``, and the sign-off
command adds the stated ``macro_mw`` to each instance's Liberty power.

``scripts/strip_macro_power.py`` writes copies of the three SRAM views into
``build/macros`` without their ``internal_power`` groups, and every
sign-off configuration names the copies as the SRAMs' ``lib``. The copies
were compared once with the kit's views. A line diff shows only removed
lines, all inside the removed groups, as given in the following table.
OpenSTA read each view and its copy in separate sessions and printed the
same capacitance for every pin.

=====================  ======  =============  =============
View                   Groups  Lines removed  Lines added
=====================  ======  =============  =============
``fakeregfile_64x64``  9       92             0
``fakeram_256x128``    6       62             0
``fakeram7_64x256``    6       62             0
=====================  ======  =============  =============

The script fails on a missing file, a view cut short (unbalanced braces)
and a view with no ``internal_power`` group left to remove, each seen once.

The power by part is given in the following table. The partition's figures
are from its whole run at commit 89fd141 (``--record``), the top's from
``signoff run signoff/kbr_top.toml --only power,ir`` on the layout at
commit fcecd8b. Each register file now draws its 2.5 mW, its Liberty
leakage of 0.13 mW and the switching of its output nets.

=============================================  ==========  ==========
Part                                           Before      After
=============================================  ==========  ==========
Partition, register files (20)                 167.6 mW    52.9 mW
Partition, cells                               27.7 mW     27.7 mW
Partition total                                195.3 mW    80.6 mW
Top, four partitions                           781.3 mW    322.4 mW
Top, spine SRAMs (2 x 6 mW, 2 x 4 mW)          32.1 mW     20.7 mW
Top, spine cells                               15.2 mW     15.2 mW
Top total                                      828.7 mW    358.2 mW
Partition, 1,100 MHz revision                  199.7 mW    81.5 mW
Top, 1,100 MHz revision                        847.1 mW    362.0 mW
=============================================  ==========  ==========

The partition's own drop stays at 0.61% (0.63% at 1,100 MHz), because its
worst points are the lanes' clock buffers, not the register files.

Second grid
===========

The top's worst points are the middles of the partitions' M5 pins. With
the first grid (M8 and M9 only) each pin met M8 at a stack every 3.28 um.
The top's signals use about 500 um of M6 and 37 um of M7 over the
partitions, on 5 nets, so those layers were free for a mesh. Three trials
were judged at the power and ir checks, from the same RTL and partition,
with the top placed and routed again on each grid. Their figures are given
in the following table.

=====================================================  ========  ========  ============
Trial                                                  VDD       VSS       Kept
=====================================================  ========  ========  ============
M8 and M9 only (layout at fcecd8b)                     2.13%     2.18%     --
M6/M7 mesh, M7 offset 0.428 um                         1.70%     1.58%     no, G-1
Feed points in 7 rows through the partitions' middle   2.00%     1.79%     no
M6/M7 mesh, M7 offset 0.756 um                         1.71%     1.52%     yes
=====================================================  ========  ========  ============

The feed-point trial kept the rule of one point per rail every 40 um and
moved the rows onto the partitions' middle lines, which left room for 7
rows instead of 8. It met the share by 0.003% and was not kept. The first
mesh trial lost the VSS stacks of the mirrored copies, because the grid
does not mirror a macro grid's offsets (finding G-1 of the design review).
The kept mesh has 2,208 or 2,254 stacks a rail in every copy, counted in
the routed DEF.

The worst 40 um regions of the drop map, by ``scripts/drop_regions.py``,
are given in the following tables, before and after the mesh.

M8 and M9 only:

=========================  ========  ========  ==========================
Region (um)                VDD       VSS       Worst terminal
=========================  ========  ========  ==========================
240-280 x 240-280          2.13%     1.82%     ``u_part3``
40-80 x 240-280            2.08%     1.71%     ``u_part2``
240-280 x 40-80            2.01%     2.18%     ``u_part1``
40-80 x 40-80              1.95%     2.05%     ``u_part0``
120-160 x 0-40             --        1.41%     ``clkbuf_trunk_0``
=========================  ========  ========  ==========================

With the mesh:

=========================  ========  ========  ==========================
Region (um)                VDD       VSS       Worst terminal
=========================  ========  ========  ==========================
240-280 x 240-280          1.71%     1.34%     ``u_part3``
40-80 x 240-280            1.67%     --        ``u_part2``
240-280 x 40-80            1.60%     1.52%     ``u_part1``
40-80 x 40-80              1.56%     1.43%     ``u_part0``
120-160 x 0-40             1.57%     1.43%     ``clkbuf_trunk_0``
=========================  ========  ========  ==========================

The spine's clock trunk at the south edge is now as high as the
partitions. The mesh does not reach it.

Cost
====

The mesh trial's routing had 0 router violations, and the sign-off grid,
routing, lvs, slack and drc checks of the top passed on it. The top's
finish-stage setup slack at SS came out at +32.8 ps, against +54.2 ps
for the layout at commit fcecd8b, because the top was placed again. The
1,100 MHz round then swaps 3 top cells (none before), so its DEF differs
from the base and the frozen check runs again.

Whole runs
==========

``make signoff JOBS=12 -j3 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 18c455f with an empty build folder took 4,278 s and passed all four
configurations, with the drops of the trial: top 1.71% VDD and 1.52% VSS,
1,100 MHz revision 1.72% and 1.54%. The parallel form ran to the end, with
the whole runs one at a time under their lock. ``make release`` in the same
clone, brought to commit 08a1bce, gave the verdicts in the following table.

==================  ============================  ==============================
Configuration       ``make signoff``              ``make release``
==================  ============================  ==============================
``kbr_part``        SIGNOFF PASS, 28 checks       SIGNOFF PASS, 29 checks
``kbr_top``         SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
``kbr_part_eco``    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
``kbr_top_eco``     SIGNOFF PASS, 30 checks       SIGNOFF PASS, 31 checks
==================  ============================  ==============================

The ir items of the top's whole runs read as follows::

    kbr_top      pass drop/VDD: 1.7054 % (at most 2), 11.9 mV at u_part3 (266.106, 250.536)
    kbr_top      pass drop/VSS: 1.5233 % (at most 2), 10.7 mV at u_part1 (266.298, 79.92)
    kbr_top_eco  pass drop/VDD: 1.7237 % (at most 2), 12.1 mV at u_part3 (266.106, 250.536)
    kbr_top_eco  pass drop/VSS: 1.5397 % (at most 2), 10.8 mV at u_part1 (266.298, 79.92)

The top's setup slack in its whole run is +39.7 ps (+61.3 ps before the
mesh) and +18.7 ps at 1,100 MHz (+32.3 ps), and the flat timing is
unchanged at +31.5 ps and +13.8 ps. The trunk to the partitions' clock pins
now takes 192.1 to 195.0 ps, at its 195 ps target.

Not done
========

Wider supply pins in the partition were not tried, since the top's mesh
meets the share without a change to the signed-off partition.
