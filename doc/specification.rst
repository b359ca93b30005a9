==============================================================================
jalousie-kbr specification
==============================================================================

.. sectnum::

jalousie-kbr is the k-buffer splat resolver of one raster unit of a
Gaussian-splatting GPU. It takes the projected splats of each 16x16 tile from
the binning unit, keeps the four nearest splats of each pixel in depth order,
blends each splat that leaves the k-buffer front to back into the pixel's
colour and transmittance, and sends the finished tile out as RGBA8. It is
built in ASAP7 and closes at 1,066 MHz (938 ps) at SS, 0.63 V, 100 C. A timing
ECO of the routed design lifts it to 1,100 MHz in a second revision, and a
1,200 MHz speed grade of the same footprint is laid out anew from synthesis
(section "1,200 MHz speed grade").

Ports, formats, pixel arithmetic, ordering rules, registers and the
behaviour of clocks, resets and scan at the ports are defined in the
interface specification and are not repeated here.

Design
======

The block has two levels. The top level ``kbr_top`` holds the four
partitions and a vertical spine with the ingest, setup, sequencer, broadcast,
flush, control, and clock and reset units and their four SRAMs. The partition ``kbr_part`` holds four
pixel lanes and their twenty register files. It is hardened once and placed
four times. The two levels are summarized in the following table.

============  ============  ===============  =====  ==========  ===========  ========
Level         Instances     Cells            SRAMs  Signal      Starting     IR drop
                            (estimate)              layers      utilization  share
============  ============  ===============  =====  ==========  ===========  ========
``kbr_part``  4             27,000 each      20     M1 to M5    54%          1%
``kbr_top``   1             17,000 own       4      M1 to M7    52%          2%
Block                       125,000 placed   84
============  ============  ===============  =====  ==========  ===========  ========

Partition ``p`` serves pixel row ``p`` of each 4x4 group, and lane ``i`` of
a partition serves column ``i``. An aligned 4x4 group therefore uses each
lane once and retires in one cycle, which gives 16 pixel updates per cycle.
M8 and M9 carry only power at both levels.

Units and pipeline
==================

The units, their instances and their work per cycle are listed in the
following table.

===========================  =====================  ==================  =========  ==================================================
Unit                         Module                 Instance            Level      Work per cycle
===========================  =====================  ==================  =========  ==================================================
Splat ingest                 ``kbr_ingest``         ``u_ingest``        top        one record into the staging FIFO
Setup                        ``kbr_setup``          ``u_setup``         top        one splat: group mask, E and its steps at the
                                                                                   first group
Pixel sequencer              ``kbr_sequencer``      ``u_sequencer``     top        one group update or one drain
Broadcast                    ``kbr_broadcast``      ``u_broadcast``     top        row terms for all four partitions, drain capture
Pixel lane                   ``kbr_lane``           ``u_lane0..3``      partition  one pixel of the operation
Flush                        ``kbr_flush``          ``u_flush``         top        one flush buffer write, one output beat
Control                      ``kbr_csr``            ``u_csr``           top        AXI4-Lite registers, counters, interrupt
Clock and reset              ``kbr_clock_reset``    ``u_clock_reset``   top        divider, test clock multiplexer, reset
                                                                                   synchronizers
===========================  =====================  ==================  =========  ==================================================

Spine
-----

The ingest accepts one beat per cycle into a staging FIFO of 512 records,
held in two single-port 256x128 SRAMs banked by entry parity. A write and a
read of one bank cannot share a cycle, so the write wins and a short register
FIFO after the banks keeps the setup fed at one record per cycle. The ingest
also detects malformed streams and reports its events to the control unit.

The setup takes one splat per cycle. It forms the group mask and the value of
E with its steps at the splat's first group, in pipelined multipliers and
without a divider. The sequencer walks the splat's groups in ascending order
and steps the E terms by additions only.

The broadcast forms three terms for each partition ``p``: ``bc_q``, the value
of E at lane 0 of row ``p``, ``bc_d``, the step of E from one lane to the
next (``32*conic_a*dx0 + 16*conic_b*dy``), and ``bc_a`` (``conic_a``). Lane
``i`` then forms ``E = bc_q + i*bc_d + i*i*(bc_a << 8)``, which equals the
interface specification's E at its pixel to the bit. The terms, the
operation and the splat's opacity, colour and depth are registered in one
bank per partition at the spine edge facing that partition. The broadcast
also registers the partitions' drain outputs and the partition reset ``rst``
on the spine side.

Lane
----

Each lane does the following work for an operation, in pipeline order.
The number of stages between the steps is set in the RTL.

1. The lane forms E at its pixel from the row terms and, from E and the
   exponent table, the pixel's alpha. The one multiply is opacity times the
   table value.
2. The five register files (four k-buffer slots and the accumulator) are
   read at ``bc_addr``. Read data are registered before any logic.
3. Insertion: the depth compare, slot select, shift and the bypass into the
   next cycle's compare complete in one cycle, register to register.
4. Blend of the leaving entry: ``w = (T*a) >> 8``, ``T - w`` and the bypass
   of T complete in one cycle, register to register.
5. The colour contribution ``(w*colour) >> 7`` is formed in the next stage,
   so the colour accumulation loop is only an adder.
6. All five words are written back.

The two one-cycle loops (steps 3 and 4) are shortened by logic design and are
never pipelined, because a splat that hits the same pixel in the next cycle
must see the previous insert and the new transmittance. If placed timing
shows the transmittance loop over budget, T is kept as a logarithm, which
turns that loop into an adder.

A read of an address that is still inside the pipeline's read-to-write window
is served by a bypass from the pipeline, never by a stall, and the
accumulator's read-modify-write follows the same rule. The register files'
behaviour on a read and a write of one address in one cycle is not relied on.
A drain rides the same pipeline to pick up the same bypasses, then blends the
occupied slots nearest first in further stages and returns four RGBA8 pixels
per partition on ``dr_pixels``.

Tile slots and drains
---------------------

Four tiles can be in flight, one in each tile slot. The sequencer keeps a
first-touch bit for each slot and group (64 bits) and clears a slot's 16 bits
when a header takes the slot. Each operation carries the bit. On a
first-touch update all four lanes write all five words of their entries,
lanes whose pixel takes no insert included. A first-touch drain returns
transparent black without using the read data. The memories therefore need
no clearing after reset or between tiles.

When a tile ends, the sequencer issues its 16 drains in group order. A drain
takes the lanes' read port for one cycle, and the next update waits (the bank
conflict). Drains are issued at most once in two cycles and only while the
flush reports room for two more beats (``drain_room``), counting the drains
already issued and not yet written. A slot is free again once its 16 drains
are issued, because the lanes keep the order of operations.

Each partition returns ``dr_valid`` and its row of the group a fixed number
of cycles after the drain, the same in all four. The flush writes the two
beats of a drain in consecutive cycles (rows 0 and 1, then rows 2 and 3) into
a buffer of 128 beats in two single-port 64x256 SRAMs. Beat entry ``e`` lies
in bank ``e mod 2`` at address ``e div 2``. Writes have priority over output
reads. Because drains come no more than once in two cycles, at most one bank
is written in any cycle and the other is free for the output. The output
reads at most one beat per cycle into a short register FIFO, so
``m_pix_tready`` can be held low at any time without loss.

Clocks, resets and modes
========================

Clocks
------

The two clocks are listed in the following table.

============  ===========================================  ==========  =========================================
Clock         Source                                       Period      Sinks
============  ===========================================  ==========  =========================================
``clk``       port ``clk``, south-west corner              938 ps      all other registers of both levels and
                                                                       all SRAMs
``clk_ctrl``  generated, divide by 2, on                   1,876 ps    AXI4-Lite slave and control registers
              ``u_clock_reset/u_divider_buffer/u_cell/Y``
============  ===========================================  ==========  =========================================

