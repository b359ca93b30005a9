==============================================================================
jalousie-kbr integration notes
==============================================================================

.. sectnum::

jalousie-kbr is delivered as one hard macro, ``kbr_top``, for each raster
unit of the GPU. It contains four copies of the hardened partition
``kbr_part``, so chip integration sees only ``kbr_top``. The block comes in
three revisions with the same outline, pins and clock tree: the base
revision at 1,066 MHz, the ECO revision at 1,100 MHz, and the metal-only
revision, which changes function on the ECO revision's metal and vias. A
1,200 MHz speed grade with the metal-only revision's function has the same
outline, pins, macro places and power grid, and its own layout. Its ports and their
behaviour are defined in the interface specification, and its floorplan and
budgets in the block specification. Figures below that are not measured yet
are targets.

Views
=====

The views of the base revision are built by ``make views`` from a clean
checkout and written to ``build/kbr_top/views/``, and those of the ECO
revision by ``make eco`` to ``build/kbr_top/eco_views/``, those of the
metal-only revision by ``make metal`` to ``build/kbr_top/metal_views/``,
and those of the 1,200 MHz grade by ``make fast-views`` to
``build/fast/kbr_top/views/``.
Each set holds a
``SHA256SUMS`` file with the checksums of its files. The files are listed
in the following table.

================  =================================  ==========================================
View              File                               Notes
================  =================================  ==========================================
GDS               ``kbr_top.gds``                    partitions merged in
LEF               ``kbr_top.lef``                    abstract with pins, blockages to M7
Liberty           ``kbr_top_ss.lib``,                SS 0.63 V 100 C, TT 0.70 V, FF 0.77 V
                  ``kbr_top_tt.lib``,
                  ``kbr_top_ff.lib``
Netlist           ``kbr_top.v``                      routed, with ``kbr_part`` as a cell
SPEF              ``kbr_top.spef``                   the kit has one set of RC rules
SDC               ``kbr_top.func.sdc``,              modes ``func`` and ``shift``, standalone
                  ``kbr_top.shift.sdc``
Partition         ``kbr_part.gds``,                  for flat timing of the whole block
                  ``kbr_part.lef``, ``kbr_part.v``,
                  ``kbr_part.spef``,
                  ``kbr_part_ss.lib``,
                  ``kbr_part_tt.lib``,
                  ``kbr_part_ff.lib``
================  =================================  ==========================================

The project's own constraints place the port budgets at the mean clock
arrival of the built tree through a helper of the sign-off command. The
SDC files of the views are written from them on the routed top by the
static timing analyser, with every reference pin and value stated, and read
without that helper. A timing session for the block reads the kit's SS
libraries, the two spine SRAMs' views, ``kbr_part_ss.lib``, ``kbr_top.v``,
``kbr_top.spef`` and then one of the SDC files.

The SRAMs inside the block have one timing model for all corners, with a
10% derate, so every timing figure of the block and its Liberty views that
rests on them is an estimate. The same holds for their power.

Clock and reset
===============

The clock ``clk`` enters at the south-west corner of the block, where the
GPU's clock spine ends. Its insertion delay to every register of the block is
at most 595 ps, and at most 714 ps to the registers of the divided control
clock, with at most 100 ps of skew across all of them (targets, at SS). The
other raster units are balanced to these figures. In the flat clock check of
the layout of commit 2955b18, at SS, the insertion delay is 485.3 ps at the
latest ``clk`` sink and 450.1 ps at the latest control clock sink, and the
skew over the 41,526 flip-flops of both levels is 51.3 ps. That leaves
109.7 ps of the 595 ps for the other raster units. The ECO revision and the
metal-only revision keep the clock tree as it is. The 1,200 MHz grade has
its own tree: 467.4 ps at the latest ``clk`` sink, 438.7 ps at the latest
control clock sink and 35.1 ps of skew over 43,510 flip-flops.

``clk_ctrl_phase`` is driven by the GPU's clock controller, high in every
core cycle that ends on a rising edge of the GPU's control clock. The same
signal goes to all four raster units, and the AXI4-Lite master must launch
and sample on that control clock. The block divides ``clk`` by two
internally to that phase, as the interface specification, section 8,
states.

Both resets are asynchronous and active low, and either can be asserted
alone. Their minimum lengths follow from the interface specification,
section 9, and are given in the following table.

===============  ====================  ==============  ==============  ==============
Reset            Minimum length        At 1,066 MHz    At 1,100 MHz    At 1,200 MHz
===============  ====================  ==============  ==============  ==============
``core_rst_n``   4 cycles of ``clk``   3.75 ns         3.64 ns         3.33 ns
``ctrl_rst_n``   4 control cycles      7.50 ns         7.27 ns         6.66 ns
===============  ====================  ==============  ==============  ==============

The reset ports are timed as asynchronous inputs, bounded to half a core
cycle for ``core_rst_n`` and half a control cycle for ``ctrl_rst_n`` from the
pin to their synchronizers.

Pins and outline
================

The pins lie on the edges given in the following table.

