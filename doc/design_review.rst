==============================================================================
jalousie-kbr design review
==============================================================================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding was shown
with a failing case, and the plan was corrected. A second reading of the
corrected plan found R2-1 to R2-6. L-1 and L-2 were found by the first
placement and the first bench run, and changed the floorplan and the
interface specification. L-3 was found by the top's sign-off and changed
the partition's port budgets. L-4 and L-5 were found by the runs of the
top's drop analysis and of the flat clock check, and changed the top's grid
and the clock budget split. L-6 was found by reading the drop analysis's
power by part, and changed the SRAM views that sign-off reads. The L
findings have had no independent review. The second grid of the top (an
M6 and M7 mesh over the partitions, section "Power grid and IR drop" of
the specification) was reviewed by a reviewer who had no part in it, with
the requirements, the plan and a routed trial, and G-1 to G-4 are its
findings.

The following table gives each finding with its failing case, its severity,
the fix, the test or run that covers it, and its state after the whole
runs of the layout at commit 18c455f.
Testbench runs are named by their plusarg. A finding is closed when its
covering test or run passes in the release runs of the four sign-off
configurations and the project's own checks, and open when it still fails
there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A tile that reuses a slot, or the first tile after reset, drains
       groups it never touched and sends out the old tile's pixels or
       unknown values. A header with ``s_splat_tlast`` issues no drain, and
       four such tiles stop the block.
     - serious
     - Drains carry the first-touch bit and an untouched group drains as
       transparent black. A slot's bits clear when a header takes it, a
       first-touch update writes all five words in all lanes, and an empty
       tile issues 16 drains.
     - ``+test=fresh``, ``+test=hazard``, ``+test=reset_core``
     - closed
   * - DR-2
     - A one-cycle core event ends before the next control edge, so the
       interrupt never rises and counters read short. A control strobe held
       for a control cycle acts at two core edges.
     - serious
     - Core events are held or counted until the next control edge, and a
       command acts in exactly one core cycle.
     - ``+test=control``, ``+test=random``
     - closed
   * - DR-3
     - A registered ``scan_en`` at the partition edge is itself a scan
       flip-flop. It loads chain data on the first shift edge and a 0 closes
       the partition's clock gates.
     - serious
     - ``scan_en`` crosses the partition edge unregistered, as a buffered
       net.
     - scan shift simulation
     - closed
   * - DR-4
     - The divider sits on an early clock tap about 135 ps ahead of the core
       flip-flops and is also the first register after ``clk_ctrl_phase``,
       where port registers must lie within 30 to 47 ps of the mean arrival.
       Its input has about 280 ps for a 390 um route.
     - serious
     - A port register at the corner captures the phase, a retiming register
       beside the divider keeps the parity, and only the divider is on the
       early tap.
     - sign-off clocks check, ``+test=control``
     - closed
   * - DR-5
     - ``core_rst_n`` falls just before an edge at which the registered
       ``s_splat_tready`` is still high, and a record is accepted and lost.
       A control reset alone lets AWREADY and WREADY take a write whose
       response never comes.
     - serious
     - The ready and valid outputs of each domain are gated by its reset.
       R2-1 replaced the asynchronous gating with the synchronized reset.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``
     - closed
   * - DR-6
     - Each register file is 8.36 by 28 um with all pins on one 28 um side.
       The edges of a 117 um partition hold 7 of the 20 with pins facing
       inward, and the rest face other files' backs.
     - serious
     - The files stand in interior columns of back-to-back mirrored pairs
       beside their lane's logic, and the outline is derived from that
       geometry.
     - partition floorplan script, floorplan check
     - closed
   * - DR-7
     - The two flush SRAMs side by side (66.5 um) do not fit a 60 um spine.
       The die with channels is about 318 by 246 um, and with the channels
       counted as top area the top's utilization is near 32%.
     - serious
     - The outline is derived from geometry and the channels are the
       partitions' halos, outside the top's utilization. The flush SRAMs
       stand one above the other in a spine of uniform width (row L-1).
     - top floorplan script, utilization script
     - closed
   * - DR-8
     - Small splats evict on one group every cycle, and the next blend needs
       the new T. With the transmittance multiply pipelined, it blends with
       a stale T.
     - serious
     - The transmittance loop completes in one cycle, the colour term moves
       to the next stage, and a logarithmic T is the fallback.
     - ``+test=hazard``, sign-off slack of the loop at SS
     - closed
   * - DR-9
     - The register files' 50 ps hold needs their clocks about 45 ps early
       at FF and 75 ps at SS. Counted as sinks, they leave about 25 ps of the
       100 ps skew limit for every flip-flop.
     - serious
     - Skew is measured over flip-flops, and the files' offset has a budget
       of its own, with hold checked at FF and insertion under 595 ps.
     - skew and insertion script with the files' offsets per lane, the
       partition's clock tree report, sign-off slack (hold at FF)
     - closed
   * - DR-10
     - Drains write both flush SRAMs in the same cycles, so tiles of one
       splat leave at 48 cycles a tile against the output's 32.
     - minor
     - One beat per cycle is written into the SRAM that the output is not
       reading.
     - ``+test=sparse``
     - closed
   * - DR-11
     - 375 ps over 938.09 ps is 39.975%, and 39.97% is slightly easier than
       the requirement.
     - minor
     - The fractions are rounded up to 39.98%, 50.11% and 54.90%.
     - sign-off sdc check
     - closed
   * - DR-12
     - Two beats per drain work only if a beat holds two rows of one group,
       because the flush SRAMs cannot write half a beat. The plan only
       implies that layout.
     - minor
     - The group-order beat layout is given in the interface specification,
       section 5.
     - output checker of every run, ``+test=random``
     - closed
   * - R2-1
     - A reset asserted at the port enters synchronous logic and running
       neighbours unsynchronized. A reset term changes inside the setup
       window of registers that the other domain reads, and
       ``s_splat_tready`` drops in mid-cycle.
     - serious
     - Both resets are synchronized on assertion and release, and the
       registered reset gates ready and valid (interface specification,
       section 9).
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``
     - closed
   * - R2-2
     - The drain bus has no backpressure. A drain whose beat must go to the
       SRAM the output is reading finds no room and its pixels are lost.
     - serious
     - Beats are banked by entry parity, drains come at most once in two
       cycles, drains in flight count as occupied, and writes have priority
       over output reads.
     - ``+test=backpressure``
     - closed
   * - R2-3
     - The plan gave no timing margin for the 1,100 MHz ECO. The base
       revision could close with a loop that only the RTL can fix, or with
       more endpoints in the last 29 ps than 3% of the instances can repair.
     - serious
     - Both one-cycle loops must meet 909 ps before RTL freeze, and the
       base sign-off counts endpoints under 29 ps of slack.
     - margin report of the partition's finish stage: in the routed
       partition the insertion, transmittance and colour loops have
       +98.9, +29.6 and +41.2 ps at 938 ps, and 3 endpoints lie under
       29 ps
     - closed
   * - R2-4
     - The plan did not say at which core edge ``clk_ctrl`` rises against
       ``clk_ctrl_phase``, so the block's control clock could run one core
       cycle off the AXI4-Lite master's.
     - serious
     - ``clk_ctrl`` rises at the core edges at which ``clk_ctrl_phase`` is
       sampled high, and two retiming registers keep the parity.
     - ``+test=control``
     - closed
   * - R2-5
     - A command written to ``CMD`` while only the core is in reset is
       accepted and lost.
     - serious
     - Commands stay pending in the control domain until the core has
       carried them out.
     - ``+test=control``
     - closed
   * - R2-6
     - In capture the control domain runs on ``clk`` through the test
       multiplexer, and neither mode times that path. Mode ``func`` holds
       ``scan_mode`` low and mode ``shift`` held ``scan_en`` high.
     - serious
     - ``scan_mode`` stays high through capture, and the constraints of mode
       ``shift`` fix only ``scan_mode``, so ``scan_en`` is free and shift and
       capture paths are both timed.
     - sign-off slack in mode ``shift``, capture-mode section of
       ``+test=control``
     - closed
   * - L-1
     - The first placement of the top read 42.5% utilization at floorplan
       against 52%. With 160 um tall partitions and the flush SRAMs side by
       side, the spine's south end is 77.3 um wide, and the 12 um channel
       limit then fixes a spine core of 21,558 um2 for about 9,200 um2 of
       cells and macros.
     - serious
     - The flush SRAMs stand one above the other, and the spine's uniform
       width is derived from the 52% target. The top starts at 52.0%.
     - top floorplan script, floorplan check of the top
     - closed
   * - L-2
     - The first bench run found handshakes at the second edge after a
       reset falls, because a two-register synchronizer asserts the
       internal reset only after that edge, and more than four tiles held
       with the output stopped.
     - minor
     - The interface specification states the reset window edge by edge
       and lets later tiles wait in the staging FIFO. No logic changed.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=backpressure``
     - closed
   * - L-3
     - The scan inputs reach the partitions unregistered from the top's
       ports, through 62 to 149 ps of the top's buffers and wires at SS.
       The partition's budget let them change at the clock edge, so its
       flow put about 130 ps of hold buffers behind each chain's input,
       and the top missed setup by 8.5 ps from ``scan_in[15]`` to
       ``u_part3`` in mode ``func``.
     - minor
     - The partition's scan-input hold budget starts at 37 ps, under the
       top's shortest scan path of 37.6 ps at FF, in both modes.
     - sign-off slack of both levels in modes ``func`` and ``shift``
     - closed
   * - L-4
     - The top's first drop analysis read 14.6% on VDD against its 2%
       share. The analysis draws each partition's power at the ends and
       the middle of its 0.12 um M5 pins, 6 um from the nearest M8 stack,
       and 1.6 um M9 straps carry 10 mA over 5 ohm next to each feed point.
     - serious
     - M9 at 2 um on a 6 um pitch and M8 at 0.64 um on a 3.28 um pitch, as
       wide and dense as the deck allows. The drop falls to 5.27%. Meeting
       2% would need stacks within a fraction of a micron of every point of
       the partitions' pins, or wider pins in the partition.
     - sign-off ir check of ``kbr_top`` and ``kbr_top_eco``
     - closed by L-6 and the mesh of G-1, 1.71%
   * - L-5
     - The plan's split of the 595 ps insertion gave about 330 ps to the
       partition pins and 220 ps inside the partition. The trunk needs
       only 188.5 to 191.4 ps, but the partition needs 268.5 ps to its
       latest flip-flop, because its flip-flops sit behind 26 clock gates
       with trees of their own and the register files' branch must lead
       them by at least 75 ps.
     - minor
     - The split is derived again from the trunk measured to ``u_part3``:
       195 ps to the pins, 280 ps inside, 30 ps for the spine, and 90 ps of
       margin for the other raster units, against 45 ps before.
     - flat clock check (partition share, insertion, skew)
     - closed
   * - L-6
     - The partition's power of 195.3 mW held 167.6 mW of register files,
       8.4 mW each where the plan gives 2.5 mW. The kit's SRAM views carry
       1.345 pJ on every edge of both clocks, and the analysis adds the
       stated power to the view's own.
     - serious
     - Sign-off reads copies of the three SRAM views without their internal
       power groups (``make macro-libs``). The partition draws 80.6 mW and
       the top 358.3 mW.
     - sign-off power check of all four configurations
     - closed
   * - G-1
     - The grid places macro-grid straps from each copy's lower left corner
       and does not mirror them. With the M7 offset of the plan (0.428 um)
       the mirrored copies ``u_part1`` and ``u_part3`` lost all 2,208 and
       2,254 of their VSS stacks, because an M7 strap stood 8 nm from the
       landing of a VSS pin and a VDD strap lay over another VSS pin.
     - serious
     - M7 offset of 0.756 um, 0.63 um from the pin pairs' gap centre in both
       orientations and 0.29 um clear of the landings. Every copy keeps
       2,208 or 2,254 stacks a rail.
     - stack count of each copy in the routed DEF, sign-off grid, lvs and
       ir checks of ``kbr_top``
     - closed
   * - G-2
     - The plan's table of drop pieces split the measured 15.3 mV into
       three equal parts and halved two of them. Recomputed as current times
       resistance along the worst pin's path, the feed points' spread is
       10.6 mV of 14.9 mV and falls to 8.3 mV with the mesh, while the pin
       piece only falls from 2.2 to 2.0 mV.
     - minor
     - The specification gives the computed pieces.
     - sign-off ir check of ``kbr_top``
     - closed
   * - G-3
     - The plan's figures were wrong: a middle point takes 1.1 mA, not
       1.4 mA, the M6 straps of a net stand 0.87 and 2.41 um from its
       stacks, not halfway, and the M6 clearance is 0.25 um, not 0.2 um.
     - minor
     - The specification gives the measured figures.
     - review of the trial's DEF
     - closed
   * - G-4
     - M6 and M7 carry the right-way-on-grid property, and the 3.28 um M6
       pitch is off the 0.064 um track grid. End-of-line and corner rules
       of the new shapes were not checked by the review.
     - minor
     - None. The deck of the sign-off drc check does not require the tracks,
       as the existing M7 straps were already off grid.
     - sign-off drc check of ``kbr_top`` and ``kbr_top_eco``
     - closed