``clk_ctrl`` is defined on the output of the kit buffer after the divider
register (net ``divider_q``), not on the register's own output, and a
combinational generated clock on the output of ``u_clock_mux`` covers the
test path. Because ``clk_ctrl`` is generated from ``clk``, every path between
the domains is a timed synchronous path and none has a synchronizer. The
transfer rule between them and the phase rule for ``clk_ctrl_phase`` are
given in the interface specification, section 8.

The phase path has three registers. A port register at the south-west
corner, clocked on the core tree at its mean arrival, captures
``clk_ctrl_phase``. A retiming register beside the divider passes it on, and
the divider register, which has no reset, takes the retiming register's
output. Only the divider sits on an early tap of the core tree (section 7.3),
and the retiming register stands beside it. The route from the corner to the
retiming register thus has a full core cycle, and only the short hop into
the divider loses the divider's lead. Two registers ahead of the divider keep
the parity, so ``clk_ctrl`` rises at the core edges at which
``clk_ctrl_phase`` is sampled high.

Modes
-----

The block has two modes, shown in the following table.

=========  =============  ==================  ===================  ==================  ==============
Mode       ``scan_mode``  ``scan_en``         Control domain       Reset               Clock gates
                                              clock                synchronizers
=========  =============  ==================  ===================  ==================  ==============
``func``   0              0                   ``clk_ctrl``         in use              by enable
``shift``  1              1 in shift,         ``clk``, 10 ns       bypassed            open in shift
                          0 in capture
=========  =============  ==================  ===================  ==================  ==============

