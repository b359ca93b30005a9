==============================================================================
First sign-off run of the testbench
==============================================================================

.. sectnum::

Result
======

The first run of ``signoff run signoff/kbr_top.toml --only lock,design,bench``
on the full RTL passed 8 of 14 bench items. The workload run gave 16.000
pixel updates per cycle. The failures fell into two classes::

    fail run/test=reset_core: BENCH FAIL cycle 179: core reset (after the
      fall, edge 2): s_splat_tvalid 1 s_splat_tready 1
    fail run/test=backpressure: BENCH FAIL cycle 628: 6 tiles accepted with
      the output stopped, four can be in flight

Diagnosis
=========

Both resets pass a plain two-register synchronizer, so the internal reset
rises just after the second edge and the gated ready falls after it. A
handshake can therefore complete at the second edge. Gating earlier would
take the first synchronizer stage, which can be metastable, or an
asynchronous assertion, which the review of the plan removed.

The staging FIFO, the four tile slots and the flush buffer together hold
more than four tiles. The interface specification had said that a header
waits while four tiles are in flight, which no unit enforced, and which
would leave the staging FIFO unused behind four open tiles.

Fixes that followed
===================

The interface specification now states the reset window edge by edge
(transfers can complete at the first and second edges after the fall and
are discarded, none completes from the third), and that four tiles can be
in the lanes and up to four more in the flush buffer, with later tiles in
the staging FIFO. The testbench follows both rules and checks that the
input stalls once the buffers are full.

The table below gives the bench items before and after.

=====================  ==========  ==========
Run                    Before      After
=====================  ==========  ==========
Bench items passed     8 of 14     15 of 15
Updates per cycle      16.000      16.000
=====================  ==========  ==========
