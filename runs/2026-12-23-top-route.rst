==============================================================================
Top from placement to GDS
==============================================================================

.. sectnum::

Result
======

The top was taken through its clock tree, global and detailed routing on
M1 to M7, fill and the GDS merge with the routed partition. The first
routed run missed setup at SS. After one round of fixes the routed top
met setup and hold at SS and FF in both modes, by the flow's own timing
and by sign-off's slack and electrical checks.

The routed figures are given in the following table (ps).

==============================  ============  ============
Figure                          First run     After fixes
==============================  ============  ============
Setup at SS, flow               -69.3         +13.0
Setup at SS, sign-off slack     not run       +18.9
Hold at SS                      +35.2         +28.2
Hold at FF                      +9.9          +16.4
TNS at SS (ns)                  -1.32         0
Hold cells in the netlist       4,717         3,903
Router violations               0             0
==============================  ============  ============

The clock tree at SS from the flow's report, before extraction::

    partition clock pins, mean (SS)                 235.9 ps
    partition flip-flops, mean (SS)                 495.9 ps
    spine flip-flops, mean (SS)                     495.3 ps
    clk insertion, latest late (SS)                 545.3 ps
    late spread over both levels (SS)                29.4 ps

Diagnosis and fixes
===================

* The setup's multipliers (``fields1_q`` to ``cy_2_q``) were already
  -22 ps at placement. Stage 2 now registers the eight byte products
  apart, and the origin product is added in one more stage.
* The reset ports' input delays counted from the mean clock arrival, about
  490 ps, inside a bound that ignores clock latency. They now count from
  the ideal clock edge.
* The flow freed ``scan_en`` in mode ``func`` for hold repair, and its
  setup repair then chased ``scan_en`` into the divider's scan enable at
  -117 ps, a path that switches only in mode ``shift``. Its setup is no
  longer checked in the flow's own timing, and sign-off times it in mode
  ``shift`` at +2.83 ns.
* Hold repair may use the kit's delay cells, which setup repair may not.
* Setup repair had removed the buffers of six ports, which failed
  sign-off's electrical check. Port buffers are now kept.

Open
====

The broadcast bundles to the four partitions were not routed as a matched
bus. Their routed lengths per net spread by 21.3, 22.4, 12.4 and 15.5 um
(means 14.1 to 14.8 um). The flow has no length matching for a bus.
Twenty endpoints, all in the setup's stage 2, lie under 29 ps of setup
slack at SS and are the ECO revision's work.
