==============================================================================
Register file clocks and partition insertion
==============================================================================

.. sectnum::

Result
======

The register files' early clock offset now meets its budget in every lane
at both corners. The partition's own insertion delay still misses its
220 ps target after three attempts and stays open with its best figure.

The offsets at the partition's clock tree stage of the layout at commit
f25eaf2 are given in the following table, in ps, against the mean of early
and late arrival at each lane's flip-flops.

==========  ============  ==============  ============  ==============
Lane        Before, SS    After, SS       Before, FF    After, FF
==========  ============  ==============  ============  ==============
0 to 3      56.6 (mean)   82.1 to 90.2    35.3 (mean)   49.3 to 68.0
Budget      75 to 100     75 to 100       45 or more    45 or more
==========  ============  ==============  ============  ==============

The flat clock check of the routed block at commit f25eaf2 reads offsets
of 77.9 to 89.2 ps at SS over the lanes.

Register file branch
====================

The files' early taps came off the trunk of the flip-flops' tree. Only the
buffers next to the clock pin (NE corner) arrived early enough, and the
lane buffers stood there, up to 118 um from the files of lane 0. A first
attempt kept the trunk taps, took the offset per lane against the lane's
own flip-flops and tried the nearest tap first, taking a branch down again
when it arrived late. Lane 0 still arrived 29 ps late, and the extra load
on the trunk moved every flip-flop 27 ps later, which put lanes 1 to 3 over
100 ps::

    lane 0 files: tap clkbuf_0_clk kept, files at 196.4 ps, target 167.7 ps
    register file offset, lane 0 (SS)        88.2 ps
    register file offset, lane 2 (SS)       115.5 ps

The files now hang on a root of their own beside the tree's root at the
clock pin, with one repeater halfway to each lane and a lane buffer at the
centre of the lane's five files. The flip-flops' tree is unchanged (mean
insertion 265.0 ps against 260.0 ps). Without the repeater a lane buffer
drove 470 um of wire, and the file buffers of lane 0 took 156 ps. Splitting
a lane's files into a north and a south group, or using BUFx24 for the
branch, made lane 0 later, not earlier.

Partition insertion
===================

The flip-flops sit ten cells below the clock pin: five buffers of the
trunk, the clock gate and three buffers below it. The tree builder was run
with three changes at the clock tree stage, each from the same placed
database. The mean insertion at SS is given in the following table.

=====================================================  =========  ================
Tree settings                                          Insertion  File offset
=====================================================  =========  ================
Base (clusters of 64, 60 um)                           265.0 ps   met in all lanes
Clock gates may be copied (``-clone_clock_gates``)     no change  no change
Slew aim relaxed (``-load_ratio 1.2``)                 261.7 ps   --
Slew aim of 45 ps at the sinks (``-max_slew 45``)      256.6 ps   --
Slew aim relaxed and clusters of 90 um                 251.0 ps   70.1 ps lane 0 SS
=====================================================  =========  ================

The tree builder made no copy of a gate. The best setting saves 14 ps, a
tenth of the miss, raises the worst clock pin slew at SS from 43.9 to
52.7 ps, and brings lane 0's flip-flops so early that its files, the
farthest from the clock pin, fall under the 75 ps offset (44.9 ps at FF).
The base settings were kept. The miss is absorbed by the trunk at the top,
and the block's limits (insertion 595 ps, skew 100 ps) are met.

Not checked
===========

Hold into the files is judged by sign-off at FF. The setup budget of the
files' write paths (the period less 100 ps) is not reported on its own.
