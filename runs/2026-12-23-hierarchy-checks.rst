==============================================================================
Checks across the hierarchy
==============================================================================

.. sectnum::

Result
======

The routed top was linked flat with its four partitions' netlists, and
each level's final DEF was extracted with the kit's rules. Every check
passed on the layout built from the commit that closed the routed top.

Flat timing, with every loaded net annotated, is given in the following
table (ps).

============  ============  ============
Mode, corner  Worst setup   Worst hold
============  ============  ============
func, SS      +21.7         +28.7
func, FF      +217.1        +15.8
shift, SS     +2,254.4      +32.9
shift, FF     +3,639.1      +12.4
============  ============  ============

The clock check over all 41,526 flip-flops of both levels at SS::

    clk insertion, worst sink                       465.3 ps   limit  595.0 ps
    clk_ctrl insertion, worst sink                  443.6 ps   limit  714.0 ps
    flip-flop skew, both levels                      41.7 ps   limit  100.0 ps

The SLVT share was 10.8% in the partition and 8.6% at the top, and the
routed utilization 61.6% and 59.3%.

Notes
=====

The flow's own clock tree report estimated 545 ps of insertion before
extraction, against 465.3 ps measured flat. The flat timing reads the
partition's worst setup path 8.7 ps better than the top's own timing
through the partition's Liberty view (+13.0 ps), and the worst hold 0.6 ps
worse than the top's. The register files' clock offset, 56.8 to 67.7 ps at
SS, is printed but not judged by the clock check, and misses the
specification's own budget (see the specification, register files).

Each check was seen to fail on a bad input: a top netlist without
``u_part3``, a missing SPEF, a skew limit of 1 ps, a Vt limit of 5% and a
utilization window with no growth.