Spare cells and the metal-only revision
=======================================

The plan's section on spare cells and the metal-only revision was reviewed
by a reviewer who had no part in it, with the requirements and the whole
plan, and SR-1 to SR-5 are its findings. The specification's sections
"Spare cells" and "Metal-only revision" were then reviewed by another
reviewer who had no part in them, before the round was built. That reviewer
ran the round's scripts as they stood on the new base, and S2-1 to S2-3
are its findings. The following table gives each finding with the state
after the runs named in the run records "Spare cells" and "Metal-only
revision, round 1".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SR-1
     - Spares put in after global placement move the cells around each
       group and rebuild the clock tree, so the 1,100 MHz revision breaks
       its own frozen rules against release 1.1's base and its swaps must
       be found again.
     - serious
     - Spares go into free sites after detailed routing, and the stage
       stops if a design cell moves. The top is placed and routed against
       the partition's views from before its spares. The 1,100 MHz
       revision is judged against the new base.
     - moved design cells against release 1.1 (``scripts/eco_check.py``),
       whole runs of both revisions on the new base
     - closed
   * - SR-2
     - A dont_touch spare flop with a tied clock stops the tree builder,
       and a used one adds a clock sink outside every scan chain.
     - serious
     - Groups hold combinational cells only.
     - the base's clock tree stage and ``make scan-sim``
     - closed
   * - SR-3
     - Rerouting the clamp's nets rips up neighbouring nets and lane clock
       wires, and the register-file clock offset has about 3 ps left. An
       antenna miss would get a diode, which the base layers forbid.
     - serious
     - The changed nets are routed in a session of their own with every
       other net held as special wiring, and spliced into the DEF. Antennas
       are repaired by raising a net's lowest layer. From round 2 the held
       clock wires on M3 and above are widened by their layer's spacing,
       so that no changed net runs beside them.
     - ``make metal-check`` (nets rerouted), ``make metal-clock-check``,
       ``make metal-flat-timing``, the revision's frozen check
     - closed: round 1 rerouted no net outside the list and moved no clock wire, but its wires beside the files' clock branch made that clock 3.3 ps later (offset 74.6 ps at SS); round 2 leaves every clock net's extracted capacitance within 0.4 fF, lower, and the offset at SS reads 77.9 to 89.1 ps, as the base (run record "Metal-only revision, round 2")
   * - SR-4
     - A splat at a = 255 in slot 1 behind a nearer splat drains unclamped
       through the pair unit if the clamp sits at a blend input.
     - serious
     - The clamp stays ahead of ``alpha_4``.
     - the revision's case ``alpha_limit`` (a limited splat drained from
       each of slots 0 to 3) in ``+test=hazard``
     - closed
   * - SR-5
     - The clamp takes 9 to 11 two-input cells a lane, not 6, and a patch
       written as ``&a[7:2]`` passes tests at 254 and 255 only.
     - minor
     - Groups are sized from the mapping, and the case covers a = 252 to
       255. The revision's bench fails on the ``&a[7:2]`` form.
     - the revision's bench and its timing at 909 ps
     - closed
   * - S2-1
     - Through grid groups alone, a clamp mapped for area passes the late
       bit a[1] through four RVT cells over 10 um to 25 um of wire, and
       lane 0 misses 909 ps at SS by 42 ps once routed.
     - serious
     - The round keeps a mapping in which a changed bit's old value passes
       at most two cells, and each changed ``alpha_4`` register has an
       anchored LVT group beside it for those stages.
     - routed setup of the revision at every lane's ``alpha_4``
       (``make metal-flat-timing``, sign-off of ``kbr_part_metal``)
     - closed: ``kbr_part_metal`` passes its slack check, least ``alpha_4`` slack +37.1 ps in round 1 and +40.4 ps in round 2 in the flow's timing
   * - S2-2
     - A net that only gains a load is rerouted whole, so its other loads
       can get slower (lane 0's ``alpha_4[7:2]`` lost 16 ps to 67 ps in
       the trial) and the count of rerouted nets grows.
     - serious
     - None in round 1: such nets are rerouted whole, and the anchored
       groups sit beside the registers that the nets already reach. Routing
       only the new branch is open.
     - the revision's flat timing and sign-off slack, ``make metal-check``
     - open
   * - S2-3
     - The base's spares stage changes the wires of design nets near the
       new cells, a clock leaf among them, while it checks only cells.
     - minor
     - The stage lists those nets (26 in the partition, 10 at the top, one
       of them the spine's clock leaf ``clknet_leaf_31_clknet_spine``), and
       the base is signed off whole on them.
     - ``spares_rerouted.rpt``, the base's sign-off and ``make clock-check``
     - closed

1,200 MHz speed grade
=====================

The plan's section on the 1,200 MHz speed grade has the findings SG-1 to
SG-4. The following table gives each with its state after the runs named
in the run records "Speed grade, loop trial" and "Speed grade closure".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SG-1
     - The routed base gives the insertion, transmittance and colour loops
       +98.9, +29.6 and +41.2 ps at 938 ps, so at 833 ps they fall about
       6, 75 and 64 ps short, and Vt alone gives little on paths that are
       already SLVT. A logarithm form of the transmittance changes the
       outputs.
     - serious
     - All three loops restructured in an RTL patch of the grade, bit for
       bit equal, each loop still one cycle, judged by placed timing of the
       partition at 833 ps before the first routing; no logarithm form.
     - the grade's placed timing of each loop at SS
       (``make fast-paths-kbr_part``), the metal-only testbench with
       unchanged expected outputs on the patched RTL
     - closed: placed at 833 ps the loops have +22.1, +6.7 and +30.7 ps and every other class is within 42 ps (run record "Speed grade, loop trial"); the testbench passes on the patched RTL with unchanged expected outputs; ``kbr_part_fast`` passes its whole run, +29.4 ps setup
   * - SG-2
     - The top's drop scales from 1.71% to about 1.96% against its 2%
       share, and the top's M9 straps cannot widen.
     - serious
     - The grade's limits split the 3% per rail as 0.8% in the partition
       and 2.2% at the top.
     - sign-off ir check of ``kbr_part_fast`` and ``kbr_top_fast``
     - closed: drop 0.64% in ``kbr_part_fast`` and 1.95% in ``kbr_top_fast``, each inside its share
   * - SG-3
     - Deriving the offset's lower bound again from measurement would close
       the released revisions' pending row by changing its bar.
     - serious
     - The measured window holds for the grade alone; the released
       revisions keep their 45 ps bound and their pending row.
     - ``make fast-clock-check`` at SS and FF against the grade's window,
       ``signoff/pending`` unchanged for the released revisions
     - closed: the grade's window of 35 to 300 ps, derived by lane from its routed layout, holds its offsets of 82.9 to 105.1 ps at SS and 47.8 to 74.6 ps at FF; the released revisions' 45 ps bound and pending row are unchanged
   * - SG-4
     - The partition's scan inputs start their hold budget at 37.0 ps, 4.1%
       of 938 ps, which is 4.4% of 833 ps, so the sign-off sdc check fails
       if the budget is carried over, and editing the base's constraints
       would rebuild the released base.
     - serious
     - The grade has its own partition constraints and configuration, with
       the hold start measured on the grade's routed top at FF and written
       as a share of 833 ps.
     - sign-off sdc check of ``kbr_part_fast``, ``make fast-scan-route``,
       the grade's flat timing of the scan inputs at FF
     - closed: the hold start is 5.0% of the period (41.7 ps) against a least route of 54.2 ps (6.50%) on the grade's routed top of commit 2955b18 at FF; ``kbr_part_fast`` passes its sdc check; flat hold +12.1 ps (func) and +11.8 ps (shift) at FF
