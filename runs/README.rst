Runs
====

Each row is one run of the flow on the commit named. Slack is at the SS corner
with 5% OCV and the specification's uncertainty, in mode func. Hold is the
worst hold slack over the corners run. Area is standard-cell area after
synthesis. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - b035268
     - global placement
     - -410
     - -310.8
     - met
     - 
     - 
     - 14,590
     - r01_first_placement.rst
   * - r02
     - 1592928
     - global placement
     - -147
     - 
     - 
     - 
     - 
     - 14,015
     - r02_wide_adds.rst
   * - r03
     - 1f5eeb4
     - global placement
     - +11.9
     - 0
     - 
     - 
     - 
     - 14,826
     - r03_placement_closed.rst
   * - r04
     - a8de11e
     - detailed routing, stopped
     - -222.7 (SI steps behind lockup latches); core paths -31.3
     - -6.1
     - -44.8
     - 0
     - 39,937 after the first pass
     - 14,971
     - r04_first_full_pass.rst
   * - r05
     - 8398b90
     - detailed routing, stopped; routed as r06
     - -0.84 after repair, -81.4 after global routing
     - -0.0012 after repair
     - +10.0 after repair, -16.0 after global routing
     - 0
     - 
     - 14,906
     - r05_trees_and_scan_enable.rst
   * - r06
     - bfc1c45
     - GDS and whole sign-off run (r05 global route)
     - -69.1 routed, extracted
     - -2.55
     - -15.9 at FF
     - 0
     - 0
     - 14,906
     - r06_first_routed_block.rst
   * - r07
     - ca398df
     - global routing
     - +0.53 after repair, -97.4 after global routing
     - -2.83 after global routing
     - +9.6 after global routing
     - 0
     - 
     - 14,906
     - r07_two_part_trees.rst
   * - r08
     - 082dd86
     - GDS, whole sign-off run and own checks, from an empty build folder
     - -11.5 routed, extracted (one clock-gate enable)
     - -0.011
     - +0.34
     - 0
     - 0
     - 14,906
     - r08_gated_scan_ports_split_groups.rst
   * - r09
     - e732882
     - GDS, whole sign-off run and own checks on the detailed route; ECO repairs run, ECO route not run
     - +11.6 routed, extracted
     - 0
     - -1.41 at FF (2 endpoints)
     - 0
     - 0
     - 14,906
     - r09_closure_classes.rst, r09_scan_order.rst (scan re-order on the r09 tree, not routed)
   * - r10
     - b1c33cf, 17a32fa
     - global route trials on the databases of the r10 trial (margins by place)
     - -1.65, then +7.71 after global routing
     - 0
     - +10.78 after global routing (ports 6 ps tighter)
     - 0
     - 
     - 14,906
     - r11_closing.rst
   * - r11
     - 17a32fa, a2e60b7
     - from an empty build folder to GDS with the ECO, whole sign-off run (SIGNOFF PASS) and own checks (clock check fails on scan_clk insertion)
     - +16.1 routed, extracted
     - 0
     - +6.3
     - 0
     - 0
     - 14,906
     - r11_closing.rst
   * - A, B
     - 220eaf6
     - release 1.0 rebuilt up to the global route at two paths and core counts (A also routed): same content at every stage
     - +7.89 after global routing
     - 0
     - +10.48 after global routing
     - 0
     - 0
     - 14,906
     - r12_rebuild_and_trees.rst
   * - r12
     - 78eebbc, b22cbe6, 4e70d33
     - leaf-buffer trees on A's placement, through the detailed route; own clock check and power on the routed block before the ECO
     - +18.87 routed, extracted
     - 0
     - +5.09
     - 0
     - 0
     - 14,906
     - r12_rebuild_and_trees.rst
   * - r13
     - 9fd9495
     - from an empty build folder to GDS, whole sign-off run (SIGNOFF FAIL: routing, drc, lvs, rebuilt, record) and own checks (all pass); the ECO route passed the repair sessions' database through, which had lost the router's patches
     - 
     - 
     - 
     - 0
     - thousands of corner-spacing markers
     - 14,906
     - r14_closing.rst
   * - r14a
     - bf7bbfb, 158f1de
     - r13's flow rebuilt from an empty build folder; sign-off's routing check on each stage's database; with the ECO route mended, GDS, whole sign-off run (SIGNOFF FAIL: drc, one V1.S.2 marker) and own checks (all pass)
     - +2.62 routed, extracted
     - 0
     - +0.19 at FF
     - 0
     - 1 (V1.S.2)
     - 14,906
     - r14_closing.rst
   * - r14
     - 158f1de, aacccb5
     - from an empty build folder to GDS, one detailed route and no ECO route, whole sign-off run with --record (SIGNOFF PASS) and own checks
     - +2.6 routed, extracted
     - 0
     - +0.14 at FF
     - 0
     - 0
     - 14,906
     - r14_closing.rst
   * - r15
     - 5d02ece
     - second clean build: fresh clone at another path, on another machine, empty build folder and HOME, one make signoff (SIGNOFF PASS, rebuilt passing, every r14 figure repeated) and own checks (all pass); then signoff run --release (SIGNOFF PASS, 30 passed)
     - +2.6 routed, extracted
     - 0
     - +0.14 at FF
     - 0
     - 0
     - 14,906
     - r15_release.rst
   * - r16t
     - 13ae85a (ECO only)
     - trial: the new ECO (hold to 10 ps inside, 22 ps at port registers) on r15's routed block, outside make; 52 hold buffers, second route 37 min; own timing only
     - +5.2 routed, extracted
     - 0
     - +6.87 at FF
     - 0
     - not run
     - 14,906
     - r16_hold_margin.rst
   * - r16
     - 13ae85a
     - from an empty build folder to GDS; sign-off stopped after its slack check (FAIL: drc, one V1.S.2 marker from the ECO route; slack, setup broken by a shift-session hold buffer)
     - -42.2 routed, extracted
     - 0.46
     - +9.17 at FF
     - 0
     - 1 (V1.S.2)
     - 14,906
     - r16_hold_margin.rst
   * - r17
     - 13ae85a to the detailed route, 54eafa8 from the ECO on
     - r16's build continued from its detailed route: ECO with the shift repair on scan paths only and the ECO route with the V1 keep-out, GDS, whole sign-off run with --record (SIGNOFF PASS, 29 passed) and own checks (all pass but the view check, e_stat_data[50] 3.13 ps at FF)
     - +18.8 routed, extracted
     - 0
     - +9.34 at FF
     - 0
     - 0
     - 14,906
     - r16_hold_margin.rst
   * - r18a
     - ebd2393
     - from an empty build folder on the repaired RTL, stopped in the repair before global route: the tree stage's log showed the rx tree's latest register 9.3 ps after core_clk's
     - 
     - 
     - 
     - 
     - 
     - 14,950
     - r18_credits_fifo_skew.rst
   * - r18
     - dbd4fa6
     - from an empty build folder to GDS on the repaired RTL; whole sign-off run with --record (SIGNOFF PASS, 29 passed); own checks stopped after sign-off, and our clock check on the detailed route read 81.0 ps over every sink of core_clk at SS (u_bank0's SRAM clock)
     - +24.7 routed, extracted
     - 0
     - +7.47 at FF
     - 0
     - 0
     - 14,950
     - r18_credits_fifo_skew.rst
   * - r19
     - dbd4fa6 to the detailed route, 20168e2 from the ECO on
     - r18's build continued from its detailed route: ECO with the SRAM clock pad (u_bank0), GDS, views, whole sign-off run with --record (SIGNOFF PASS, 29 passed); own checks in a second invocation on the same build (see the record)
     - +24.3 routed, extracted
     - 0
     - +7.92 at FF
     - 0
     - 0
     - 14,950
     - r18_credits_fifo_skew.rst
   * - r20
     - c7f6280 to the views, 002a1d8 (same flow) for sign-off and checks
     - from an empty build folder to GDS with every pin at release 1.0's position; whole sign-off run (SIGNOFF FAIL: slack, three FFT lane endpoints); own checks all pass but the clock check (clock-gate enable pair 87.9 ps at SS); footprint passes
     - -16.4 routed, extracted
     - 0.04
     - +8.13 at FF
     - 0
     - 0
     - 14,950
     - r20_pins_gate_pairs.rst
   * - r21
     - 6dd8fd2
     - r20's build continued from its global route with the second setup repair; stopped in the global route's first hold repair, since its clock trees were r20's
     - 
     - 
     - 
     - 
     - 
     - 14,950
     - r20_pins_gate_pairs.rst
   * - r22
     - c7f6280 to detailed placement (r20's stages), 44038a2 from the tree stage on
     - r20's build continued from the tree stage with one ctl root pad off for the clock-gate enables and the second setup repair at global route; GDS, views, whole sign-off run with --record (SIGNOFF PASS, 29 passed) and own checks, all pass (footprint included)
     - +21.2 routed, extracted
     - 0
     - +7.32 at FF
     - 0
     - 0
     - 14,950
     - r20_pins_gate_pairs.rst
   * - r23
     - ad4b44a
     - from an empty build folder to GDS in one make signoff with --record; final database and views equal to r22's byte for byte; SIGNOFF PASS, 29 passed; own checks all pass
     - +21.2 routed, extracted
     - 0
     - +7.32 at FF
     - 0
     - 0
     - 14,950
     - r20_pins_gate_pairs.rst
   * - r24
     - 373a488
     - tree stage of a run from an empty build folder; stopped, since the tree stage took no ctl root pad off with the clock-gate enable pairs at 70.6 ps in its estimate
     - 
     - 
     - 
     - 
     - 
     - 15,190
     - r24_first_beat_queue.rst
   * - r25
     - 373a488 to detailed placement (r24's stages), 2437427 from the tree stage on
     - r24's build continued from the tree stage, two ctl root pads off; GDS and views; sign-off failed on hold into u_bank3's macro after the ECO's three SRAM clock pads (36 of 42 slack items), stopped there
     - +24.0 (report stage)
     - 0
     - -61.0 at FF
     - 0
     - 0
     - 15,190
     - r24_first_beat_queue.rst
   * - r26
     - 2437427
     - from an empty build folder to GDS in one make signoff; final database equal to r25's byte for byte; stopped in its sign-off
     - 
     - 
     - 
     - 0
     - 0
     - 15,190
     - r24_first_beat_queue.rst
   * - r27
     - as r25 up to the detailed route, 7279494 from the ECO on
     - r25's build continued from the ECO with one SRAM clock pad ahead of the buffer that drives u_bank3's long clock wire; GDS, views, whole sign-off run with --record (SIGNOFF PASS, 29 passed) and own checks, all pass but the floorplan check (7 macro port registers further than 10 um)
     - +27.9 routed, extracted
     - 0
     - +10.01 at FF
     - 0
     - 0
     - 15,190
     - r24_first_beat_queue.rst
   * - r28
     - e098d01; its sign-off and own checks at c367655, with the same RTL and flow
     - from an empty build folder in one make signoff, with the macro port registers packed beside their pins, to GDS with no routing violation; stopped as its sign-off began; a second make signoff on the same build ran the whole sign-off with --record (SIGNOFF PASS, 29 passed) and the own checks, all pass (floorplan check on the routed block, clock check 65.6 ps, footprint included)
     - +18.98 routed, extracted
     - 0
     - +6.08 at FF (shift)
     - 0
     - 0
     - 15,190
     - r24_first_beat_queue.rst
