==============================================================================
First placement of both levels
==============================================================================

.. sectnum::

Result
======

The first RTL of both levels was synthesized with the team's script and
taken through floorplan, power grid, scan swap, global placement, scan
stitch and detailed placement, with ideal clocks at SS. The partition met
its floorplan targets. The top missed its starting utilization, and both
levels missed the placed timing aim of about -47 ps.

The figures of the run are given in the following table.

=============================  ==============  ==============
Figure                         kbr_part        kbr_top
=============================  ==============  ==============
Cells after synthesis          38,178          21,635
Utilization at floorplan       54.0%           42.5%
Utilization placed             59.1%           46.0%
Placed WNS at SS               -52.6 ps        -123 ps
Placed TNS at SS               -2.13 ns        -6.96 ns
=============================  ==============  ==============

Diagnosis
=========

The partition's worst path was a fanout tree on the colour loop's select
register followed by a 48-bit add, and the colour products were formed in
the same cycle as the colour loop's add::

    Startpoint: g_lane2.u_lane2/color_loop_6$_DFF_P_
    Endpoint: g_lane2.u_lane2/color_sum_7[47]$_DFF_P_
                                 -52.6   slack (VIOLATED)

The top's worst path was about 330 ps of fanout buffering on the
sequencer's ``started_q`` and a 40-bit add in front of the edge register
facing ``u_part2``.

The top's utilization was bounded by geometry. With 160 um tall
partitions, a spine widened to 77.3 um at its south end for the two flush
SRAMs side by side, and channels of at most 12 um, the spine's core came
to 21,558 um2 for about 9,200 um2 of cells and macros.

Fixes that followed
===================

* The flush SRAMs stand one above the other at the south end of a spine of
  uniform width, derived from the 52% target. This gave 52.0% at floorplan
  and 56.1% placed, placed WNS -98 ps and TNS -5.30 ns on the same netlist,
  and a scratch global route with 40 tracks of overflow on 39 gcell edges,
  at most 2 on any edge.
* The colour products are registered ahead of the colour loop, and the
  broadcast's row adds move to an issue stage beside the sequencer (see
  the retiming record).

Not checked
===========

No clock tree was built and no extraction was run. The top was placed
against an abstract of the placed partition, so its figures are
estimates.
