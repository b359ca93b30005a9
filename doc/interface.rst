==============================================================================
jalousie-kbr interface specification
==============================================================================

.. sectnum::

This document defines what is seen at the ports and registers of
``kbr_top``, the k-buffer splat resolver of one raster unit. It is complete
enough to write a testbench and a reference model from. Every figure that
verification needs is given here once.

Ports
=====

All ports of ``kbr_top`` are listed in the following tables. Directions are
seen from the block.

Clock, reset and scan ports are these.

==================  =====  =====  =================================================
Port                Dir    Width  Function
==================  =====  =====  =================================================
``clk``             in     1      core clock, 1,066 MHz (0.938 ns)
``clk_ctrl_phase``  in     1      high in every core cycle that ends on a rising
                                  edge of the control clock (section 8)
``core_rst_n``      in     1      core reset, asynchronous, active low
``ctrl_rst_n``      in     1      control reset, asynchronous, active low
``scan_mode``       in     1      test mode, held high through shift and capture
``scan_en``         in     1      scan shift enable
``scan_in``         in     20     scan chain inputs
``scan_out``        out    20     scan chain outputs
==================  =====  =====  =================================================

The splat input is an AXI4-Stream slave on ``clk``.

====================  =====  =====  ===============================================
Port                  Dir    Width  Function
====================  =====  =====  ===============================================
``s_splat_tvalid``    in     1      beat valid
``s_splat_tready``    out    1      beat accepted when both are high at a clk edge
``s_splat_tdata``     in     128    header or splat record (section 2)
``s_splat_tuser``     in     1      1 for a tile header, 0 for a splat record
``s_splat_tlast``     in     1      last beat of a tile
====================  =====  =====  ===============================================

The pixel output is an AXI4-Stream master on ``clk``.

====================  =====  =====  ===============================================
Port                  Dir    Width  Function
====================  =====  =====  ===============================================
``m_pix_tvalid``      out    1      beat valid
``m_pix_tready``      in     1      beat taken when both are high at a clk edge
``m_pix_tdata``       out    256    eight RGBA8 pixels (section 5)
``m_pix_tuser``       out    16     tile coordinates, ``{tile_y, tile_x}``
``m_pix_tlast``       out    1      last (32nd) beat of a tile
====================  =====  =====  ===============================================

The control port is an AXI4-Lite slave on the control clock ``clk_ctrl``
(section 8), with 8-bit addresses and 32-bit data.

=======================================  =======  =====  ==========================
Port                                     Dir      Width  Function
=======================================  =======  =====  ==========================
``s_axil_awvalid``, ``s_axil_awready``   in/out   1      write address handshake
``s_axil_awaddr``                        in       8      write byte address
``s_axil_awprot``                        in       3      ignored
``s_axil_wvalid``, ``s_axil_wready``     in/out   1      write data handshake
``s_axil_wdata``                         in       32     write data
``s_axil_wstrb``                         in       4      byte enables
``s_axil_bvalid``, ``s_axil_bready``     out/in   1      write response handshake
``s_axil_bresp``                         out      2      OKAY (00) or SLVERR (10)
``s_axil_arvalid``, ``s_axil_arready``   in/out   1      read address handshake
``s_axil_araddr``                        in       8      read byte address
``s_axil_arprot``                        in       3      ignored
``s_axil_rvalid``, ``s_axil_rready``     out/in   1      read data handshake
``s_axil_rdata``                         out      32     read data
``s_axil_rresp``                         out      2      OKAY (00) or SLVERR (10)
``irq``                                  out      1      interrupt, active high, level
=======================================  =======  =====  ==========================

Splat input
===========

Stream
------

Each tile arrives as one header beat followed by its splat records. The
header has ``s_splat_tuser`` high. The last beat of the tile has
``s_splat_tlast`` high. A header with ``s_splat_tlast`` high is an empty tile,
which leaves the block as 32 beats of transparent black. Tiles leave the
pixel output in the order their headers arrived.

Header beat
-----------

The header beat carries the tile coordinates, which the block passes to
``m_pix_tuser`` without using them.

=========  ==========  =============================================
Bits       Field       Meaning
=========  ==========  =============================================
7:0        tile_x      tile column
15:8       tile_y      tile row
127:16     reserved    ignored
=========  ==========  =============================================

Splat record
------------

A splat record has the fields below. Positions are relative to the tile's
top-left corner, in pixels. Fixed-point values are given as integers with a
scale (``sN.F`` is a two's complement integer of N+F+1 bits with F fraction
bits, ``uN.F`` is unsigned).