``scan_mode`` stays high through capture. The constraints of mode ``shift``
fix only ``scan_mode`` and leave ``scan_en`` free, so that both the shift
paths and the capture paths are timed at 10 ns. Scan is full scan with clock
gating, and the reset synchronizers' own registers are the only registers
outside the chains. ``scan_en`` enters each partition unregistered, as a
buffered net, because an edge register on it would itself be a scan
flip-flop and load chain data on the first shift edge.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` each pass a two-register synchronizer in
their own clock domain, which synchronizes both assertion and release. All
other registers use the synchronized reset synchronously, because ASAP7 has
no scan flip-flop with an asynchronous reset. The registered reset of each
domain also gates the ready and valid outputs of that domain's ports, so no
handshake completes while the logic behind a port is in reset.

The core reset reaches the partitions as ``rst`` through one register in the
broadcast and the partition's edge register. The pulse keeps its length
on the way, so the minimum lengths given in the interface specification,
section 9, reset the lane pipelines as well as the spine. The register files
need no reset because of the first-touch bits. The divider has no reset and
follows ``clk_ctrl_phase`` through any reset. A command written to ``CMD``
while only the core is in reset stays pending in the control domain until
the core has carried it out.

Memories
========

Each SRAM sits behind a wrapper module. The memories are listed in the
following table.

=======================  ======================  ===============  =====  =========  ======================
Use                      Macro                   Size (um)        Count  Level      Wrapper
=======================  ======================  ===============  =====  =========  ======================
k-buffer slots and       ``fakeregfile_64x64``   8.36 x 28.0      80     partition  ``kbr_rf_64x64``
accumulator, 1R1W                                                 (20
                                                                  each)
Staging FIFO, 1RW        ``fakeram_256x128``     16.72 x 84.0     2      top        ``kbr_sram_256x128``
Flush buffer, 1RW        ``fakeram7_64x256``     33.25 x 46.8     2      top        ``kbr_sram_64x256``
=======================  ======================  ===============  =====  =========  ======================

Each lane has five register files, ``u_slot0`` to ``u_slot3`` and
``u_accum``, addressed by ``{slot[1:0], group[3:0]}``. A register file has
all its pins on one 28 um side, on M4. Its read data appear 218 ps after the
read clock edge, before derate, and it needs 50 ps of hold on its inputs at
all corners. The kit's views of all three macros carry one timing model for
all corners, so they take a 10% derate and figures that rest on them are
estimates.

Partitions and hierarchy
========================

Hierarchy
---------

The instance names below are fixed, because the constraints, the floorplan
scripts and the sign-off limits use them.

========================  =====================  ================================================
Instance                  Module                 Placement
========================  =====================  ================================================
``kbr_top``               ``kbr_top``            die
``u_clock_reset``         ``kbr_clock_reset``    spine, divider beside the trunk
``u_csr``                 ``kbr_csr``            spine, north end
``u_ingest``              ``kbr_ingest``         spine, north end with the staging SRAMs
``u_setup``               ``kbr_setup``          spine, around the centre
``u_sequencer``           ``kbr_sequencer``      spine, centre
``u_broadcast``           ``kbr_broadcast``      spine, centre, one register bank per partition
``u_flush``               ``kbr_flush``          spine, south end with the flush SRAMs
``u_part0``               ``kbr_part``           south-west, R0
``u_part1``               ``kbr_part``           south-east, MY
``u_part2``               ``kbr_part``           north-west, MX
``u_part3``               ``kbr_part``           north-east, R180
``u_part*/u_lane0..3``    ``kbr_lane``           partition, one strip per lane
========================  =====================  ================================================

Partition ports
---------------

The ports of ``kbr_part`` are listed in the following table. All
functional signals are registered inside at the partition edge, in both
directions.

====================  ===  =====  ==============================================================
Port                  Dir  Width  Function
====================  ===  =====  ==============================================================
``clk``               in   1      core clock
``rst``               in   1      core reset, active high, synchronous, registered in the spine
``bc_valid``          in   1      an operation for this partition in this cycle
``bc_drain``          in   1      1 for a drain, 0 for an update
``bc_first``          in   1      first touch of this slot and group
``bc_addr``           in   6      ``{slot[1:0], group[3:0]}``, the lanes' memory address
``bc_q``              in   40     E at lane 0 of the row, signed, units of 2^-20
``bc_d``              in   40     step of E per lane, signed, same units
``bc_a``              in   16     ``conic_a``
``bc_opacity``        in   8      opacity
``bc_color``          in   24     ``{blue, green, red}``
``bc_depth``          in   16     depth
``dr_valid``          out  1      one per drain, a fixed latency after ``bc_valid & bc_drain``
``dr_pixels``         out  128    lane ``i`` at ``[32i+31:32i]``, packed ``{A, B, G, R}``
``scan_en``           in   1      scan enable, unregistered
``scan_in``           in   4      chain inputs
``scan_out``          out  4      chain outputs, tied low in the RTL
====================  ===  =====  ==============================================================

The parameter ``LANES`` (default 4) sets the number of lanes. The target of
16 updates per cycle needs 4. A cell count far from the estimate at that
setting leads to a corrected size in this document, not to fewer lanes.

Partition ``p`` carries scan chains ``4p`` to ``4p+3`` of the block. Chains
are stitched by location after the first global placement, so the RTL ties
``scan_out`` low.

Floorplan
=========

The routed partition and top level are shown in the following pictures,
written by ``flow/final_image.tcl`` from the layout at commit 18c455f with
M2 to M5 shown, and reduced in size. The partition's lanes lie between and
beside the two columns of register files. At the top the four partitions
stand at the corners and the spine runs north to south between them.

.. image:: images/kbr_part.png
   :width: 300
   :alt: routed partition kbr_part

.. image:: images/kbr_top.png
   :width: 420
   :alt: routed top level kbr_top with its four partitions

Partition
---------

Not all twenty register files can stand on a partition edge with their pins
facing inward, because each is 28 um tall with all its pins on one 28 um
side. They therefore stand in two interior columns, each five files high and
made of a back-to-back pair of mirrored stacks. The west stack of a column
(R0, pins west) holds the five files of the lane to its west, and the east
stack (MY, pins east) those of the lane to its east. From west to east the
partition holds lane 0, column 0, lanes 1 and 2, column 1 and lane 3, so
each lane's logic lies beside its own five files. From south to north a
stack holds ``slot0``, ``slot1``, a crossing gap, ``slot2``, ``slot3`` and
``accum``, which puts the accumulator nearest the drain outputs at the north
end. The files stand on a pitch of 28.08 um, their height and 0.072 um of
spacing rounded up to the M4 track pitch of 0.048 um, because the router
finds no access to a macro's M4 pin that lies between tracks. The files
block M1 to M4, so east-west wires cross the columns only in the crossing
gap of 4.32 um, in the south band of 2.16 um and in the north band of
10.8 um. The north band carries the broadcast bundle west to the
lanes and the drain outputs back, and holds the edge registers.

The column sets the height and the utilization sets the width. The outline
is derived in the following table, from the floorplan of the layout at
commit f51a7dc.

=====================================  ===================  ==========================================
Quantity                               Value                Derivation
=====================================  ===================  ==========================================
Register file                          8.36 x 28.0 um       234.08 um2
Macro area                             4,681.6 um2          20 files
Standard cell area                     5,830.4 um2          synthesized netlist of that layout
File pitch                             28.08 um             28.0 + 0.072, rounded up to the M4 pitch
                                                            of 0.048 um
File column height                     144.72 um            5 x 28.08 + 4.32 crossing gap
Core height                            157.68 um            10.8 + 144.72 + 2.16, exactly 584 rows
                                                            of 0.27 um
Core width from area                   123.46 um            (4,681.6 + 5,830.4) / 54% / 157.68
Core width for the lanes               97.44 um             4 x (8.36 + 16.0 of lane logic at least)
Core width                             123.55 um            the larger, rounded up to a pair of
                                                            0.054 um sites
Logic width per lane                   22.53 um             (123.55 - 4 x 8.36) / 4
Outline                                125.71 x 159.84 um   core plus a margin of 1.08 um
Utilization at floorplan               54.0%                10,512.0 / (123.55 x 157.68)
=====================================  ===================  ==========================================

Utilization is the area of the standard cells and macros of one level over
that level's core area. When synthesis changes the cell area, the width is
recomputed from the same rule with the height kept. In the same layout the
utilization is 59.1% after placement, with buffers and tap cells, and 61.6%
after routing. The outline becomes a limit at RTL freeze.

Partition pins
--------------

All signal pins and the clock pin lie on the spine-facing edge (the east edge
of the R0 master), in the quarter of that edge nearest the die centre. The
partition has 293 pins. On M4 at alternate tracks (0.096 um) they need
28.1 um, which with a gap of 1.08 um at the corner fits in the quarter of the
159.84 um edge (39.96 um). In the floorplan of the layout at commit f51a7dc
they run from y 157.68 down to 129.65 um. The pins run southward from the
north-east corner: the ``bc_*`` bundle first, ordered bit by bit, then
``clk`` and ``rst``, ``dr_*`` and the scan ports. The four orientations
bring the pins of all four partitions to the centre of the spine, so the four
bundles are of about equal length.

The broadcast is routed as a matched bus, bit by bit, to keep each bundle
even ("Semi-Detailed Bus Routing with Variation Reduction", section "Why
Bus Routing"). Each bit leaves its edge register through an output cell,
an inverter after the scan flip-flop's QN. The detailed placement of the
top fixes the cells of every bit in the spine row that faces the bit's
pin, at the spine's edge and in pin order, so that all bits of a bundle
cross the channel on one straight track each, with the same topology. The
routed length of each bundle net, from the output cell to the partition
pin, is held to the targets in the following table, which gives the
figures of the layout at commit 18c455f.

=================================================  ==========  ==============
Quantity                                           Target      Measured
=================================================  ==========  ==============
Spread of routed lengths within one bundle         2.0 um      0.49 to 0.54 um
Spread of the four bundles' mean lengths           1.0 um      0.11 um
=================================================  ==========  ==============

The mean lengths are 11.15 to 11.26 um. ``make bundle-check`` measures
both from the finish stage's report.

Top
---

The spine follows the data flow from north to south. Splat input and AXI4-Lite
enter on the north edge into the ingest, the staging SRAMs and the control
unit. The setup, the sequencer and the broadcast register banks lie around
the die centre, where the four partitions' pins meet. The drain bus returns
at the centre, and the flush unit, the flush SRAMs and the pixel output lie
toward the south edge. The partitions stand in a 2x2 arrangement on either
side of the spine: ``u_part0`` south-west in R0, ``u_part1`` south-east in
MY, ``u_part2`` north-west in MX and ``u_part3`` north-east in R180.

The spine is one column of uniform width. The staging SRAMs stand back to
back at its north end, 10.8 um below the north edge, with their pins facing
the ingest logic on both sides. The flush SRAMs stand one above the other on
the east side of its south end, 8.1 um above the south edge, in R0 with
their pins facing west across the flush logic. Their column is 33.25 um wide
and 93.6 um tall and ends about 63 um below the die centre, which leaves a
band of about 134 um between the two SRAM groups for the setup, the
sequencer and the broadcast banks. All channels are 10.8 um wide, within
the 12 um limit. The partitions with the channels around them are their
halos and are left out of the top's core area, which is the spine alone.

The spine's width is the larger of two terms. The area term gives 52% over
the die height and is rounded down, so the utilization at floorplan is never
below 52%. The geometric term is the widest SRAM row with the logic that its
pins face. The top's outline is derived in the following table, from the
floorplan of the layout at commit f51a7dc.

=====================================  ===================  ==========================================
Quantity                               Value                Derivation
=====================================  ===================  ==========================================
Partition outline                      125.71 x 159.84 um   section 6.1
Half height                            165.24 um            159.84 + 10.8 / 2
Die height                             330.48 um            2 x 165.24
Spine macro area                       5,921.2 um2          2 x 1,404.5 (staging) + 2 x 1,556.1
                                                            (flush)
Spine standard cell area               3,607.6 um2          synthesized netlist of that layout
Spine core area at 52%                 18,325 um2           (5,921.2 + 3,607.6) / 52%
Spine width from area                  55.45 um             18,325 / 330.48
Spine width for the staging row        49.64 um             2 x (16.72 + 8.1 of ingest logic)
Spine width for the flush column       44.05 um             33.25 + 10.8 of flush logic
Spine width                            55.40 um             area term, rounded down to a pair of
                                                            0.054 um sites
Spine core area                        18,310 um2           55.40 x 330.48
Utilization at floorplan               52.0%                9,528.8 / 18,310
Die width                              328.43 um            2 x 125.71 + 2 x 10.8 + 55.40
Die area                               108,539 um2          328.43 x 330.48
=====================================  ===================  ==========================================

The logic band beside the flush column is 22.1 um wide. The area term sets
the width while the spine's standard cell area stays above about 2,600 um2,
below which the staging row sets it and the utilization falls below 52%. In
the same layout the utilization, with buffers and tap cells, is 56.3% after
placement and 59.5% after routing. The macros are placed and oriented by
query in the floorplan script.

Top pins
--------

The block's pins are placed on the edges given in the following table.

======================================  =====  ===============================================
Interface                               Pins   Edge
======================================  =====  ===============================================
Splat input                             132    north, in the spine
AXI4-Lite and ``irq``                   105    north, in the spine
Pixel output                            275    south, in the spine
Scan                                    42     south, west of the pixel output
``clk``, ``clk_ctrl_phase``, resets     4      south-west corner, on M7
======================================  =====  ===============================================

The pins at the south-west corner lie over ``u_part0`` and are reached above
the partition's layers.

Clock tree
==========

Insertion and skew
------------------

The clock root arrives at the south-west corner. One trunk on M6 and M7 runs
from the corner to the die centre (about 329 um), where it branches to the
four partition clock pins and to the spine's tree. The insertion delay and
skew limits and their split between the levels are given in the following
table, at SS, with the figures of the flat clock check on the layout of
commit 2955b18.

===============================================================  ==========  ==========  ==========
Quantity                                                         Value       Kind        Measured
===============================================================  ==========  ==========  ==========
Insertion delay, ``clk`` port to every ``clk`` sink              595 ps      limit       485.3 ps
Insertion delay, ``clk`` port to every ``clk_ctrl`` sink         714 ps      limit       450.1 ps
Skew over every flip-flop of both levels                         100 ps      limit       51.3 ps
``clk`` port to the four partition clock pins                    195 ps      target      194.8 ps
Partition clock pin to its latest flip-flop                      280 ps      target      268.7 ps
Spine flip-flops later than the partitions' latest               30 ps       target      21.9 ps
Margin left for the other raster units                           90 ps       target      109.7 ps
Spread of flip-flops inside one partition                        60 ps       target      27.7 ps
Spread of the four partition clock pins                          10 ps       target      1.5 ps
===============================================================  ==========  ==========  ==========

The split was first set at about 330 ps to the partition pins and 220 ps
inside the partition, with 45 ps of margin. The layout showed the reverse
balance. The trunk reaches the partition pins in 188.3 to 190.4 ps, and the
partition, whose flip-flops sit behind 26 clock gates with a tree of their
own under each gate, needs 255.1 ps on average and 268.6 ps to its latest
flip-flop. The register files' branch sets a floor under the partition's
share, since the files' clock pins arrive at 140 to 182 ps before any
delay stage and must lead the flip-flops by at least 75 ps. The split
was therefore derived again from the trunk measured to ``u_part3``, the
instance farthest from the clock corner (188.3 ps). The trunk and partition shares now
add up to 475 ps instead of 550 ps, and the margin for the other raster
units grows from 45 ps to 90 ps. The flat clock check holds the partition's
share, and the spine's latest flip-flop against the partitions' latest,
as targets and fails above them. The trunk now reaches the partition pins
in 193.3 to 194.8 ps, at the trunk's target with 0.2 ps of room, and the
block's insertion limit keeps 109.7 ps of room.

The flat clock check reads the late arrivals from the ``clk`` port over all
41,526 flip-flops of both levels, after extraction and with derates. A
partition clock pin is hierarchical, so its arrival is read at the cells
that its net reaches inside the partition. The partitions' flip-flops
arrive between 434.0 and 463.4 ps and the spine's between 448.7 and
485.3 ps, the latest of them core flip-flops of ``u_flush``. The clock tree stage of the partition reports its mean insertion
from placement parasitics as 265.0 ps. The insertion delay of the register
files counts under 595 ps as well, but their clock pins are not flip-flops
and are held to a separate budget (section 7.2).

Register files
--------------

The register files need 50 ps of hold at all corners. Their clock pins are
clocked early instead of slowing their input paths with delay cells. The
files' clock comes from a branch of its own, which leaves the partition's
clock pin beside the root of the flip-flops' tree and adds no load to that
tree. The branch has a repeater halfway to each lane, a lane buffer at the
centre of the lane's five files and a buffer beside each file, and delay
buffers ahead of each lane buffer bring the lane's files to their target.
The offset of a lane is defined against the mean arrival, early and late
averaged, at that lane's flip-flops. Its budget is given in the following
table, with the offsets measured at the partition's clock tree stage of the
layout at commit f25eaf2.

==========================================================  ==============  ==============
Quantity                                                    Value           Measured
==========================================================  ==============  ==============
Offset at FF, at least                                      45 ps           49.3 to 68.0 ps
Offset at SS                                                75 to 100 ps    82.1 to 90.2 ps
Setup budget of paths into the files' write pins            period less     not reported
                                                            100 ps
==========================================================  ==============  ==============

The lower bound comes from the hold time, the 8 ps hold uncertainty and the
shortest clock-to-output and route of the lane registers that launch into
the files (about 13 ps at FF, estimate). The tree's delays at SS are about
1.5 to 1.7 times those at FF, so the flow aims at 90 ps at SS. The upper
bound protects the write side, which loses the offset from its cycle. The
read side gains it. Hold into the files is checked at FF. The flat clock
check of the same layout reads offsets of 77.9 to 89.2 ps at SS over the
lanes. On the layout with spare cells it reads 43.2 to 66.0 ps at FF
(``make clock-check CLOCK_CORNER=FF``), in all three revisions, so the
least lane lies 1.8 ps under the FF bound, which rests on the estimate
above. Hold into the files is judged by the sign-off's slack check at FF,
which passes in every revision; the miss stands in ``signoff/pending``.

Control clock
-------------

The clock tree stage places the divider, its retiming register,
``u_divider_buffer`` and ``u_clock_mux`` beside the trunk's second buffer,
which stands in the spine about 83 um above the south edge, and sizes the
divider (SDFHx4) and the inverter that synthesis puts after it (INVx4) up,
so that their delay depends little on the routed load of their short nets.
Once the trees are built, it aims the latest control flip-flop at the
partitions' latest flip-flop, less an allowance of 35 ps for the
parasitics: placement prices the core trees' long wires high and the
control path's short nets low, so that the control flip-flops land about
24 ps later against the partitions once the layout is extracted. Delay
stages can only add to the divider's arrival, so the stage taps the
divider from the latest trunk net that leaves it no later than its target
(the second buffer's output, then the first buffer's, then the port's own
net), adds delay stages ahead of the divider's buffer up to the target,
and stops with an error if even the port's net arrives too late. The lead
covers the divider's clock-to-output, ``u_divider_buffer``,
``u_clock_mux`` and the control tree up to ``u_csr`` at the north end of
the spine, so the control flip-flops land inside the skew window of the
core flip-flops and well under 714 ps. Because the divider samples no
port, it is free of the limit on the clock arrival at port registers.

In the layout of commit 2955b18 the stage taps the divider from the
trunk's first buffer and adds no delay stage. In the flat clock check the
divider's clock pin arrives at 111.3 ps and the control flip-flops at
450.1 ps at the latest, inside the core flip-flops' window of 434.0 to
485.3 ps and 13.3 ps before the partitions' latest flip-flop.

Power grid and IR drop
======================

The partition has M1 and M2 rails with straps up to M5, and its supply pins
are its M5 straps (0.12 um wide, one pair every 2.7 um). The top adds straps
on M7 where it must reach the spine's rails, a mesh on M8 and M9 over the
whole die, and a mesh on M6 and M7 over each partition that joins its M5
pins to M8. The top's grid is fed at points on the M9 straps no denser than
one per rail every 40 um in each direction, which stand for the vias of the
GPU's upper grid. On the die of section 6.3 that allows 8 by 8 points per
rail. The width and pitch of the grid, not the feed points, are changed to
meet the limit.

The top's straps are given in the following table. M9 is at the deck's
widest 2 um, and both M8 and M9 keep the 1 um spacing of long edges. M8
stays at 0.64 um because the stacks to the partitions land on M6, which
may be at most 0.64 um across its direction.

=====  ========  =========  ========  ==========================================
Layer  Width     Spacing    Pitch     Use
=====  ========  =========  ========  ==========================================
M6     0.544 um  1.096 um   3.28 um   over the partitions, across the M5 pins
M7     0.544 um  2.156 um   5.40 um   over the partitions, M6 to M8
M7     0.544 um  0.544 um   10.80 um  spine only, to the spine's rails
M8     0.640 um  1.000 um   3.28 um   mesh, stacks to the partitions' M5
M9     2.000 um  1.000 um   6.00 um   mesh, feed points
=====  ========  =========  ========  ==========================================

Each M5 pin of a partition meets M8 at every M8 strap of its net, through
a stack of 8 cuts on each of V5, V6 and V7, one stack every 3.28 um. The M6
straps over a partition lie midway between M8 straps of opposite nets, so
each pin also meets an M6 strap of its net 0.87 um from one of its stacks
and 2.41 um from the next, and no point of a pin is more than 1.21 um from
a connection. The M7 straps join the M6 straps to M8, and M7 and M8 cross
at 5.4 by 3.28 um. The M6 straps stand 0.25 um clear of the stacks' M6
landings. The grid places the straps from the lower left corner of each
copy and does not mirror them, so the M7 offset is chosen to stand 0.29 um
clear of the stacks' M7 landings in the plain and the mirrored copies
alike. Every copy then keeps a stack at each crossing of a pin with an M8
strap of its net (2,208 or 2,254 a rail, 46 pins by 48 or 49 straps).
Both meshes are off the M6 and M7 track grids, which the deck does not
require. The top's signals use about 500 um of M6 and 37 um of M7 over
the partitions, on 5 nets, and the mesh leaves more than half of the
tracks there free. Only the VDD straps at the partitions' top edge reach
0.28 um into the channels, to the M8 strap that they join. The channels
and the spine keep their tracks.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The analysis holds the supply at 0.7 V. The split and the
measured drops are given in the following table.

============  ======  ========  ======================================
Level         Share   At 0.7 V  Measured
============  ======  ========  ======================================
``kbr_part``  1%      7 mV      0.61% (4.3 mV)
``kbr_top``   2%      14 mV     1.71% VDD, 1.52% VSS, at partition pins
Sum           3%      21 mV     2.32% on VDD
============  ======  ========  ======================================

The partition's figure is from its whole run, and the top's from the power
and ir checks of the layout with this grid (run record "Static drop with
the SRAMs at their stated power"). The 1,100 MHz revision reads 0.63% in
the partition and 1.72% VDD, 1.54% VSS at the top. The top's drop is worst at the middle of the partitions'
supply pins. The analysis ties each partition to the two ends and the
middle of each of its M5 pins, and the grid decides how the current
divides between them. A middle point of the worst partition takes about
1.1 mA per rail. The top's part of the drop at the worst pin is split in
the following table, as current times resistance along the path from the
feed points, with the analysis's edge currents, for VDD at ``u_part3``.
The mesh column is from the first trial of the mesh, whose M7 offset
differed but whose VDD stacks were complete, and which read 11.9 mV there
as the kept grid does.

====================================================  ==========  ==========
Piece                                                 M8 only     With mesh
====================================================  ==========  ==========
Feed points' spread over the M8 and M9 mesh           10.6 mV     8.3 mV
Stack from M8 to the M5 pin, 8 cuts a layer           2.2 mV      1.6 mV
M5 pin from the middle point to the nearest stack     2.2 mV      2.0 mV
Sum                                                   14.9 mV     11.9 mV
====================================================  ==========  ==========

The feed points' spread is the largest piece. The M7 straps tie the M8
straps together across each partition, so the mesh lowers it most. The
nearest connection to the worst middle point stays a stack 0.83 um away.

The SRAMs are modelled in the drop analysis at the powers in the following
table. The standard cells take their activity from the workload run of the
testbench.

======================  ==========  =====  ==========
Macro                   Power each  Count  Total
======================  ==========  =====  ==========
``fakeregfile_64x64``   2.5 mW      80     200 mW
``fakeram_256x128``     6 mW        2      12 mW
``fakeram7_64x256``     4 mW        2      8 mW
======================  ==========  =====  ==========

The kit's SRAM views carry placeholder switching energies on their clock
pins, which the analysis would add to these figures. Sign-off therefore
reads copies of the views without their internal power groups, written
by ``make macro-libs``. Each SRAM then draws its stated power, its
Liberty leakage (0.13 mW for a register file) and the switching of its
output nets. The partition draws 80.6 mW in its own run, of which 52.9 mW
are the register files. The top draws 358.3 mW, of which 322.4 mW are the
four partitions. Power and drop remain estimates, because the SRAMs have
only a typical model.

Timing budgets
==============

Corners and margins
-------------------

Setup and hold are met at SS and FF, with 28 ps of setup and 8 ps of
hold uncertainty and 5% OCV derates, early and late, on cells and nets. The
expected long paths are the insertion and transmittance loops, the exponent
approximation with the opacity multiply, the setup's multipliers, the
register file read data, the crossings between spine and partitions, and the
port paths. The two loops are fixed at one cycle. Every other path is
registered at both ends or pipelined in the RTL until placed timing at SS,
which includes scan flip-flops, clock gates, OCV and uncertainty, leaves it
about 5% of the period (47 ps) of slack. That margin also covers the ECO's
29 ps (section 11).

Partition ports
---------------

The crossings between the spine and a partition run register to register
across a channel of at most 12 um. The partition is one master, so its port
budgets must hold for all four instances. They are set at ``u_part3``, the
instance farthest from the clock corner, where the clock paths are longest
and the on-chip variation on them is largest. The parts of an input crossing
at SS are estimated in the following table. The routed layout has not
replaced these estimates part by part. The flat timing of the layout at
commit 18c455f covers the crossings as a whole.

================================================================  =========  ===========
Part                                                              Side       Estimate
================================================================  =========  ===========
Spine register clocked late against the partition's mean arrival  spine      100 ps
OCV on the uncommon clock branches, 5% of about 440 ps            spine      22 ps
Clock-to-output of the spine register                             spine      80 ps
Channel and pin span, one repeater                                spine      50 ps
Pin to edge register, one buffer                                  partition  30 ps
Setup of the edge register and its OCV                            partition  40 ps
Setup uncertainty                                                 both       28 ps
Total                                                                        350 ps
================================================================  =========  ===========

Of the 938 ps, 588 ps are left. The spine side is given 60% of the period
(563 ps) as the partition's input and output delay, against the partition's
mean clock arrival, and the partition keeps 40% (375 ps) less the
uncertainty. The spine side then keeps about 310 ps of slack and the
partition side about 280 ps, so neither side can grow at the other's cost.
The output crossing (``dr_valid``, ``dr_pixels``) has the same parts in the
other order and uses the same split, with about 360 ps left on the spine side
and 230 ps inside the partition. ``rst`` crosses like ``bc_*``. ``scan_en``
is timed in mode ``shift`` only, and the scan ports take 50% of the shift
period.

The scan inputs are not registered in the spine. They come from the top's
scan ports through the top's buffers and wires, which take 62 to 149 ps at
SS and at least 37.6 ps at FF in the routed top at commit 5e1f308. Their
hold budget at the partition therefore starts 37 ps after the clock in
both modes. With a budget starting at the clock edge, the flow put about
130 ps of hold buffers at SS behind each chain's input, and the top missed
setup by 8.5 ps from ``scan_in[15]`` to ``u_part3`` in mode ``func``.

Block ports
-----------

The external delays of the block's ports are set as fractions of the period
of their clock, so that the ECO revision keeps them. Each fraction is the
required delay over the exact period, rounded up. The budgets are given in
the following table.

==============================  ============  ===========  ========  ==============  ==============
Ports                           Clock         Required     Fraction  At 1,066 MHz    At 1,100 MHz
==============================  ============  ===========  ========  ==============  ==============
``s_splat_*``                   ``clk``       375 ps       39.98%    375.0 ps        363.5 ps
``m_pix_*``                     ``clk``       470 ps       50.11%    470.0 ps        455.5 ps
``s_axil_*``, ``irq``           ``clk_ctrl``  1,030 ps     54.90%    1,030.0 ps      998.2 ps
``clk_ctrl_phase``              ``clk``                    50%       469.0 ps        454.5 ps
Scan ports, mode ``shift``      ``clk``                    50%       5,000 ps        5,000 ps
==============================  ============  ===========  ========  ==============  ==============

The exact periods are 938.09 ps and 1,876.17 ps, which give 39.975%, 50.102%
and 54.899%. The constraints write the core period as 938.0 ps. At that
period 54.90% of the control period is 1,029.9 ps, so the control delay is
written as 1,030 ps (54.91%), which only tightens the budget. All ports have
a driving cell of ``BUFx4_ASAP7_75t_R`` and all outputs a load of 4 fF. The
delays count from the mean clock arrival at the registers.

Size and Vt mix
===============

At most 35% of the cells of each level may be SLVT, and LVT is free. The plan
let the base revision go up to about 25% SLVT. It closed with 10.5% in the
partition and 6.8% at the top (``make vt-check`` on the layout of commit
2955b18). The ECO may touch at most 3% of each level's instances, so even if
all touched instances became SLVT the share would stay under 14%. The sizes
that the Vt and ECO figures rest on are given in the following table. Each
figure counts standard-cell instances without macros, fillers and spare
cells.

=======================================  ===========  ===========  ===========
Quantity                                 Partition    Top          Block
=======================================  ===========  ===========  ===========
Standard cells, first plan (estimate)    27,000       17,000       125,000
Standard cells after synthesis           38,491       23,797       177,761
Standard cells placed and routed         47,357       33,151       222,579
Planned size of the sign-off limits      54,000       34,000
SRAMs                                    20           4            84
ECO changes at 3% of the routed cells    1,422
=======================================  ===========  ===========  ===========

The lanes per partition stay at four (``LANES`` = 4), because 16 updates per
cycle and the one-cycle 4x4 footprint need them. The partition came out 43%
above the first plan after synthesis, mostly in the drain blends, the
bypass registers of the two loops and the per-lane clock gating, and the
planned size was corrected rather than the lanes reduced. The synthesis
figures are the sign-off command's ``synth_cells`` on the frozen RTL, which
count every cell of the synthesized netlist, buffers included, and equal the
totals of ``make synth``'s ``cells_by_vt.rpt``. The routed figures are its
``placed_cells`` of release 1.1, which add the clock tree, repair buffers and
tie cells but leave out taps and fillers. The top's cells are the spine's
own, without the partitions, and the block's are four partitions and the
top. The spare cells of section 12 come on top of all of these.

ECO revision
============

The ECO revision runs the core clock at 1,100 MHz (909.1 ps) and the control
clock at 550 MHz (1,818.2 ps), with the port budgets of section 9.3. The RTL,
the macros, the floorplan, the partition pins and the clock tree are frozen.
Cells may be resized, swapped to another Vt or added as buffers, touching at
most 3% of each level's instances, and no cell may move more than 5 um. A
partition change applies to all four instances. Each round is a script on
the routed database, proved equivalent to the frozen RTL and signed off
again with a separate configuration.

The period shrinks by 29.0 ps, so an endpoint with less than 29 ps of setup
slack in the base revision fails at 1,100 MHz unless it is repaired.
Port paths lose less, because their budgets scale with the period (the
splat input keeps 545.6 ps of its 563.0 ps). Two rules keep the ECO within
its limits.

1. Both one-cycle loops must meet 909 ps in placed timing before RTL freeze,
   because the ECO cannot change the RTL and the loops cannot be pipelined.
2. The base sign-off reports, for each level, the endpoints with less than
   29 ps of setup slack at SS. Their number must stay within what 3% of the
   level's instances can repair. At an assumed three changed instances per
   endpoint, that is about 270 endpoints in the partition and 170 at the top
   (targets).

The revision is built by ``make eco`` from the routed base revision. Its
constraints and design files are copies of the base revision's with
``eco/revision.patch`` applied, which sets the period to 909.0 ps, a little
under the exact 909.1 ps. The base files stay as they are. Each level's
round (``eco/eco.tcl``) reads that level's routed database, extracts its
wires and swaps to SLVT, round by round, the slowest cell of every path
under 8 ps of setup slack at SS. The three Vt flavours of a cell are drawn
alike but for their threshold layers, so no cell moves and no wire
changes. The partition's round runs first, and its views serve the top's
round. ``signoff/kbr_part.eco.toml`` and ``signoff/kbr_top.eco.toml``
include the same limits as the base revision and freeze the ports, logic,
clock tree, placement, pins and outline against the base layout. They hold
the revision's own targets as goals that the sign-off command judges: a
period of at most 0.909 ns, and at most 3% of the level's logic cells
added, removed or resized against the base layout. Because placement is
frozen, no cell may move at all, which is stricter than the 5 um allowed.
``make eco-checks`` counts the touched instances and the moves against the
base layout, the Vt mix, and flat timing of the revision.

On the base top of commit 2955b18 the top's round reads +25.4 ps at
909 ps before any swap and swaps no cell, so
the revision's top layout equals the base top's. The partition's round
swaps 119 cells. The sign-off command's frozen check stops when the final
layout equals its start, so the top's frozen check and the goal on its
touched share stand in rows of ``signoff/pending`` that start with
'tool:', and ``make eco-check`` stands in for them.

Spare cells
===========

Both levels carry spare cells for a later metal-only change. They are placed
into free sites of the routed level (stage ``9_spares``, ``flow/spares.tcl``),
after detailed routing and before the final swaps to SLVT and the fill, so
that no design cell moves for them. The stage stops if a design cell has
moved or changed. Spare flip-flops are left out, because a tied-off flop
that is dont_touch stops the clock tree builder and a used one adds a clock
sink that the frozen tree cannot take. Spares take no part in the function,
the scan chains or the clock tree.

Groups
------

A group holds combinational cells only and one tie cell. Every input of the
group is tied to the group's ``TIELOx1_ASAP7_75t_R`` through one net
(``spare_gNNN_low``), every output is left open, and every cell is
dont_touch and locked in place. The cells of group ``NNN`` are named
``spare_gNNN_1`` and up, and its tie cell ``spare_gNNN_tie``. The group mix
is derived from the change that the next stepping is known to need, the
alpha clamp of section 13, and from a small control fix of one read-data
multiplexer. The clamp ``sat = &a[7:1]``, ``a[1] = a[1] & ~sat``,
``a[0] = a[0] | sat`` maps onto two-input cells and inverters as nine to
eleven cells a lane.

In the alpha path the late bit is ``a[1]``, and the path has about 200 ps
left at 909 ps. Through RVT grid groups 10 um to 25 um away, a clamp mapped
for area passes ``a[1]`` through four cells and misses 909 ps by 42 ps in
a routed trial (finding S2-1 of the design review). The clamp is therefore
written with ``t = ~&a[7:2]`` so that ``a[1]`` passes two cells, as
``a[1] = INV(NAND2(a[1], t))`` and ``a[0] = OAI21(~a[1], t, ~a[0])``, and
the partition has anchored groups of LVT cells beside the two ``alpha_4``
registers of every lane that the clamp changes, found by name, for these
last stages. The early part, ``t`` from ``a[7:2]``, can come from grid
groups. The groups of each level are given in the following table.

==========================  ==========  ===================  ===================  =====
Cell                        Partition   Partition, beside    Partition, beside    Top
                            grid        ``alpha_4[1]``       ``alpha_4[0]``       grid
==========================  ==========  ===================  ===================  =====
``NAND2x1``                 2           2                    2                    1
``NOR2x1``                  2           1                                         1
``INVx1``                   1           2                    2                    1
``AOI21x1``                 1                                1                    1
``OAI21x1``                 1                                1                    1
``XOR2x1``                  1                                                     1
``XNOR2x1``                 1                                                     1
``BUFx2``                   1                                                     1
``TIELOx1``                 1           1                    1                    1
Flavour                     RVT         LVT                  LVT                  RVT
Groups                      81          4                    4                    69
==========================  ==========  ===================  ===================  =====

Grid
----

The standard-cell area is the core outside the macros and their halos and
outside the placement blockages: the partition core outside the register-file
columns, and the spine at the top. Groups stand on a staggered grid of
19.0 um by 16.5 um, in which every other row is shifted by half the pitch.
A grid point on a macro or its halo moves to the nearest point of the
standard-cell area within half a pitch, or is dropped. The strips between
the partition's file columns are 7 um to 9 um wide, so a grid point often
misses them, and a group is then added at the farthest point of the area
until every point lies within 11 um of a grid point. Each cell goes to the
nearest free site run of its width, searched within 5 um and then 10 um. The
tie nets are routed by the incremental global and detailed router.

The spares' tie nets change the partition's timing views only in their last
digits, but any change to those views would lay the top out again from its
floorplan. The top is therefore placed and routed against views written
from the partition as routed before its spares, and only its final stage,
its sign-off and the 1,100 MHz round read the final views. Both levels then
keep every design cell of release 1.1 in place. The incremental router
does change the wires of a few design nets near the new cells, and the
stage lists them in ``spares_rerouted.rpt``. One of them is a clock leaf
net of the spine (``clknet_leaf_1_u_flush__1986_``), none is one in the
partition. The base is signed off whole on these wires, clock checks
included.

The plan asks for about 1% to 2% of each level's logic cells and a group
within about 10 um of every point. The figures of the layout are given in
the following table, from ``spares.rpt`` of the base layout, the top's
from the layout of commit 2955b18.

=====================================  ===========  ===========
Quantity                               Partition    Top
=====================================  ===========  ===========
Groups                                 89           69
Spare cells, tie cells included        943          621
Design logic cells, taps apart         47,357       33,151
Spares over design logic cells         1.99%        1.87%
Standard-cell area                     13,474 um2   11,615 um2
Farthest point of the area to a group  11.6 um      11.4 um
Design cells moved                     0            0
Design nets whose wires changed        26           11
=====================================  ===========  ===========

Every size, utilization and Vt figure of this document and of the project's
checks counts the design's cells alone, and the spares apart. The
utilization check holds the spares to 1% to 2% of the design's logic cells.

Metal-only revision
===================

The third revision changes function on the 1,100 MHz revision's routed
database, and only its metal and via masks may change. It limits every
pixel's alpha to 253, and its ID register reads ``0x4B425202``; the
interface specification gives both. The RTL, model, testbench and case
changes are patches in ``eco/metal/`` that make applies to copies under
``build/metal/src``, so the base and 1,100 MHz revisions still build from
the frozen RTL and the unchanged testbench. The changes and the logic they
take are given in the following table.

==========  ==============================================  ==========================
Level       Change                                          Registers at the cone
==========  ==============================================  ==========================
partition   alpha limited to 253, between the alpha shift   ``alpha_4[1]``,
            and the stage-4 operand register, in every      ``alpha_4[0]`` of each
            lane; ``insert_4`` is unchanged, because a      lane
            limited alpha is never 0
top         ID register reads ``0x4B425202``                ``u_csr/read_data_q[1]``,
                                                            ``u_csr/read_data_q[0]``
==========  ==============================================  ==========================

The clamp stays ahead of ``alpha_4``, so the limited value reaches both the
insertion network's incoming entry and the eviction blend. A clamp at a
blend input would miss a splat that leaves from slots 1 to 3 through the
drain blends.

Round
-----

The round is a script on the 1,100 MHz revision's routed database
(``make metal``). Its steps are these.

1. The patched RTL is synthesized with the base's script and constraints.
   This netlist is the reference of the revision's equivalence check.
2. The cones at the D pins of the named registers are compared between the
   routed netlist and the resynthesized one. A changed cone is cut where it
   meets nets of the routed netlist, and the logic between the cut and the
   D pins is the patch.
3. The patch is mapped onto the spare masters alone, in candidate forms,
   and the round keeps the smallest form in which a changed bit's old value
   passes at most two cells. Each cell takes the nearest free spare of its
   function, of either Vt flavour, so the last stages land in the anchored
   groups beside their registers. Spares leave their group's tie net, and
   the D pins move to the patch outputs. The old drivers stay in place.
   The applied netlist is checked against the resynthesized one by
   simulation at every register, macro pin and output, and proved equal to
   it register by register.
4. The changed nets are routed in a session of their own, in which every
   other net is held as special wiring, because the router otherwise rips up
   neighbouring nets and clock wires whatever their status. In that session
   every clock wire on M3 and above is held widened by its layer's spacing,
   so that no changed net takes the track beside it and adds coupling to
   the clock. Their wires are spliced into the revision's DEF. An antenna
   violation is repaired by a layer change, since no diode can be added.
5. No cell is added, removed, moved or resized, and the fill stays. The
   partition's change is made once in its master and so applies to all four
   instances.

Sign-off
--------

``signoff/kbr_part.metal.toml`` (``kbr_part_metal``) and
``signoff/kbr_top.metal.toml`` (``kbr_top_metal``) include the same limits
as the other revisions and the 909 ps period goal of the 1,100 MHz
revision. Their frozen tables keep the base layers (every cell in its
place, fill included), the ports, pins, pin order, outline and clock tree
against the 1,100 MHz revision's final layout. Equivalence is judged
against the resynthesized patched RTL, and the testbench runs on the
patched RTL. The project's own checks of the revision are flat timing in
both modes, the clock tree and the register-file clock offset, the scan
shift, the four-state simulation, and the count of spares used and nets
rerouted against the 1,100 MHz layout.

The alpha path has little room for the clamp and its wires. In the
1,100 MHz revision, the setup slack at the D pins of ``alpha_4`` at 909 ps
and SS is 216 ps to 523 ps in the flow's routed timing, and the late bit
``a[1]`` of lane 0 has the 216 ps. After round 1 the least is 37.1 ps, at
lane 0's ``alpha_4[0]`` (run record "Metal-only revision, round 1"), and
after round 2, whose routing keeps off the tracks beside clock wires,
40.4 ps at the same pin (run record "Metal-only revision, round 2"). The
register-file clock offset has about 3 ps left at SS and 4 ps at FF, so
the round must leave the clock wires as they are and must not run beside
them: round 1's wires beside the files' clock branch took the offset at SS
to 74.6 ps, and round 2 reads that of the base. The top's change lies on a control-clock
path at 550 MHz.

1,200 MHz speed grade
=====================

The speed grade runs ``clk`` at 1,200 MHz and the control clock at
600 MHz, for a GPU that pairs with LPDDR5X-9600, whose CK is 1,200 MHz. A
timing ECO cannot reach it, because the base's slowest paths take about
908 ps at SS, so the grade is laid out anew from synthesis. It drops into
the same place in the GPU as the other revisions and has the metal-only
revision's function (alpha limited to 253, ID ``0x4B425202``). The three
released revisions build from their own sources and scripts beside it.

Targets
-------

The grade's targets are given in the following table. Where a target is
not listed, the base's holds.

==========================  ===================================================
Target                      Value
==========================  ===================================================
Core clock                  1,200 MHz at SS, 0.63 V, 100 C, written as 833.0 ps
Control clock               600 MHz (1,666 ps), divided by two
Uncertainty and derates     28 ps setup, 8 ps hold, 5% OCV, met at SS and FF
Port budgets                39.98%, 50.11% and 54.91% of their period
                            (333.0 ps, 417.4 ps and 914.8 ps)
Static drop                 3% per rail, 0.8% in the partition and 2.2% at
                            the top
SRAM power                  2.82, 6.76 and 4.51 mW (the stated power scaled by
                            1,200/1,066)
Vt mix                      at most 35% SLVT per level, aim under 30%
Outline, pins, macros       the base's, unchanged
==========================  ===================================================

What is kept
------------

The grade keeps the ports, the block pins and their order, both outlines,
the partition pins, the 2x2 arrangement and its channels, every macro's
place and orientation, the clock root at the south-west corner, the layer
stack and the power grid with its feed points. The floorplan script
derives the outline from the netlist's area, so the grade's settings fix
the partition's core width (123.552 um) and the spine's width (55.404 um)
to the base's. ``make fast-footprint-check`` compares the die area, every
macro's place and orientation, and the pins with their order, layer and
place, against the base's final layout, and ``make fast-sources-check``
derives the drop analysis's feed points from the grade's top and compares
them with the base's. Synthesis, placement, clock trees, routing, sizing,
the Vt choice and the spare cells are the grade's own.

Sources and flow
----------------

The grade's sources are the metal-only revision's with ``fast/rtl.patch``,
written by ``make fast-src`` to ``build/fast/src``; model, testbench and
cases are the metal-only revision's, with their expected outputs
unchanged. Its constraints are ``sdc/fast/``, which set 833.0 ps and keep
the base's port fractions, uncertainty and derates. The flow runs the
layout's scripts from a copy in ``build/fast/flow`` with ``fast/flow.patch``
applied and ``fast/kbr_part.cfg.tcl`` or ``fast/kbr_top.cfg.tcl`` added to
each level's settings, so the released revisions' scripts do not change.
``make fast`` builds both levels from synthesis to views.

Loops
-----

Each lane has three one-cycle loops: the insertion network, the
transmittance product and the colour sums. The routed base gave them
+98.9, +29.6 and +41.2 ps at 938 ps. The grade's RTL patch restructures all
three, bit for bit equal in every output, and keeps every loop at one cycle.
The changes are given in the following table (run record "Speed grade, loop
trial").

=============  =================================================================
Loop           Change
=============  =================================================================
insertion      depth compare as a tree of less and equal pairs, shift selects
               formed twice, for the depth fields and for the entry fields
transmittance  alpha recoded to radix-4 digits in stage 4 for each of its
               sources and picked by the blend selects, with the loop select
               folded in, so the loop's product starts at partial-product
               selection; the loop reads its own copy of ``transmittance_6``
colour         the loop reads its own copy of the sum, one loop select per
               byte
=============  =================================================================

Placed at 833 ps at SS, the loops have +22.1, +6.7 and +30.7 ps, and every
other class of paths is within 42 ps of the period. The drain unit's pair
weight is also held once per channel, for its fanout.

Partition ports
---------------

The 60/40 split of a partition crossing is kept. At 833 ps it gives the
spine side 499.8 ps and the partition side 333.2 ps less the uncertainty.
With the crossing's parts estimated at 350 ps, as for the base at
``u_part3``, 252 ps of the spine side and 70 ps of the partition side are
taken, which leaves about 248 ps and 235 ps. The scan inputs are not
registered in the spine. On the first build of the grade's top they
crossed at least 44.2 ps of buffers and wires at FF (5.31% of the period),
and on the grade's top of commit 2955b18 54.2 ps
(6.50%, ``make fast-scan-route``), so their
hold budget in mode ``func`` starts at 5.0% of the period (41.7 ps). The base's 37 ps, 4.1% of 938 ps, would be
4.4% of 833 ps.

Register files
--------------

The register files' clock offset window is derived again for the grade
from its routed layout, flat and extracted, for each lane, by
``make fast-clock-check``. Its upper bound at SS is the offset plus the
least setup slack of the write paths into the lane's files, and its lower
bound at FF is the offset less the least hold slack into the files, which
is the files' hold time with the hold uncertainty less the measured
clock-to-output and route of the launching register. The measured room is
given in the following table, and the window is set inside it with some
margin. The released revisions keep their 45 ps bound.

=========================================  ================  ================
Quantity                                   Measured          Grade's bound
=========================================  ================  ================
Offset at SS                               82.9 to 105.1 ps
Offset plus write setup slack at SS        306.2 ps least    at most 300 ps
Offset at FF                               47.8 to 74.6 ps
Hold time and uncertainty at FF            42.0 to 42.1 ps
Launching register's clock-to-output       18.3 to 19.8 ps
and route at FF, least
Offset less hold slack at FF               34.7 ps most      at least 35 ps
=========================================  ================  ================

The launch delay is about 19 ps, 6 ps more than the base's estimate of
13 ps, but the launching registers are also clocked earlier than their
lane's mean, so the room at FF is the offset less the hold slack rather
than the hold time less the launch delay alone.

Power and Vt mix
----------------

The grade's figures beside the base's are given in the following table,
from the whole runs of each level and ``make fast-vt-check``. Power is at
the sign-off command's workload run, with the SRAMs at the grade's stated
powers, and is an estimate, since the SRAMs have only a typical model.

==============================  ==============  ==============
Figure                          Base            Grade
==============================  ==============  ==============
Partition power                 80.60 mW        92.26 mW
Partition leakage               2.67 mW         2.71 mW
Top power, four partitions      358.32 mW       409.43 mW
Partition drop                  0.61%           0.64%
Top drop                        1.71%           1.95%
SLVT share, partition           10.5%           17.4%
SLVT share, top                 6.8%            5.7%
Hold buffers, partition         4,199           5,032
Hold buffers, top               4,038           4,476
Cells synthesized, partition    38,491          42,358
Cells placed, partition         48,300          53,247
Cells synthesized, top          23,797          23,890
Cells placed, top               33,772          34,061
Spare cells, partition and top  943 and 621     943 and 621
==============================  ==============  ==============

Power rises by about the clock ratio (12.6%), and the drop stays inside
the grade's shares. Both SLVT shares are under the plan's 30% aim.

Sign-off
--------

``signoff/kbr_part.fast.toml`` (``kbr_part_fast``) and
``signoff/kbr_top.fast.toml`` (``kbr_top_fast``) include only the grade's
limits, ``signoff/kbr_part.fast.limits.toml`` and
``signoff/kbr_top.fast.limits.toml``. Their frozen tables start from the
base's final layout of each level and keep its ports, pins, pin order and
outline. Equivalence is judged against the grade's synthesized netlist and
the testbench runs on the grade's RTL. The project's own checks of the grade
(``make fast-checks``) are flat timing in both modes at SS and FF, the
clock tree with insertion, skew and the files' offset at SS and FF, the Vt
mix and utilization with spares apart, the footprint and feed points
against the base, the scan shift through all 20 chains and the four-state
simulation.

RTL freeze
==========

The RTL is frozen at commit 7d39b97, whose netlists equal those of
f51a7dc. The whole sign-off of both levels at f51a7dc found no fault in
the RTL, and the testbench covers more than 90% of its lines and
branches. From then on the RTL changes only as a
reviewed fix, and the timing ECO leaves it as it is. The outlines at
freeze are given in the following table, from the floorplan of the layout
at that commit.

============  ============  ============  ==============
Level         Width         Height        Die area
============  ============  ============  ==============
``kbr_part``  125.71 um     159.84 um     20,093.8 um2
``kbr_top``   328.43 um     330.48 um     108,538.9 um2
============  ============  ============  ==============

The locked limits of both levels hold these outlines as goals on the die
area, at most 20,110 um2 for the partition and 108,640 um2 for the top.

Verification
============

The sign-off configurations are ``signoff/kbr_top.toml`` and
``signoff/kbr_part.toml``, ``signoff/kbr_top.eco.toml`` and
``signoff/kbr_part.eco.toml`` for the ECO revision, and
``signoff/kbr_top.metal.toml`` and ``signoff/kbr_part.metal.toml`` for the
metal-only revision, and ``signoff/kbr_top.fast.toml`` and
``signoff/kbr_part.fast.toml`` for the 1,200 MHz grade. The partition is tested where it stands, by the
top's testbench, with ``dut.u_part3`` as its instance. The workload run of
the testbench prints ``FIGURE updates_per_cycle``, measured over a
conflict-free stretch of aligned 4x4 splats. The project's own scripts cover
the scan shift simulation through all chains, a four-state simulation in
which no control output is unknown after reset, flat timing across the
hierarchy, insertion delay and skew, utilization as defined in section 6.1,
the Vt mix, and the placed floorplan against the rules of section 6.
