==============================================================================
Partition from placement to GDS
==============================================================================

.. sectnum::

Result
======

The partition was taken through clock tree, global and detailed routing,
fill, GDS and its timing views, and a sign-off subset (``slack``,
``clocks``, ``electrical``, ``placement``, ``routing``, ``equiv``) passed on
the final DEF. Clock insertion misses its budget.

The figures per stage are given in the following table.

======================  =================  ===================  =====================
Stage                   Setup WNS (SS)     Hold                 Other
======================  =================  ===================  =====================
Detailed placement      -33 ps             not timed            59.1% utilization
Clock tree              +34.2 ps           +20.0 ps             11.8% SLVT
Global route            +21.1 ps           +20.0 ps             3 edges over, 101%
Detailed route          not timed          not timed            0 violations
Routed, extracted       +25.4 ps           +39.3 SS, +13.1 FF   FF setup +221.7 ps
Sign-off subset         +32.9 ps           +11.3 ps FF          skew 27 ps
======================  =================  ===================  =====================

The clock tree at SS, from the partition's clock pin::

    flip-flop mean insertion (SS)           260.0 ps
    flip-flop late spread (SS)               26.4 ps
    register file mean insertion (SS)       203.4 ps
    register file offset (SS)                56.6 ps

Diagnosis
=========

The first detailed route stopped with DRT-0073 because the register files'
M4 pins lay between tracks. The files now stack on the M4 pitch with a
72 nm gap, and the die grew from 159.57 to 159.84 um tall.

Insertion is 10 to 11 cells from the clock pin to each flip-flop, and 96%
of the flip-flops sit behind the 26 clock gates, at about 25 ps a stage at
SS. The x1 clock gate alone cost 40 to 50 ps, so the tree stage sizes all
26 up. The budget of 220 ps inside the partition is missed by about 40 ps,
which leaves the top about 335 ps to the partition clock pins within the
595 ps limit.

Open
====

* Insertion of 260 ps against the 220 ps budget. A hand-built trunk inside
  the partition is the next step.
* The 20 ps hold margin cost about 4,360 hold buffers, mostly on scan
  shift paths.
* DRC, LVS, power, IR drop and gate-level simulation were not run in this
  record. The register files have no GDS, so their cells are empty in the
  merged GDS.