=========  ==========  ========  ===============================================
Bits       Field       Format    Meaning
=========  ==========  ========  ===============================================
11:0       cx          s7.4      centre x
23:12      cy          s7.4      centre y
39:24      conic_a     u4.12     coefficient of dx*dx, base-2 exponent units
55:40      conic_b     s3.12     coefficient of dx*dy
71:56      conic_c     u4.12     coefficient of dy*dy
79:72      opacity     u0.8      peak opacity
87:80      red         u8        colour
95:88      green       u8        colour
103:96     blue        u8        colour
119:104    depth       u16       view depth, smaller is nearer
125:120    radius      u6        half width of the bounding box, whole pixels
127:126    reserved    ignored
=========  ==========  ========  ===============================================

The conic is already scaled for a base-2 exponent. The binning unit folds
the factor log2(e)/2 into the three coefficients, so that the block forms
``2^(-E)`` and never multiplies by a constant.

Malformed streams
-----------------

The block recovers from two stream errors without losing alignment.

* A header that arrives while a tile is open (its last beat had no
  ``s_splat_tlast``) closes the open tile as if its previous beat had carried
  ``s_splat_tlast``. The open tile is drained and output normally, the new
  tile starts, and ``STATUS.ERR_HEADER`` is set.
* A splat record that arrives while no tile is open is accepted and
  discarded, and ``STATUS.ERR_ORPHAN`` is set. Its ``s_splat_tlast`` has no
  effect. No tile is open after a core reset.

A stream error is found as its beat is accepted at the input, so a core
reset that then discards the beat (in the staging FIFO, for example) keeps
its ``IRQ_STATUS.ERROR``.

Pixel evaluation
================

Coordinates
-----------

Pixel ``(x, y)`` of a tile, with ``x`` and ``y`` from 0 to 15, has its centre
at ``(x + 0.5, y + 0.5)``. All arithmetic below is exact integer arithmetic on
the record's raw integers, so the result is defined to the bit.

Offsets are in units of 1/16 pixel::

    dx = 16*x + 8 - cx
    dy = 16*y + 8 - cy

The exponent, in units of 2^-20, is::

    E = conic_a*dx*dx + conic_b*dx*dy + conic_c*dy*dy

``E`` is computed without rounding or saturation. Over every pixel that is
evaluated (below), ``|E|`` is less than 2^39.

Bounding box and group mask
---------------------------

A tile holds 16 groups of 4x4 pixels. Group ``g`` (0 to 15) has column
``gx = g mod 4`` and row ``gy = g div 4``, and holds pixels ``x = 4*gx + i``,
``y = 4*gy + j`` for ``i`` and ``j`` from 0 to 3. The splat's groups are found
from its bounding box in whole pixels, with ``>>`` an arithmetic shift::

    xmin = (cx >> 4) - radius        xmax = (cx >> 4) + radius
    ymin = (cy >> 4) - radius        ymax = (cy >> 4) + radius

If ``xmax < 0``, ``xmin > 15``, ``ymax < 0`` or ``ymin > 15``, the splat has
no groups. Otherwise the box is clamped to 0 to 15 on each axis, and every
group with ``gx`` from ``max(xmin,0) >> 2`` to ``min(xmax,15) >> 2`` and
``gy`` from ``max(ymin,0) >> 2`` to ``min(ymax,15) >> 2`` is updated, once,
in ascending ``g``. Each update evaluates all 16 pixels of the group. A
splat with no groups changes nothing.

Opacity at a pixel
------------------

The pixel's alpha ``a`` (u0.8) is formed from ``E`` in these steps.

1. If ``E < 0``, ``E`` is taken as 0.
2. ``n = E >> 20`` and ``f = (E >> 15) mod 32``.
3. If ``n >= 8``, ``a = 0``.
4. Otherwise ``m = TABLE[f]`` and ``a = (opacity * m) >> (8 + n)``.
5. In the metal-only revision, if ``a > 253``, ``a = 253``.

Step 5 applies to the metal-only revision alone. The limited alpha is the
one that is inserted and blended, so no entry in any slot holds more than
253.

``TABLE[k]`` is ``round(256 * 2^(-k/32))``. Its 32 values, from ``k = 0``, are
given in the following table.

=======  =================================================
k        TABLE[k]
=======  =================================================
0-7      256, 251, 245, 240, 235, 230, 225, 220
8-15     215, 211, 206, 202, 197, 193, 189, 185
16-23    181, 177, 173, 170, 166, 162, 159, 156
24-31    152, 149, 146, 143, 140, 137, 134, 131
=======  =================================================

A pixel with ``a = 0`` takes no insert.