============================================================  ===============================
Ports                                                         Edge
============================================================  ===============================
``s_splat_*``, ``s_axil_*``, ``irq``                          north, centred on the spine
``m_pix_*``                                                   south, centred on the spine
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``         south, west of ``m_pix_*``
``clk``, ``clk_ctrl_phase``, ``core_rst_n``, ``ctrl_rst_n``   south-west corner, on M7
============================================================  ===============================

The outline is 328.43 by 330.48 um (108,538.9 um2), fixed at RTL freeze
from the floorplan of the layout at commit f51a7dc. Signals are routed on M1 to M7. M8
and M9 carry only power.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid ends in a mesh on M8 and M9 (M9 straps 2 um wide on a 6 um pitch per
rail), and the GPU's upper grid connects to the M9 straps at feed points no
denser than one per rail every 40 um in each direction. M6 and M7 over the
partitions also carry a power mesh, so the GPU must not route over the
block below M8. The block's static drop, counted from those feed points, is
specified at 3% per rail, of which 1% is inside the partitions and 2% at
the top (0.8% and 2.2% for the 1,200 MHz grade). The measured figures are given in the following table, from the
whole sign-off runs of the working build, the tops on the layouts of
commit 2955b18. Power and drop are
estimates, because the SRAMs have only a typical model and are counted at
the powers of the block specification.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Base            ECO             Metal-only      1,200 MHz
=====================================  ==============  ==============  ==============  ==============
Power of the block (workload run)      358.3 mW        362.3 mW        362.3 mW        409.4 mW
Power of one partition                 80.6 mW         81.5 mW         81.5 mW         92.3 mW
Static drop inside the partition       0.61%           0.63%           0.63%           0.64%
Static drop at the top, worst rail     1.71% (VDD)     1.72% (VDD)     1.72% (VDD)     1.95%
Sum of both levels, worst rail         2.32%           2.35%           2.35%           2.59%
=====================================  ==============  ==============  ==============  ==============

The top's drop is worst at the partitions' supply pins.

Port budgets
============

The block's timing assumes the external delays in the following table,
counted from the mean clock arrival at the block's port registers. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

==============================  ============  ==============  ==============  ==============
Ports                           Clock         At 1,066 MHz    At 1,100 MHz    At 1,200 MHz
==============================  ============  ==============  ==============  ==============
``s_splat_*``                   ``clk``       375.0 ps        363.4 ps        333.0 ps
``m_pix_*``                     ``clk``       470.0 ps        455.5 ps        417.4 ps
``s_axil_*``, ``irq``           ``clk_ctrl``  1,030.0 ps      998.3 ps        914.8 ps
``clk_ctrl_phase``              ``clk``       469.0 ps        454.5 ps        416.5 ps
==============================  ============  ==============  ==============  ==============

ECO revision
============

The ECO revision runs ``clk`` at 1,100 MHz and the control clock at
550 MHz. Its constraints use a period of 909.0 ps, a little under the exact
909.1 ps, and the port budgets in the table above follow from it. It
changes only cells inside the block, so the outline, pins, clock entry and
power connection stay as in the base revision, and its views replace the
base views one for one.

Metal-only revision
===================

The metal-only revision limits every pixel's alpha to 253 and reads ID
``0x4B425202``, so that software can tell it from the earlier revisions.
It runs at the ECO revision's clocks and constraints, and changes only
metal and vias, through spare cells placed in the base layout. Cells,
outline, pins, clock entry and power connection stay as in the ECO
revision, and its views replace the ECO views one for one.

1,200 MHz speed grade
=====================

The speed grade runs ``clk`` at 1,200 MHz and the control clock at
600 MHz, with the metal-only revision's function. Its constraints use a
period of 833.0 ps, a little under the exact 833.3 ps. It is laid out anew
from synthesis, so its cells, clock tree and wires differ from the other
revisions, but its outline, pins and their order, macro places, clock entry
and power connection with its feed points are the base's, and its views
replace the base views one for one.

Timing figures
==============

The worst slacks of the revisions are given in the following table, from
the whole sign-off runs of each level (every mode, SS and FF, extracted,
with 5% OCV) and from the project's flat timing of the whole block. Every
figure rests in part on the SRAMs' single typical model and is an estimate
where an SRAM path is the worst. The runs are listed in ``runs/runs.rst``.

===============================  ==============  ==============  ==============  ==============
Figure                           Base, 938 ps    ECO, 909 ps     Metal, 909 ps   Grade, 833 ps
===============================  ==============  ==============  ==============  ==============
Setup, partition                 +29.9 ps        +12.8 ps        +12.6 ps        +29.4 ps
Hold, partition (FF)             +13.6 ps        +13.6 ps        +13.6 ps        +15.6 ps
Setup, top                       +55.4 ps        +41.0 ps        +41.0 ps        +17.9 ps
Hold, top (FF)                   +12.7 ps        +12.7 ps        +12.7 ps        +10.6 ps
Setup, flat, mode ``func`` (SS)  +31.5 ps        +13.7 ps        +13.6 ps        +18.2 ps
Hold, flat, both modes (FF)      +13.1 ps        +13.1 ps        +13.1 ps        +11.8 ps
===============================  ==============  ==============  ==============  ==============
