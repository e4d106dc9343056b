Runs
====

Each row is one build of a level. Slack is the flow's own figure at the slow corner for setup and at
the fast corner for hold, at the last stage reached, unless the note names sign-off. Overflow is the
number of tracks over capacity after the last global route. Cells and area leave out fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC count
     - cells
     - area um2
     - note
   * - first-placement
     - 2026-12-20
     - top
     - placement
     - -4.8
     - -4.8
     - not timed
     - not run
     - not run
     - 30,588
     - 4,354
     - views from the placed partition
   * - first-placement
     - 2026-12-20
     - partition
     - placement
     - +3.1
     - 0
     - not timed
     - not run
     - not run
     - 16,570
     - 2,703
     -
   * - partition-clock-tree
     - 2026-12-20
     - partition
     - GDS
     - -4.5
     - -21.3
     - +13.7
     - 4
     - 0
     - not recorded
     - 2,908
     - first tree and route; rx_clk at 358 to 365 ps on the next netlist
   * - partition-route
     - 2026-12-20
     - partition
     - GDS
     - -4.2
     - -19.9
     - +10.6
     - 4
     - 0
     - not recorded
     - 2,908
     - sign-off slack, electrical and clocks: port buffers and shift hold fail
   * - partition-route
     - 2026-12-20
     - partition
     - GDS
     - +4.0
     - 0
     - +15.0
     - 3
     - 0
     - 18,336
     - 2,894
     - port buffers, shift hold repair, 120 ps pointer bound; hold buffers 886 at the tree, 63 for shift, 273 at global route; sign-off slack, electrical and clocks pass (setup +9.5, hold +8.8)
   * - top-clock-tree
     - 2026-12-20
     - top
     - global route
     - -106.5
     - -1,831.1
     - +5.5
     - 0
     - not run
     - 39,413 at the tree
     - not recorded
     - SRAM clocks on leaf nets; stopped at the setup limit
   * - top-clock-tree
     - 2026-12-20
     - top
     - global route
     - -82.0
     - -1,504.3
     - +6.8
     - 0
     - not run
     - 39,422 at the tree
     - not recorded
     - SRAM buffer beside the branch; stopped at the setup limit
   * - top-clock-tree
     - 2026-12-20
     - top
     - global route
     - -77.2
     - -1,133.2
     - +12.9
     - 0
     - not run
     - 38,500 at the tree
     - not recorded
     - strong SRAM buffer, second pass; stopped at the setup limit
   * - top-clock-tree
     - 2026-12-20
     - top
     - GDS
     - -68.3
     - -572.7
     - +9.5
     - 0
     - 0
     - 44,701
     - 5,422
     - the same run routed past the stop for its router figures and picture; hold buffers 6,407 at the tree, 781 for shift, 3,704 at global route; timing open
   * - top-clock-tree
     - 2026-12-20
     - top
     - global route
     - -106.3
     - -2,348.5
     - +15.1
     - 0
     - not run
     - 37,747 at the tree
     - not recorded
     - partition views with delay cells in its global-route repair; top registers at 644 to 663 ps, over the limit
   * - top-clock-tree
     - 2026-12-20
     - top
     - GDS
     - -105.6
     - -1,691.9
     - +24.8
     - 0
     - 0
     - 45,476
     - 5,440
     - views with scan_clk kept; registers at 611 to 644 ps; hold buffers 6,314 at the tree, 6,773 for shift, 1,947 at global route; routed past the stop; timing open
   * - top-clock-tree
     - 2026-12-20
     - top
     - GDS
     - -97.0
     - -1,364.2
     - not recorded
     - 0
     - 0
     - 46,837
     - 5,546
     - BUFx16f at the bare input ports for scan_clk; 6,621 shift hold buffers against 6,773, so the change was dropped
   * - top-clock-roots
     - 2026-12-20
     - top
     - global route
     - -56.8
     - -553.6
     - +23.0
     - 0
     - not run
     - not recorded
     - not recorded
     - flow as it was, RTL with the egress fix in progress; 3,608 shift hold buffers; core_clk 527 to 582 ps over both levels
   * - top-clock-roots
     - 2026-12-20
     - partition
     - GDS
     - +13.7
     - 0
     - +11.1
     - 1
     - 0
     - 17,753
     - 2,812
     - final flow; 16 shift hold buffers, 4 of them delay cells at chain inputs
   * - top-clock-roots
     - 2026-12-20
     - top
     - global route
     - -41.2
     - -214.8
     - +18.5
     - 0
     - not run
     - 40,572 at the tree
     - not recorded
     - final flow on the committed RTL; root gates at the core_clk pin, partitions on their own branch; core_clk 521 to 562 ps over both levels; 7 shift hold buffers; stopped at the setup limit
   * - top-clock-roots
     - 2026-12-20
     - top
     - GDS
     - -21.5
     - -78.0
     - +4.2
     - 0
     - 0
     - 40,197
     - 5,042
     - the same run routed past the stop; 4,402 functional hold buffers at the tree; sign-off slack fails (setup -22.5 ps SS on eb_rd_addr, shift hold -137.8 ps on the 576 PHY inputs), clocks pass
   * - partition-signoff
     - 2026-12-20
     - partition
     - GDS, whole sign-off
     - +14.3
     - 0
     - +10.4
     - 1
     - 0
     - 17,753
     - 2,812
     - sign-off figures; SIGNOFF PASS
   * - top-signoff
     - 2026-12-20
     - top
     - GDS, whole sign-off
     - -22.5
     - -72.2
     - +9.3 func, -81.5 shift
     - 0
     - 0
     - 40,197
     - 5,042
     - sign-off figures; SIGNOFF FAIL on slack, ir, gatesim, crossings and record; gatesim and crossings fixed and passed alone
   * - top-closure
     - 2026-12-20
     - top
     - GDS, whole sign-off
     - -1.7
     - -2.4
     - +16.7
     - 2
     - 69 (M7.W.2)
     - 40,136
     - 5,037
     - layouts of 4e9a067: LVT path-start registers, PHY inputs cut in shift, M6 and M7 straps twice as wide; SIGNOFF FAIL on slack, ir (pending rows to remove) and drc
   * - top-closure
     - 2026-12-20
     - top
     - GDS, sign-off slack, ir, drc
     - +0.9
     - 0
     - +19.8
     - 1
     - 0
     - not recorded
     - not recorded
     - layouts of eaa91a4: M7 straps 0.544 um, 5.4 um apart; static drop 1.28% on both rails
   * - top-closure
     - 2026-12-20
     - top
     - global route
     - -62.0
     - -707.5
     - +21.6
     - 0
     - not run
     - not recorded
     - not recorded
     - the partitions' pins at the aim without an offset; stopped at the setup limit, the same on 4 and 8 threads
   * - final-signoff
     - 2026-12-21
     - partition
     - GDS, whole sign-off
     - +13.4
     - 0
     - +11.3
     - 6
     - 0
     - 17,971
     - 2,830
     - layouts of f800968, unchanged since 4e9a067; SIGNOFF PASS, recorded
   * - final-signoff
     - 2026-12-21
     - top
     - GDS, whole sign-off
     - +5.9
     - 0
     - +9.1
     - 1
     - 0
     - 41,323
     - 5,101
     - layouts of f800968; SIGNOFF PASS, recorded; flat shift hold -21.2 ps on the top's outputs (pending)
   * - clean-signoff
     - 2026-12-21
     - both
     - make signoff from a clean checkout
     - +13.4 partition, +5.9 top
     - 0
     - +11.3 partition, +9.1 top
     - 1
     - 0
     - 113,207
     - 16,421
     - clean clone of ec8e809, 52 minutes on 8 threads; same DEF files as the recorded layouts; SIGNOFF PASS at both levels with the record check; every measurement passes except flat timing (pending)
   * - clock-closure gds2
     - 2026-12-21
     - top
     - GDS, sign-off slack
     - +18.1
     - 0
     - +12.3
     - 1
     - not run
     - not recorded
     - not recorded
     - early read-decision registers, SRAM lead; read decision +31.5 ps; latest core_clk 604.9 ps (miss)
   * - clock-closure gds4
     - 2026-12-21
     - top
     - GDS, sign-off slack
     - -2.1
     - not recorded
     - -0.8 (shift)
     - 0
     - not run
     - not recorded
     - not recorded
     - partition branches left 20 ps early; ring_in shift hold
   * - clock-closure gds7
     - 2026-12-21
     - top
     - GDS, sign-off slack
     - +23.0
     - 0
     - +12.9
     - 0
     - not run
     - not recorded
     - not recorded
     - read decision +31.9 ps; top skew 90.9 ps and latest core_clk 603.5 ps (misses)
   * - clock-closure gds10
     - 2026-12-21
     - top
     - GDS, sign-off slack
     - +21.8
     - 0
     - +13.7
     - 1
     - not run
     - not recorded
     - not recorded
     - every clock limit met; flat shift hold -0.5 ps at FF (miss)
   * - eco-trial
     - 2026-12-21
     - top
     - ECO on the layouts of f800968
     - +9.2
     - 0
     - +19.1
     - none
     - 0
     - 41,323
     - not recorded
     - setup margin 20 ps: two flops resized, ten nets rerouted
   * - record-signoff
     - 2026-12-21
     - partition
     - GDS, whole sign-off
     - +7.9
     - 0
     - +9.1
     - none
     - 0
     - 18,070
     - 2,844
     - layouts of gds12; SIGNOFF PASS, recorded; ECO found nothing below its margins
   * - record-signoff
     - 2026-12-21
     - top
     - GDS, whole sign-off
     - +26.4
     - 0
     - +14.5
     - 0
     - 0
     - 38,203
     - 4,787
     - layouts of gds12; SIGNOFF PASS, recorded; read decision +28.3 ps; every measurement passes but the hold-cell report, which followed the clock trees' delay cells and passed on the same layouts after 6680ed4
   * - release-1.0
     - 2026-12-21
     - both
     - make signoff and make handoff from a clean clone
     - +7.9 partition, +26.4 top
     - 0
     - +9.1 partition, +14.5 top
     - 0
     - 0
     - 110,483
     - 16,162
     - clean clone of 8f49928, 63 minutes on 8 threads; same DEF files as record-signoff; SIGNOFF PASS at both levels with the record check; every project check passes; make handoff misses 3 of 12 read-backs (pending)
   * - release-1.0.1
     - 2026-12-21
     - both
     - make signoff from a fresh checkout, then make handoff
     - +7.9 partition, +26.4 top
     - 0
     - +9.1 partition, +14.5 top
     - 0
     - 0
     - 110,483
     - 16,162
     - make signoff at 149bffb, 60 minutes on 8 threads; same layouts and runs/signoff.csv as release-1.0; SIGNOFF PASS at both levels; every project check passes; make handoff at 143f4f7 on that build passes all 12 read-backs and writes the manifest
   * - hold-1
     - 2026-12-21
     - top
     - GDS and ECO
     - -2.3 (ECO)
     - -4.2
     - +10.6 (ECO)
     - 0
     - 0
     - about 38,800
     - -
     - chains in tree order and hold margins 9/8 ps (partition) and 10/10 ps (top): partition 110 tree and 188 global-route hold cells (1,198 before); at the top the global-route repair inserted 3,160 buffers for 6 endpoints under its margin, 1,524 of them on the partitions' PHY inputs and spare
   * - hold-2
     - 2026-12-21
     - top
     - GDS and ECO
     - +15.3 (ECO)
     - 0
     - +21.9 (ECO)
     - 0
     - 0
     - about 42,900
     - -
     - no hold repair at global route, ECO repairs both modes with the router's repair: it inserted 2,470 and 4,099 cells for 2 and 1 endpoints under its margin (10,428 hold cells); replaced by one delay cell at each endpoint
   * - hold-3
     - 2026-12-21
     - both
     - GDS, ECO, sign-off slack
     - +9.3 partition, +8.9 top
     - 0
     - +9.9 partition, +4.1 top
     - 0
     - 0
     - -
     - -
     - per-endpoint ECO hold repair: 158 and 2,762 hold cells; top setup lost 18 ps to the early branch, whose delay cell came out 18 ps later than estimated, and hold +4.1 ps at an SRAM input
   * - hold-6
     - 2026-12-21
     - top
     - ECO, sign-off slack
     - +16.4
     - 0
     - +11.9
     - 0
     - 0
     - -
     - -
     - ECO trims the early branch on the extracted wires: read decision +16.4 ps; the top's tree sat 10 ps late against the partitions (root delay cells)
   * - hold-8
     - 2026-12-21
     - both
     - GDS, ECO, flat timing
     - +23.3 top, +25.1 flat
     - 0
     - -0.4 flat shift
     - 0
     - 0
     - -
     - -
     - ECO aligns the root against the partitions by pin arrival plus published insertion: 19 ps too early against release 1.0, partition-to-top paths +23.3 ps, flat shift hold -0.4 ps; the offset was then measured on the release 1.0 layouts (267 ps)
   * - hold-10
     - 2026-12-21
     - both
     - GDS, ECO, sign-off slack, checks
     - +26.4 top, +24.2 flat
     - 0
     - +9.4 top, +6.0 flat
     - 0
     - 0
     - -
     - -
     - aligned root and early trim: setup met, idle 18.8%, but 4,017 top hold cells, 774 of them from the router's repair in the shift session for one endpoint 0.9 ps short
   * - hold-11
     - 2026-12-21
     - both
     - GDS, ECO, sign-off slack, checks
     - +25.9 top, +20.8 flat
     - 0
     - +6.9 top, +2.6 flat shift
     - 0
     - 0
     - -
     - -
     - per-endpoint repair in the shift session too: 2,764 top hold cells; flat shift hold +2.6 ps, the shift mode aligned at SS sat 7 ps early at FF; next builds align the shift mode at FF (195 ps) with a 12 ps shift-mode margin
   * - release-1.1
     - 2026-12-21
     - both
     - make signoff from a clean clone, then make handoff
     - +9.6 partition, +25.9 top, +20.9 flat
     - 0
     - +11.8 partition, +6.9 top, +6.0 flat
     - 0
     - 0
     - 101,117
     - 15,513
     - clean clone of 08a93c9 beside the lock; SIGNOFF PASS at both levels with the lock check; every project check passes; 2,919 top and 157 partition hold cells; make handoff passes all 12 read-backs
   * - spare-cells-first
     - 2026-12-21
     - both
     - make gds, sign-off slack and measurements
     - +0.6 partition, +28.7 top, -34.2 flat
     - 0
     - +11.8 partition, +10.2 top, +6.3 flat
     - 0
     - 0
     - not recorded
     - not recorded
     - first spare islands, 17.5 um grid over the partition's whole core; partition core_clk tree two levels deeper; record "Spare cells in both levels"
   * - release-1.2-candidate
     - 2026-12-21
     - both
     - make gds and metal, sign-off of both released levels
     - +12.4 partition, +24.7 top, +26.2 flat
     - 0
     - +7.8 partition, -2.4 top, +4.0 flat
     - 0
     - 0
     - not recorded
     - not recorded
     - north band free of islands, partition setup margin 6 ps; top hold missed at egress_data[410] and frozen start refused; records "Spare cells in both levels" and "Metal-only ECO of the partition"
   * - release-1.2
     - 2026-12-21
     - both
     - make signoff from a clean clone, metal ECO, then make handoff
     - +12.3 partition, +23.4 top, +24.7 flat
     - 0
     - +7.7 partition, +11.5 top, +9.8 flat
     - 0
     - 0
     - 103,512
     - 15,769
     - clean clone of a9f60be beside the lock; SIGNOFF PASS at both levels on the released block with frozen; idle share 20.02% over 20%; record "Release 1.2"
   * - release-1.3-candidate
     - 2026-12-21
     - both
     - make signoff from a clean clone, both metal ECOs, then make handoff
     - +12.3 partition, +23.4 top, +12.1 flat
     - 0
     - +7.7 partition, +11.5 top, +9.8 flat
     - 0
     - 0
     - 103,512
     - 15,769
     - clean clone of 0f39cd5; SIGNOFF PASS at both levels, idle share 19.6%; the capture hold's patch loaded the receive-configuration synchronizer's output, and flat setup fell to +12.1 ps; record "Release 1.3"
   * - release-1.3
     - 2026-12-21
     - both
     - make signoff from a clean clone, both metal ECOs, then make handoff
     - +12.3 partition, +23.4 top, +24.7 flat
     - 0
     - +7.6 partition, +11.5 top, +8.5 flat
     - 0
     - 0
     - 103,512
     - 15,769
     - clean clone of a7a6ad5 beside the lock; SIGNOFF PASS at both levels with frozen; idle share 19.57%; 25 spares used; record "Release 1.3"
   * - metal-trial
     - 2026-12-21
     - partition
     - sign-off after the trial metal ECO on the first release 2.0 base
     - +9.3
     - 0
     - +9.8
     - 2 (the base's)
     - 0
     - 17,067
     - 2,770
     - one-gate trial change on one spare NOR2, 1 pin moved, 5 nets rerouted; SIGNOFF PASS with frozen; not released; record "Metal ECO trial on the release 2.0 base"
   * - release-2.0-build-1
     - 2026-12-21
     - both
     - make gds of the new base with the tree plan, sign-off slack at both levels, flat timing and clock report
     - +12.7 partition, +11.3 top, +6.1 flat
     - 0
     - +12.5 partition, -1.5 flat shift
     - 2 partition, 0 top
     - 0
     - not counted
     - not counted
     - rx_clk 305.8 ps, core_clk 72.0 ps across the levels; flat shift hold missed at the top's outputs; the top's enable path from egress_valid stretched by the tree builder's move of its clock gate; record "Release 2.0"
   * - release-2.0-build-2
     - 2026-12-21
     - both
     - make gds with the review's fixes, twice, with and without a higher area price at the top's late stages
     - +12.8 top (the ECO's timer)
     - 0
     - +2.6 top (the ECO's timer)
     - 2 partition, 1 top
     - 0
     - not counted
     - not counted
     - both builds alike to the last digit, so the area price changed nothing; two partition pins without their delay buffer, 26 ps apart; record "Release 2.0"
   * - release-2.0-build-3
     - 2026-12-21
     - both
     - make gds with the top's clock gates held at their registers, then sign-off slack, flat timing and every measurement
     - +12.7 partition, +27.7 top, +23.4 flat
     - 0
     - +12.5 partition, +14.0 top, +8.7 flat
     - 2 partition, 1 top
     - 0
     - 101,999
     - not counted
     - every clock aim met and every measurement passed; the release run's layout came out the same; record "Release 2.0"
   * - release-2.0
     - 2026-12-22
     - both
     - make signoff from a clean clone of the new base, then make handoff, the clock-cell table, the capture proof, the mutant tests and the tree stops
     - +12.7 partition, +27.7 top, +23.4 flat
     - 0
     - +12.5 partition, +14.0 top, +8.7 flat
     - 2 partition, 1 top
     - 0
     - 101,999
     - 15,590
     - clean clone of 4c43e87 beside the lock; SIGNOFF PASS at both levels with no frozen; rx_clk 305.8 ps, core_clk 68.2 ps across the levels; idle share 19.92%; no metal ECO; record "Release 2.0"
   * - fresh-echo-layout-1
     - 2026-12-22
     - both
     - partition routed with its timing ECO and views; top stopped at the clock tree stage
     - +16.4 top at placement, +0.5 top after the tree
     - 0.0 top at placement
     - +16.6 top after the tree
     - not run
     - not run
     - 28,163 top at placement
     - 3,989.3 top at placement
     - RTL with the fresh echo and the SRAM's check derate (228bfab); the tree stage stopped on a core_clk register at 600.5 ps against 600 ps, skew 65.2 ps across the levels; 2,897 hold buffers after the tree; record "Layout of the fresh echo"
   * - fresh-echo-layout-2
     - 2026-12-22
     - both
     - GDS of both levels with the timing ECO; make signoff on that build
     - +12.7 partition, +7.7 top, +16.1 flat
     - 0
     - +12.5 partition, +7.7 top, +11.0 flat
     - 2 partition, 1 top
     - 0
     - 102,572
     - 15,671
     - the tree stage's insertion stop on registers alone (d2322bf); the top's registers 592.6 ps by the stage's estimate, SRAM clock pins left out; SIGNOFF PASS at both levels, lock not compared from that checkout; record "Layout of the fresh echo"
   * - release-2.1
     - 2026-12-22
     - both
     - make signoff from a clean clone, then make handoff, the capture proof, the mutant tests and the tree stops
     - +12.7 partition, +7.7 top, +16.1 flat
     - 0
     - +12.5 partition, +7.7 top, +11.0 flat
     - 2 partition, 1 top
     - 0
     - 102,572
     - 15,671
     - clean clone of cd48c09 beside the lock; SIGNOFF PASS at both levels with no frozen; core_clk 513.6 to 576.2 ps, 62.6 ps across the levels; 3,149 hold cells at the top; idle share 19.73%; no metal ECO; record "Release 2.1"
   * - fresh-echo-sram-gates
     - 2026-12-22
     - top
     - clock tree stage on release 2.1's placement
     - +0.5 after the tree
     - 0
     - +16.6 after the tree
     - not run
     - not run
     - 37,136 after the tree
     - not recorded
     - the root gates' own nets offered to the SRAMs as well; every SRAM hung on the same net as before, 2,897 hold buffers again; not kept; record "Layout of the fresh echo"
