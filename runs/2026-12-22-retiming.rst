==============================================================================
Retiming of the spine and the partition
==============================================================================

.. sectnum::

Result
======

Three rounds of RTL changes and a synthesis margin brought both levels
within the placed timing aim of about -47 ps at SS. Each round was placed
with the team's stage scripts on the same floorplan as the round before.

The placed figures at SS with ideal clocks are given below.

==========================================  ============  ============
Run                                         WNS           TNS
==========================================  ============  ============
kbr_top, first RTL (stacked flush SRAMs)    -98 ps        -5.30 ns
kbr_top, issue stage in the broadcast       -79 ps        -1.01 ns
kbr_top, frozen abstract, before round 2    -62.6 ps      -1.56 ns
kbr_top, round 2                            -17.3 ps      -0.12 ns
kbr_part, first RTL                         -52.6 ps      -2.14 ns
kbr_part, colour products registered        -34 ps        -0.51 ns
kbr_part, synthesis margin of 40 ps         -33 ps        -0.32 ns
==========================================  ============  ============

Changes
=======

* Broadcast: each partition's row adds moved to an issue stage beside the
  sequencer, so only registers travel to the edge registers. Issue to the
  partition pins became two cycles.
* Sequencer and setup: the setup hands its step terms to the sequencer's
  walk registers, so each step adds registers with no select in front.
  The setup's offsets are duplicated and its products split in bytes.
* Ingest and flush: precomputed counts, and a head register drives the
  pixel output.
* Lane: the colour terms are registered before the colour loop, which is
  three 16-bit adds. The insertion loop compares one cycle early with
  one-hot selects. The transmittance loop forms ``T*(256-a)`` with one
  multiply. The drain blends of slots 1 and 2 share one unit.
* Synthesis keeps 40 ps of setup margin, because it sizes each path to its
  own zero-slack estimate, which placement missed by 20 to 65 ps.

Loops against the 1,100 MHz revision
====================================

At placement the insertion loop had +73 ps and the colour loop +58.6 ps at
938 ps, so both meet 909 ps. The transmittance loop had -14.5 ps at 938 ps
and misses 909 ps by about 44 ps. After the clock tree and routing of the
partition every path met 938 ps (see the partition routing record), but the
loop's margin for the ECO revision is not yet shown.

Not checked
===========

The top's figures rest on an abstract of the placed partition and are
estimates. The partition's scan ports (``scan_out[12]`` to ``scan_out[15]``
and ``u_part*/scan_in``) were the top's worst endpoints after round 2.