k-buffer and blending
=====================

Pixel state
-----------

Each pixel of each tile in flight holds a k-buffer of four slots and an
accumulator. A slot is either empty or holds one splat's depth ``d`` (u16),
alpha ``a`` (u0.8) and colour ``(r, g, b)`` (u8 each). Occupied slots are
kept in ascending depth, in slots 0 up. The accumulator holds the
transmittance ``T`` (u1.15, 32768 is 1.0) and the premultiplied colour
``(Cr, Cg, Cb)`` (u8.8 each). A pixel starts with four empty slots,
``T = 32768`` and zero colour.

Insert
------

A splat with ``a > 0`` at a pixel is inserted after every occupied slot whose
depth is less than or equal to its own, so that equal depths keep their
order of arrival. If the k-buffer was full, the five entries are ranked so
and the first, the nearest, leaves the k-buffer and is blended. The new
splat itself leaves if it is nearer than all four.

Blend
-----

An entry ``(a, r, g, b)`` is blended into the accumulator as follows::

    w  = (T * a) >> 8
    T  = T - w
    Cr = Cr + ((w * r) >> 7)        (likewise Cg, Cb)

No sum overflows 16 bits.

Drain
-----

When a tile ends, each pixel's occupied slots are blended in slot order,
nearest first, into its accumulator, and the pixel leaves as RGBA8::

    R = Cr >> 8,  G = Cg >> 8,  B = Cb >> 8
    A = min(255, (32768 - T) >> 7)

A pixel that no splat touched leaves as ``(0, 0, 0, 0)``. This holds for
every pixel of the first tile after a reset and of every tile that reuses a
slot, whatever the memories hold.

Pixel output
============

Each tile leaves as 32 beats, group by group in ascending ``g``. Beat ``b``
holds rows ``2*(b mod 2)`` and ``2*(b mod 2) + 1`` of group ``b div 2``. Pixel
``k`` of the beat (0 to 7) occupies ``m_pix_tdata[32*k+31 : 32*k]``, and is
pixel ``i = k mod 4``, ``j = 2*(b mod 2) + k div 4`` of the group, that is
``x = 4*gx + i`` and ``y = 4*gy + j``. Each pixel is packed as
``{A, B, G, R}``, with R in the low byte.

Every beat of a tile carries the tile's ``{tile_y, tile_x}`` on
``m_pix_tuser``, and beat 31 has ``m_pix_tlast`` high. The output follows the
AXI4-Stream rules: once ``m_pix_tvalid`` is high, the beat and its sidebands
hold until taken, except when the core is reset.

While ``m_pix_tvalid`` is low, ``m_pix_tdata``, ``m_pix_tuser`` and
``m_pix_tlast`` hold the last beat sent. A core reset can change them while
its internal reset is asserted, and leaves ``m_pix_tuser`` and
``m_pix_tlast`` at 0 and ``m_pix_tdata`` undefined until the first beat after
the reset.

Order and conflicts
===================

The following rules state the outcome wherever two requests meet on one
pixel, memory or register. A testbench can check each rule at the ports.

============================================  ============================================
Case                                          Outcome
============================================  ============================================
Same pixel updated by splats 1, 2, 3 or 4     Each update sees every earlier update of
cycles apart                                  the pixel. The result equals the
                                              sequential rules of section 4.
Drain in the cycle after its tile's last      The drain sees every update of the tile.
update
Tile reusing the slot of a drained tile       The new tile starts from empty pixels. No
                                              value of the old tile is seen.
First tile after a reset, partly covered      Untouched pixels leave as (0, 0, 0, 0),
                                              never as unknown or stale values.
Drains against updates                        A drain takes the lanes for one cycle and
                                              the next update waits. Order within the
                                              tile is kept.
Flush writes against output reads             No beat is lost or repeated under any
                                              pattern of ``m_pix_tready``.
Control write against a core event on the     The event wins. A set bit of IRQ_STATUS
same bit                                      stays set, a counter cleared in the cycle
                                              of an event counts that event.
Read and write of one register                A write takes effect at the control edge
                                              at which ``s_axil_bvalid`` rises. A read
                                              accepted at that edge or earlier returns
                                              the value before the write.
============================================  ============================================

Four tiles can be in the lanes at once, one in each tile slot, and up to
four drained tiles can wait in the flush buffer for the pixel output. Later
tiles wait in the staging FIFO, which holds 512 beats, and the input stalls
only while that FIFO is full.

Control registers
=================

The registers are listed in the following table. Addresses are byte
addresses, ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored, and every
register is 32 bits wide. A write to a read-only register has no effect and
answers OKAY. An address not in the table answers SLVERR and reads as 0.
Byte enable ``wstrb[k]`` qualifies bits ``8k+7 : 8k``.

