==============================================================================
Runs of jalousie-kbr
==============================================================================

.. sectnum::

Table of runs
=============

Every run of the layout flow and of the sign-off command that moved a
figure is listed in the following table, in order. Slack and TNS are at SS
unless stated, in ps and ns. Area is the standard-cell area of the level
without macros, in um2. A dash stands for a figure the run does not give.
Runs that decided something have a record of their own, named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 8 8 10 10 8 10 16

   * - No.
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - kbr_part
     - detailed placement
     - -52.6
     - -2.13
     - --
     - --
     - --
     - 6,650.8
     - first-placement
   * - 2
     - kbr_top
     - detailed placement
     - -123
     - -6.96
     - --
     - --
     - --
     - --
     - first-placement
   * - 3
     - kbr_top
     - detailed placement, stacked flush SRAMs
     - -98
     - -5.30
     - --
     - 40 tracks, scratch route
     - --
     - 3,844.8
     - first-placement
   * - 4
     - kbr_top
     - sign-off bench
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-first
   * - 5
     - kbr_top
     - detailed placement, issue stage
     - -79
     - -1.01
     - --
     - --
     - --
     - --
     - retiming
   * - 6
     - kbr_top
     - detailed placement, round 2
     - -17.3
     - -0.12
     - --
     - --
     - --
     - --
     - retiming
   * - 7
     - kbr_part
     - detailed placement, colour products registered
     - -34
     - -0.51
     - --
     - --
     - --
     - --
     - retiming
   * - 8
     - kbr_part
     - detailed placement, 40 ps synthesis margin
     - -33
     - -0.32
     - --
     - --
     - --
     - 6,725.2
     - retiming
   * - 9
     - kbr_part
     - routed, GDS, views
     - +25.4
     - 0
     - +39.3 SS, +13.1 FF
     - 3 edges, free tracks
     - 0
     - --
     - partition-route
   * - 10
     - kbr_part
     - whole sign-off
     - +32.9
     - 0
     - +11.3
     - --
     - 0 judged
     - 7,203.4
     - partition-signoff
   * - 11
     - kbr_part
     - routed, M5 pitch 2.7 um
     - +26.9
     - 0
     - +37.0 SS, +11.1 FF
     - --
     - 0
     - --
     - partition-signoff
   * - 12
     - kbr_top
     - routed, GDS
     - -69.3
     - -1.32
     - +35.2 SS, +9.9 FF
     - 33 edges, free tracks
     - 0
     - --
     - top-route
   * - 13
     - kbr_top
     - routed, setup split, reset constraints
     - +13.0
     - 0
     - +28.2 SS, +16.4 FF
     - 8 edges, free tracks
     - 0
     - 4,274.9 placed
     - top-route
   * - 14
     - kbr_part
     - whole sign-off, PASS
     - +32.8
     - 0
     - +6.0
     - --
     - 0 judged
     - 7,218.8
     - top-signoff
   * - 15
     - kbr_top
     - whole sign-off, FAIL (drc)
     - +18.9
     - 0
     - +13.2
     - --
     - 410 in 4 rules
     - 4,829
     - top-signoff
   * - 16
     - kbr_top
     - routed, M8 straps 0.64 um, M7 offset 3.0 um
     - +14.8
     - 0
     - +28.9 SS, +11.5 FF
     - --
     - 1 in 1 rule
     - --
     - top-drc
   * - 17
     - kbr_top
     - whole sign-off, FAIL (levels)
     - +21.7
     - 0
     - +10.8
     - --
     - 1 in 1 rule, pending
     - 4,823.5
     - top-drc
   * - 18
     - kbr_part
     - whole sign-off on the frozen RTL, PASS
     - +32.8
     - 0
     - +6.0
     - --
     - 0 judged
     - 7,218.8
     - top-drc
   * - 19
     - kbr_part
     - routed, register files on a branch of their own
     - +27.7
     - 0
     - +38.6 SS, +6.5 FF
     - --
     - --
     - --
     - partition-clock
   * - 20
     - kbr_top
     - routed, matched bundles, detailed routing from M2
     - +11.9
     - 0
     - +40.2 SS, +14.0 FF
     - --
     - --
     - --
     - matched-bundles
   * - 21
     - kbr_part
     - whole sign-off, FAIL (drc)
     - +33.4
     - 0
     - +3.9
     - --
     - 1 in 1 rule
     - 7,205.5
     - signoff-round2
   * - 22
     - kbr_part
     - routed from M2
     - +28.8
     - 0
     - +9.7 FF
     - --
     - 0 (drc only, two draws)
     - --
     - signoff-round2
   * - 23
     - kbr_top
     - routed, finish-stage swaps to SLVT (17 cells)
     - +1.9
     - 0
     - +25.0 SS, +16.2 FF
     - --
     - --
     - --
     - signoff-round2
   * - 24
     - kbr_part
     - whole sign-off, PASS
     - +35.2
     - 0
     - +8.3
     - --
     - 0
     - 7,205.5
     - signoff-round2
   * - 25
     - kbr_top
     - whole sign-off, stopped after slack FAIL
     - -8.5
     - -0.01
     - --
     - --
     - --
     - --
     - signoff-round2
   * - 26
     - kbr_part
     - routed, scan-input hold budget 37 ps
     - +22.8
     - 0
     - +27.7 SS, +13.3 FF
     - --
     - --
     - --
     - signoff-round2
   * - 27
     - kbr_top
     - routed on the new partition views
     - +36.0
     - 0
     - +24.2 SS, +13.9 FF
     - --
     - --
     - --
     - signoff-round2
   * - 28
     - kbr_part
     - whole sign-off, PASS
     - +29.9
     - 0
     - +13.6
     - --
     - 0
     - 7,201.5
     - signoff-round2
   * - 29
     - kbr_top
     - whole sign-off, FAIL (stale pending row for drc), power and ir open
     - +43.7
     - 0
     - +14.0
     - --
     - 0 (row left over)
     - 4,850.4
     - signoff-round2
   * - 30
     - kbr_top
     - sign-off, drc only, with the pending list corrected
     - --
     - --
     - --
     - --
     - 0
     - --
     - signoff-round2
   * - 31
     - kbr_part
     - ECO round 1 at 909 ps, 119 cells swapped
     - +8.1
     - 0
     - +13.3 FF
     - --
     - --
     - --
     - eco-round1
   * - 32
     - kbr_top
     - ECO round 1 at 909 ps, 1 cell swapped
     - +12.1
     - 0
     - +13.9 FF
     - --
     - --
     - --
     - eco-round1
   * - 33
     - kbr_part
     - ECO revision, whole sign-off at 909 ps, PASS
     - +13.0
     - 0
     - +13.6
     - --
     - 0
     - 7,201.5
     - eco-round1
   * - 34
     - kbr_top
     - ECO revision, whole sign-off at 909 ps, OPEN (power and ir)
     - +15.5
     - 0
     - +14.0
     - --
     - 0
     - 4,850.4
     - eco-round1
   * - 35
     - kbr_top
     - whole sign-off, OPEN (power and ir)
     - +43.7
     - 0
     - +14.0
     - --
     - 0
     - 4,850.4
     - signoff-round2
   * - 36
     - both
     - make signoff from a clean clone of commit 5d60d68, both revisions: kbr_part PASS, kbr_top OPEN, kbr_part_eco PASS, kbr_top_eco OPEN (power and ir); record check passed on all four
     - +29.9 / +43.7
     - 0
     - +13.6 / +14.0
     - --
     - 0
     - --
     - signoff-round2
   * - 37
     - kbr_top
     - power and ir only, layout f25eaf2, corrected limits: 828.5 mW, drop 14.61% VDD, 14.45% VSS
     - --
     - --
     - --
     - --
     - --
     - --
     - top-drop
   * - 38
     - kbr_top
     - to GDS with M9 2.0/6 um, M8 0.64/4 um; power and ir only: 5.51% VDD, 5.11% VSS
     - +32.0
     - 0
     - +10.5 (FF)
     - --
     - 0
     - --
     - top-drop
   * - 39
     - kbr_top
     - to GDS with M9 2.0/6 um, M8 0.32/2.64 um; power and ir only: 5.82% VDD, 6.12% VSS
     - +51.9
     - 0
     - +10.8 (FF)
     - --
     - 0
     - --
     - top-drop
   * - 40
     - kbr_top
     - to GDS with M9 2.0/6 um, M8 0.64/3.28 um (kept, fcecd8b); power and ir only: 5.15% VDD, 5.27% VSS
     - +54.2
     - 0
     - +16.3 (FF)
     - --
     - 0
     - --
     - top-drop
   * - 41
     - kbr_top
     - whole sign-off at fcecd8b, FAIL: levels (the rebuilt partition GDS had a new time stamp, so no partition report matched and the drop analysis counted the partitions at 0 mW), record; drc, lvs, routing and grid pass on the new grid
     - +61.3
     - 0
     - +14.7
     - --
     - 0
     - 4,888.4
     - top-drop
   * - 42
     - kbr_part
     - whole sign-off after the GDS is written without time stamps, PASS (28 checks incl. goals on the outline), recorded
     - +29.9
     - 0
     - +13.6
     - --
     - 0
     - 7,201.5
     - release
   * - 43
     - kbr_top
     - whole sign-off at fcecd8b, OPEN (ir: 5.27% VSS, 5.15% VDD); drc, lvs, grid, levels and goals pass; 828.7 mW, recorded
     - +61.3
     - 0
     - +14.7
     - --
     - 0
     - 4,888.4
     - top-drop
   * - 44
     - kbr_part
     - ECO revision, whole sign-off at 909 ps, PASS (29 checks incl. goals on period and touched share, 0.31%), recorded
     - +13.0
     - 0
     - +13.6
     - --
     - 0
     - --
     - release
   * - 45
     - kbr_top
     - ECO revision, whole sign-off at 909 ps, FAIL: frozen and goals cannot run on a DEF equal to the base (round swapped no cell), ir open (5.39%), recorded
     - +32.3
     - 0
     - +14.7
     - --
     - 0
     - 4,888.4
     - release
   * - 46
     - both
     - make signoff from a clean clone of commit 5ae2519, both revisions, 4,069 s: kbr_part PASS, kbr_top OPEN (ir), kbr_part_eco PASS, kbr_top_eco OPEN (ir; frozen and goals under tool: rows); record check passed on all four
     - +29.9 / +61.3
     - 0
     - +13.6 / +14.7
     - --
     - 0
     - --
     - release
   * - 47
     - both
     - make release in the same clone, 3,127 s: kbr_part PASS, kbr_top FAIL (ir), kbr_part_eco PASS, kbr_top_eco FAIL (frozen, ir, goals)
     - +29.9 / +61.3
     - 0
     - +13.6 / +14.7
     - --
     - 0
     - --
     - release
   * - 48
     - kbr_part
     - power and ir checks with the SRAM views without internal power: 80.6 mW (was 195.3), drop 0.61%; 1,100 MHz revision 81.5 mW, 0.63%
     - --
     - --
     - --
     - --
     - --
     - --
     - drop-sram-power
   * - 49
     - kbr_part
     - whole sign-off with the SRAM copies, PASS 28, recorded (power 80.6 mW)
     - +29.9
     - 0
     - +13.6
     - --
     - 0
     - 7,201.5
     - drop-sram-power
   * - 50
     - kbr_top
     - power and ir checks on the layout at fcecd8b with the SRAM copies: 358.2 mW, drop 2.13% VDD, 2.18% VSS (top share 2%)
     - --
     - --
     - --
     - --
     - --
     - --
     - drop-sram-power
   * - 51
     - kbr_top
     - trial: M6/M7 mesh over the partitions, M7 offset 0.428 um, placed and routed again: 1.70% VDD, 1.58% VSS; VSS stacks of u_part1 and u_part3 lost (G-1); not kept
     - +51.7 (finish)
     - 0
     - --
     - 0
     - 0
     - --
     - drop-sram-power
   * - 52
     - kbr_top
     - trial: feed points in 7 rows through the partitions' middle lines, layout at fcecd8b: 2.00% VDD, 1.79% VSS; not kept
     - --
     - --
     - --
     - --
     - --
     - --
     - drop-sram-power
   * - 53
     - kbr_top
     - trial: M6/M7 mesh, M7 offset 0.756 um: 1.71% VDD, 1.52% VSS; grid, routing, lvs, slack and drc checks pass; ECO round 3 cells, 1.72% / 1.54%; kept
     - +32.8 (finish)
     - 0
     - --
     - 0
     - 0
     - --
     - drop-sram-power
   * - 54
     - kbr_part
     - 1,100 MHz revision, whole sign-off with the SRAM copies, PASS 29, recorded (power 81.5 mW)
     - +13.0
     - 0
     - +13.6
     - --
     - 0
     - --
     - drop-sram-power
   * - 55
     - both
     - mutant checks and proofs of the 12 survivors: kbr_part 28 of 30 and 15 of 20, kbr_top 29 of 30 and 16 of 20; 4 proved equal, 7 undecided, 1 without a proof
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants
   * - 56
     - kbr_top
     - mutant check with the bench monitor on the held pixel output: mutant 96 caught, control 17 of 20, all 29 of 30
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants
   * - 57
     - both
     - make signoff JOBS=12 -j3 from a clean clone of commit 18c455f, 4,278 s: kbr_part PASS 28, kbr_top PASS 29, kbr_part_eco PASS 29, kbr_top_eco PASS 30 (frozen: 3 resized; touched 0.013%); recorded
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,201.5 / 4,852.3
     - drop-sram-power
   * - 58
     - both
     - make release in the same clone brought to commit 08a1bce (bench monitor, mutant proofs, documents), 3,644 s: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31; mutants 28 of 30 and 15 of 20 (partition), 29 of 30 and 17 of 20 (top)
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - --
     - drop-sram-power
   * - 59
     - both
     - bench with a core reset inside a tile and slot reuse behind drains, 15 of 15; mutant checks unchanged, kbr_part 28 of 30 and 15 of 20, kbr_top 29 of 30 and 17 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - reset-slot-tests
   * - 60
     - both
     - make signoff JOBS=8 -j2 from a clean clone of commit bd4ab8a on a replaced machine, 8,491 s beside other runs: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31; record check passed, figures as in row 57
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,201.5 / 4,852.3
     - release
   * - 61
     - both
     - make release in the same clone brought to commit 13b979b (bench tests of a core reset inside a tile and of slot reuse), 8,380 s on shared cores: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31; mutants 28 of 30 and 15 of 20 (partition), 29 of 30 and 17 of 20 (top)
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - --
     - release
   * - 62
     - both
     - make mutant-proofs MUTANT_PROOF_JOBS=8 at commit 8b73f39, 947 s beside a sign-off run: MUTANT PROOFS PASS; partition mutants 6, 19, 90, 99, 101 and 109 and top mutants 8 and 108 proved, by difference tracking and, for mutant 8, a chain of cases through the spine; RTL and layout unchanged
     - --
     - --
     - --
     - --
     - --
     - --
     - mutant-proofs
   * - 63
     - both
     - make release JOBS=8 in the clean clone brought to commit 8b73f39, 8,651 s, beside the proof run for its first 20 minutes: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31; mutants 28 of 30 and 15 of 20 (partition), 29 of 30 and 17 of 20 (top); release 1.1
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - --
     - release-1-1
   * - 64
     - both
     - spare cells in the base (stage 9_spares after detailed routing; the top placed and routed against the partition's views from before the spares), then make signoff-part signoff-top with --record and make signoff-scripts: kbr_part PASS 28, kbr_top PASS 29; 943 and 621 spares, 0 design cells moved against release 1.1
     - +29.9 / +39.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,294 / 4,916
     - spare-cells
   * - 65
     - both
     - make eco on the new base (119 and 3 cells swapped to SLVT, as in release 1.1), make signoff-eco with --record and make eco-checks: kbr_part_eco PASS 29, kbr_top_eco PASS 30 (frozen and goals pass, 0.31% and 0.01% touched, none moved); flat +13.7 ps setup, +15.3 ps hold
     - +12.8 / +18.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,294 / 4,916
     - spare-cells
   * - 66
     - both
     - make metal (round 1 of the metal-only revision on the 1,100 MHz layout: 40 and 4 spares used, 46 and 5 nets rerouted), make signoff-metal with --record and make metal-checks: kbr_part_metal PASS 29 (frozen base layers, ports, pins, pin order, outline and clock tree; equivalence with the resynthesized patched RTL; 0 cells changed, 86 nets rerouted); kbr_top_metal PASS 30 (frozen, equivalence and goals pass, 9 nets rerouted); own checks pass; register-file offset 74.6 ps at SS in lane 0 (pending row)
     - +12.7 / +18.7
     - 0
     - +13.7 / +14.4
     - --
     - 0
     - 7,294 / 4,916
     - metal-round-1
   * - 67
     - both
     - round 2 of the metal-only revision in the working build: the routing session holds clock wires on M3 and above widened by their layer's spacing; make metal-route-kbr_part, make metal-checks, make metal-clock-check and, with CLOCK_CORNER=FF, clock-check, eco-clock-check and metal-clock-check: 86 and 9 nets, 0 router and antenna violations, clock nets within 0.4 fF of the 1,100 MHz revision, register-file offset 77.9 to 89.1 ps at SS (round 1: 74.6 ps), 43.2 ps least at FF in all three revisions (pending row); flat +13.6 ps setup, +15.3 ps hold; least alpha_4 slack +40.4 ps (flow)
     - +8.1 / +13.1 (flow)
     - 0
     - +13.3 / +14.5 (flow)
     - --
     - 0
     - 7,294 / 4,916
     - metal-round-2
   * - 68
     - both
     - make signoff JOBS=12 -j3 from a clean clone of commit 95ce6ef with an empty build folder (kbr_part PASS 29, kbr_part_eco PASS 30, then stopped), then make signoff JOBS=14 -j3 SIGNOFF_FLAGS=--release in the same build, no stage redone: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31, kbr_part_metal PASS 30, kbr_top_metal SIGNOFF PASS, 31 passed, each with the release bars and the record check; own checks pass; final DEFs byte-equal to the working build's; release 1.2
     - +29.9 / +39.7 (base), +12.8 / +18.7 (1,100 MHz), +12.6 / +18.7 ps (metal-only)
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,294 / 4,916
     - release-1-2
   * - 69
     - both
     - make signoff-part-metal and signoff-top-metal with --record on the working build of release 1.2's layouts: kbr_part_metal PASS 29, kbr_top_metal PASS 30; runs/signoff.csv now holds round 2's figures
     - +12.6 / +18.7
     - 0
     - +13.6 / +14.4
     - --
     - 0
     - 7,294 / 4,916
     - --
   * - 70
     - partition
     - 1,200 MHz grade, loop trial: the partition placed at 833 ps (make fast-paths-kbr_part) with the unchanged metal-only RTL and 15 patches; chosen patch r13: insertion +0.2 to +22.1 ps, transmittance -25.8 to +6.7 ps, colour +39.2 to +30.7 ps, every other class within 42 ps
     - -40.7 / -37.5 (placed)
     - --
     - --
     - --
     - --
     - --
     - speed-grade-loop-trial
   * - 71
     - both
     - 1,200 MHz grade, first build of the unchanged RTL (make fast): kbr_part_fast FAIL on its record check alone (no row yet), setup +23.8 ps, hold +15.1 ps, 90.83 mW, drop 0.66%; own checks' faults in the utilization window, feed-point comparison and offset window found and mended; two whole runs stopped by the kernel for memory
     - +23.8 / +38.3 (flow)
     - 0
     - +15.1 / +11.5 (flow)
     - --
     - 0
     - 7,463 / --
     - speed-grade-closure
   * - 72
     - both
     - 1,200 MHz grade with the loop patch (make fast, signoff-part-fast and signoff-top-fast with --record, fast-checks): kbr_part_fast PASS 29, kbr_top_fast PASS 30; power 92.26 and 409.56 mW, drop 0.64% and 1.95%; flat +31.3 ps setup, +13.1 ps hold; offset 82.9 to 105.1 ps at SS, 47.8 to 74.6 ps at FF
     - +29.4 / +34.3
     - 0
     - +15.6 / +13.8
     - --
     - 0
     - 7,849 / 4,951
     - speed-grade-closure
   * - 73
     - both
     - release 1.3 in a clean clone of commit 5e00567 pulled to 8af88a8, empty build folder, every whole run with the release bars, as separate make calls after a first make -k -j3 ran out of memory (48.3 GB) and lost the base top's run: kbr_part PASS 29, kbr_top PASS 30, kbr_part_eco PASS 30, kbr_top_eco PASS 31, kbr_part_metal PASS 30, kbr_top_metal PASS 31, kbr_part_fast PASS 30, kbr_top_fast PASS 31; own checks and hand-off views of all four revisions pass; all eight final DEFs byte-equal to the working build's; largest process of a whole run 6.9 to 9.2 GB, machine peak 41.1 GB after the stop
     - +29.9 / +39.7 (base), +12.8 / +18.7 (1,100 MHz), +12.6 / +18.7 (metal-only), +29.4 / +34.3 ps (grade)
     - 0
     - +13.6 / +14.4, grade +15.6 / +13.8
     - --
     - 0
     - 7,849 / 4,951 (grade)
     - release-1-3
   * - 74
     - top
     - repaired control registers (commit 28d2429): the bench's control runs fail on the RTL before the repair (IRQ_STATUS 0 after a last beat or an orphan at a control edge just before a core reset), 15 of 15 items pass with it; every top laid out again from synthesis (make finish-kbr_top eco metal fast), partitions unchanged; 1,100 MHz round at the top swaps no cell; metal-only round 4 spares, 9 changed nets; flat clock skew 92.8 ps (control flip-flops 521.3 ps), grade 53.0 ps
     - +38.5 / +14.9 (flow, base / grade)
     - 0
     - +10.2 / +17.3 (flow)
     - --
     - 0
     - 4,890
     - interrupt-core-reset
   * - 75
     - both
     - whole runs in the working build: kbr_part PASS 29, kbr_part_eco PASS 30, kbr_part_metal PASS 30, kbr_part_fast PASS 30; with --record kbr_top PASS 29, kbr_top_metal PASS 30, kbr_top_fast PASS 30, kbr_top_eco FAIL (frozen stops on a final DEF equal to its start, touched-share goal without figure)
     - +45.1 (base), +16.1 (1,100 MHz and metal-only), +23.1 ps (grade), top
     - 0
     - +10.8, +10.8, +4.9, +14.6 (top, FF)
     - --
     - 0
     - 4,890 (base top)
     - interrupt-core-reset
   * - 76
     - top
     - kbr_top_eco again with the frozen check and the touched-share goal in 'tool:' rows of signoff/pending: SIGNOFF OPEN, 29 passed, frozen and goals open on those rows alone, record check passed against the rows of run 75
     - +16.1
     - 0
     - +10.8
     - --
     - 0
     - 4,890
     - interrupt-core-reset
   * - 77
     - top
     - clock tree stage mended (commit 2955b18): divider sized up and tapped from the trunk's first buffer, no delay stage, control flip-flops -37.7 ps against the partitions' latest in the stage; every top laid out again (make finish-kbr_top eco-kbr_top metal-kbr_top fast-kbr_top), partitions byte-equal; flat clock check with the spine's 30 ps target (commit cd3167c): 62.4 ps on the layout of commit 57a133a fails, 21.9 ps passes, skew 51.3 ps, grade 8.2 ps; 1,100 MHz round swaps no top cell; metal-only round 4 spares, 9 changed nets
     - +54.4 / +10.3 (flow, base / grade)
     - 0
     - +14.8 / +11.1 (flow, FF)
     - --
     - 0
     - 4,918.6
     - control-clock-tap
   * - 78
     - top
     - whole runs in the working build with --record: kbr_top PASS 29, kbr_top_metal PASS 30, kbr_top_fast PASS 30, kbr_top_eco OPEN 28 passed (frozen and touched-share goal on their 'tool:' rows)
     - +55.4 (base), +41.0 (1,100 MHz and metal-only), +17.9 ps (grade), top
     - 0
     - +12.7, +12.7, +12.7, +10.6 (top, FF)
     - --
     - 0
     - 4,918.6 (base top)
     - control-clock-tap
   * - 79
     - top
     - kbr_top_eco again without --record, its 'tool:' rows' text brought to the layout of commit 2955b18: SIGNOFF OPEN, 29 passed, frozen and touched-share goal open on those rows alone, record check passed against the rows of run 78
     - +41.0
     - 0
     - +12.7
     - --
     - 0
     - 4,918.6
     - control-clock-tap