=======  ===============  ======  ===========================================
Offset   Name             Access  Contents
=======  ===============  ======  ===========================================
0x00     ID               RO      revision code, 0x4B425201 or 0x4B425202
0x04     STATUS           RO      bit 0 CORE_RESET, bit 1 BUSY,
                                  bit 2 ERR_HEADER, bit 3 ERR_ORPHAN
0x08     CMD              RW1S    bit 0 CLEAR_COUNTERS, bit 1 CLEAR_ERRORS
0x0C     IRQ_ENABLE       RW      bit 0 TILE_DONE, bit 1 ERROR
0x10     IRQ_STATUS       RW1C    bit 0 TILE_DONE, bit 1 ERROR
0x14     TILES_IN         RO      headers accepted
0x18     SPLATS_IN        RO      splat records accepted, orphans included
0x1C     TILES_OUT        RO      tiles whose last beat was taken
0x20     GROUP_UPDATES    RO      group updates issued, 16 pixel updates each
0x24     DRAIN_STALLS     RO      drains during which a group update waited
=======  ===============  ======  ===========================================

Unlisted bits read as 0. The fields behave as follows.

* ``ID`` depends on the revision, as given in the following table.

  ==============  ==========  ==========  ===================================
  Revision        Core clock  ID          Change from the revision before
  ==============  ==========  ==========  ===================================
  base            1,066 MHz   0x4B425201
  1,100 MHz       1,100 MHz   0x4B425201  clock period only
  metal-only      1,100 MHz   0x4B425202  alpha limited to 253 (section 3.3)
  ==============  ==========  ==========  ===================================

* ``STATUS.CORE_RESET`` reads 1 in reads accepted from the fourth core edge
  after ``core_rst_n`` falls to the third after it rises, and the other
  bits of ``STATUS`` read 0 in that window. ``STATUS.BUSY`` is 1 while any
  accepted tile has not left the pixel output, from the handshake of its
  header until its 32nd output beat is taken. ``ERR_HEADER`` and
  ``ERR_ORPHAN`` are sticky (section 2.4) and are cleared by
  ``CLEAR_ERRORS`` or a core reset. Outside the reset window, a read
  accepted at core edge r shows ``BUSY``, ``ERR_HEADER`` and ``ERR_ORPHAN``
  as the handshakes at the ports up to edge r-3 left them.
* The five counters count core events exactly, wrap at 2^32, and are
  cleared by ``CLEAR_COUNTERS`` or a core reset. A read returns the number
  of events counted before the core edge at which the read address was
  accepted. For a read accepted at core edge r, ``TILES_IN``, ``SPLATS_IN``
  and ``TILES_OUT`` count the handshakes at the ports up to edge r-3 and
  none later. Every counter reads 0 in the reset window of
  ``STATUS.CORE_RESET``, and a read accepted before that window returns
  the value before the reset. ``GROUP_UPDATES`` counts every group of a
  splat's mask, whether or not a pixel takes an insert.
  ``DRAIN_STALLS`` counts each drain during which a splat record with a
  group update still to issue waits for the lanes, so it counts at most
  one per drain. A drain counts none while a header or a splat with no
  groups waits, or while no record waits.
* ``IRQ_STATUS.TILE_DONE`` is set when a tile's last beat is taken.
  ``IRQ_STATUS.ERROR`` is set by every stream error, whether or not
  ``ERR_HEADER`` or ``ERR_ORPHAN`` was already set.
  An event sets its bit at the first control edge that is at least 3 core
  edges after the event's handshake, which is within 4 core cycles.
  Events that arrive while a bit is already set merge into it. Writing 1
  clears a bit. ``irq`` is high while any bit of ``IRQ_STATUS`` and the same
  bit of ``IRQ_ENABLE`` are both 1, so for an enabled bit it rises at the
  control edge that sets the bit.
* Writing 1 to a bit of ``CMD`` requests that command. The bit reads 1
  until the core has carried the command out. The core carries out each
  request in exactly one core cycle, the first in which it is out of reset.
  While the core runs, this is the core cycle that begins at the control
  edge at which ``s_axil_bvalid`` rises, so the request is carried out
  within 3 core cycles of the later of the write's AW and W handshakes.
  A request written while the core is in reset stays pending until then. A
  control reset drops pending requests.

The slave accepts one write and one read at a time. The write address and
write data can arrive in either order or together. ``s_axil_bvalid`` rises
at the first control edge after the later of the AW and W handshakes, and
``s_axil_rvalid`` rises at the control edge of the AR handshake. Reads and
writes are independent of each other.

Clocks
======

The core clock ``clk`` clocks every unit but the control registers. The
control clock ``clk_ctrl`` is ``clk`` divided by two inside the block, and
clocks the AXI4-Lite slave and the control registers.

The GPU's clock controller drives ``clk_ctrl_phase`` high in every core cycle
that ends on a rising edge of the GPU's control clock, and low in the others.
The block's ``clk_ctrl`` rises at exactly the core edges at which
``clk_ctrl_phase`` is sampled high, so that the control clocks of all raster
units and of the AXI4-Lite master share one phase. The phase input is
retimed by two core registers, so ``clk_ctrl`` follows ``clk_ctrl_phase``
delayed by two core cycles, and the edge is kept because the delay is even.
The AXI4-Lite master launches on and samples at these edges only.

The two clocks are synchronous. Every path between them is timed, and none
needs a synchronizer. The transfer rule between them is this.

* A core event is counted or held in the core domain until the control
  domain has sampled it at a control edge. No event is lost or seen twice.
* A control command acts in exactly one core cycle (section 7).
* Static control settings are read by the core directly.

Resets
======

Both resets are asserted and released asynchronously at their ports, and
both are synchronized inside the block, on assertion and on release, by two
registers of their own clock. Each must be held low for at least 4 cycles of
its own clock (4 cycles of ``clk`` for ``core_rst_n``, 4 cycles of
``clk_ctrl`` for ``ctrl_rst_n``).

A reset of one domain leaves the other running. The following table gives
what each does.

=======================  =====================================================
Reset                    Effect
=======================  =====================================================
``core_rst_n`` alone     Every tile in flight, the staging FIFO and the flush
                         buffer are discarded. Counters and error flags clear.
                         ``s_splat_tready`` and ``m_pix_tvalid`` are low. The
                         AXI4-Lite slave keeps working, ``STATUS.CORE_RESET``
                         reads 1, counters read 0 and commands stay pending.
                         An event whose handshake came before ``core_rst_n``
                         falls sets its ``IRQ_STATUS`` bit (a core reset alone
                         does not clear ``IRQ_STATUS`` and drops no such
                         event).
``ctrl_rst_n`` alone     The AXI4-Lite slave, ``IRQ_ENABLE``, ``IRQ_STATUS``
                         and pending commands clear, and ``irq`` is low. The
                         core keeps processing tiles. Events up to the rise
                         of ``ctrl_rst_n`` set no interrupt bit, events from
                         the first control cycle out of reset on do, and for
                         events in between either outcome is allowed.
Both                     Both of the above.
=======================  =====================================================

No port accepts a transfer while the logic behind it is in reset. The
internal reset is asserted after the second edge of its own clock after the
port falls, and the logic is cleared at the third. The ready and valid
outputs of that domain's ports are gated by the asserted internal reset, so
transfers can complete at the first and second edges after the fall, and
are then discarded by the reset, but none completes from the third edge
until the internal reset releases. Whether a last pixel beat taken at the
first or second edge after ``core_rst_n`` falls sets
``IRQ_STATUS.TILE_DONE``, and whether a stream error at those edges sets
``IRQ_STATUS.ERROR``, is free. The internal reset releases after the
second edge of its own clock after the port rises, and the port can accept
a transfer at the next edge, its very first cycle out of reset.
``s_splat_tready`` after a core reset, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` after a control reset, are high
at that edge.

The clock divider has no reset. It follows ``clk_ctrl_phase`` whatever the
resets do.

Scan
====

In mode ``shift``, ``scan_mode`` and ``scan_en`` are high, the control domain
is clocked by ``clk`` through a test multiplexer, the reset synchronizers are
bypassed and every clock gate is open. ``scan_mode`` stays high through
capture, with ``scan_en`` low. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 run through the partitions, four in each
(partition ``p`` carries chains ``4p`` to ``4p+3``), and chains 16 to 19
through the spine. The reset synchronizers' own registers are in no chain.
In functional mode ``scan_mode`` and ``scan_en`` are low and ``scan_out`` is
undefined.

Throughput
==========

The block sustains one splat record per core cycle at the input while the
splats each cover one aligned group and no drain is due, which is 16 pixel
updates per cycle. A group update of any splat takes one cycle, and a splat
with ``N`` groups takes ``N`` cycles. A tile's 16 drains take at least 32
cycles, and the pixel output runs at one beat per cycle while
``m_pix_tready`` is high, so a run of tiles with one splat each leaves at no
more than 36 cycles a tile on average.
