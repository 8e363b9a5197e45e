Runs
====

One row for each run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, the 5% derates (10% on the macros)
and the specification's uncertainty in. Before the clock tree, clocks are ideal
and hold is not repaired, so hold figures of placed runs are shown only for
reference. Figures that rest on the macros' typical-only views are estimates.

Besides the records named in the table, this folder holds:

- ``history.rst``, the project's status run by run up to runs T13 and T14, with
  the earlier figures of each target,
- ``signoff.csv``, the figures that signoff's ``record`` wrote for each level,
- the layout pictures (``*.png``), each named in its run's record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - L1
     - 8f624ce
     - ssb_lane
     - global placement, detailed placement
     - +84.1
     - 0
     - -8.2 (not repaired)
     - not routed
     - not routed
     - 3,050 (55.0% utilization)
     - ``lane_trial_placement.rst``
   * - L2
     - working tree after ab6c307
     - ssb_lane
     - clock tree, global route; detailed route not finished
     - +8.9 (global route)
     - 0
     - +9.4 (global route)
     - 0
     - 8,534, 1,381 and 889 after the first three detailed-route passes, not finished
     - 3,558 (61.0% utilization)
     - ``lane_first_full_pass.rst``
   * - T1
     - 7152694
     - yeadon_ssb (stand-in lane abstract)
     - detailed placement
     - -165.9
     - -72,856
     - -6.0 (not repaired)
     - not routed
     - not routed
     - 6,867 of cells, 88,246 of macros
     - ``top_trial_placement.rst``
   * - T2
     - pipelined RTL, final form in 370f073
     - yeadon_ssb (stand-in lane abstract)
     - detailed placement
     - -33.2
     - -150
     - -7.4 (not repaired)
     - not routed
     - not routed
     - 6,969 of cells, 88,246 of macros
     - ``top_trial_placement.rst``
   * - T3
     - RTL of 0ecb117
     - yeadon_ssb (lane abstract after the lane's clock tree)
     - clock tree, global routing
     - -314.0 (no repair after placement)
     - -98,670
     - -393.8 (not repaired)
     - 0 (after nine rip-up passes)
     - not routed
     - 6,711 of cells, 90,870 of macros
     - ``top_first_full_pass.rst``
   * - L3
     - c71ea5d, tree without NDR in the working tree of 06fc9e2
     - ssb_lane
     - GDS (global route without repair, GRT-0229; detailed route started past the judge)
     - -41.0 (final, flow report)
     - -2,720
     - -115.4 (final, flow report, not repaired)
     - 0
     - 1 short on M4 after 64 passes
     - 3,318 (56.9% utilization)
     - ``lane_leaf_scan.rst``
   * - T3b
     - T3 placement, hooks of 06fc9e2
     - yeadon_ssb (lane abstract after the lane's clock tree)
     - clock tree hook only, no repair
     - -296.4
     - not recorded
     - -194.6 SS, -133.1 FF (not repaired, one corner a session)
     - not routed
     - not routed
     - as T3
     - ``top_clock_tree.rst``
   * - T4p
     - de9869a
     - yeadon_ssb (lane abstract after the lane's clock tree)
     - detailed placement
     - -11.9
     - -73
     - +8.5 SS, -21.6 FF (not repaired)
     - not routed
     - not routed
     - 6,376 of cells, 90,870 of macros
     - ``top_rtl_placement.rst``
   * - T4
     - 0607f6d
     - yeadon_ssb (L3 lane views after the lane's tree)
     - GDS and signoff (SIGNOFF FAIL, 22 passed; detailed route clean after 2 h 24 min; runs/top_routed_T4.rst)
     - -252.8 (global route, two-corner session); -54.3 after the tree (SS alone)
     - -38,345
     - -95.5 (global route, two-corner session); met after the tree at SS and FF alone
     - 0
     - not routed
     - about 10,000 hold buffers added after the tree
     - ``top_frozen_rtl.rst``
   * - L4
     - da8267a (release run, clean checkout)
     - ssb_lane (frozen outline)
     - GDS and signoff (SIGNOFF FAIL, 19 passed)
     - -35.7 at registers (signoff); -328.3 on the scan_en to scan_out gate path
     - -1,207 (SS session at the start of the ECO)
     - -113.4 (signoff, not repaired)
     - 0
     - 0
     - 3,277 (54.1% utilization)
     - ``release_run_da8267a.rst``
   * - L5
     - L4's routed lane, ECO stage of 14cc568
     - ssb_lane (frozen outline)
     - ECO, re-route, GDS and a development signoff run
     - setup met (signoff)
     - 0
     - -11.2 at FF (signoff, 41 endpoints)
     - 0
     - 0
     - 54.5% utilization
     - ``lane_eco_L5.rst``
   * - T5
     - 14cc568 flow, RTL of de9869a
     - yeadon_ssb (frozen outline, L4 lane views)
     - clock tree with per-corner repair, global route
     - -153.1 after the repair (SS alone); -236.0 at global route (two-corner session)
     - -64,766 (global route)
     - -157.8 (global route, two-corner session)
     - 0
     - not routed
     - 4,792 and 4,436 hold buffers after the tree
     - ``top_frozen_outline_T5.rst``
   * - L7
     - 850e8fc
     - ssb_lane (frozen outline, SLVT trees, M5 at 2.7 um over the queue macros)
     - GDS through the ECO, and a development signoff run
     - +26.1 at SS before the ECO's repair; +164.4 at FF after its re-route
     - 0
     - -5.6 at FF (own flat timing, 5 endpoints)
     - 0
     - 0 in the first route, 1 short after the ECO's re-route
     - 54.0% utilization
     - ``lane_slvt_L7.rst``
   * - T6
     - 3983128 (tree step of the working tree)
     - yeadon_ssb (frozen outline, L5 lane views)
     - clock tree with per-corner repair, global route (stopped by the judge)
     - -623.7 at global route (scan_en into the pclk and clk_ckpt flops)
     - -1,319,670
     - -69.3 (global route)
     - 0
     - not routed
     - scan_en buffer tree of 299 nets at placement
     - ``top_clock_T7.rst``
   * - T7
     - 015514a (second tree)
     - yeadon_ssb (frozen outline, L7 lane views)
     - clock tree with per-corner repair, global route (stopped by the judge)
     - -211.0 after the repair (SS alone); -380.1 at global route (two-corner session)
     - -50,511 (global route)
     - -215.5 (global route, two-corner session)
     - 0
     - not routed
     - 2,755 and 3,877 hold buffers after the tree; lane registers at 598.5 to 604.9 ps
     - ``top_clock_T7.rst``
   * - T8
     - b594c21 (T7's placement)
     - yeadon_ssb (frozen outline, L7 lane views)
     - clock tree with per-corner repair, global route; stopped at the start of detailed routing
     - -122.6 after the repair (SS alone); -312.4 at global route (two-corner session)
     - -30,453 (global route)
     - -238.8 (global route, two-corner session)
     - 0
     - not routed
     - 2,689 and 8,012 hold buffers after the tree; top registers up to 883.9 ps at global route
     - ``top_clock_T9.rst``
   * - L8
     - f1557a9 (L7's placement)
     - ssb_lane (frozen outline, port buffers, gates balanced on the global route)
     - GDS through the ECO, and a development signoff run
     - +17.3 at SS before the ECO's repair; +36.2 own flat timing
     - 0
     - -28.0 at FF (signoff and own flat timing, 57 endpoints)
     - 0
     - 0
     - 54.4% utilization
     - ``lane_gates_L8.rst``
   * - T9
     - 80030df (T7's placement)
     - yeadon_ssb (frozen outline, L7 lane views)
     - clock tree with per-corner repair, global route, detailed route past the judge, stopped after six passes
     - -96.6 after the repair (SS alone); -233.3 at global route (two-corner session)
     - -15,102 (global route)
     - -95.0 (global route, two-corner session)
     - 0
     - 748 after six passes, 735 of them RECTONLY on the double-width clock nets
     - 1,276 and 7,957 hold buffers after the tree; top registers 531.4 to 674.7 ps at global route
     - ``top_clock_T9.rst``
   * - T10
     - 2c35d18 (T7's placement)
     - yeadon_ssb (frozen outline, L8 lane views)
     - clock tree with per-corner repair, global route with the balance on its wires
     - -234.9 at global route, before the balance (two-corner session)
     - -18,477 (global route)
     - -113.8 (global route, two-corner session)
     - 0
     - not routed
     - top registers 639.2 to 715.6 ps after the balance, lanes level
     - ``top_clock_T9.rst``
   * - T11c
     - dd84938 (T10's tree)
     - yeadon_ssb (frozen outline, L8 lane views)
     - global route with wide upper clock nets; detailed route stopped after its first pass
     - -147.4 at global route (SS alone)
     - -13,282 (global route)
     - -36.9 at FF (global route, FF alone)
     - 0
     - 20,233 after the first pass, 1,226 of them RECTONLY on the wide nets
     - top registers 507.0 to 577.2 ps at global route
     - ``top_clock_T11.rst``
   * - T11s
     - dd84938 (T10's tree)
     - yeadon_ssb (frozen outline, L8 lane views)
     - GDS, development signoff, then a whole signoff run (SIGNOFF FAIL, 22 passed), own checks
     - -151.4 at global route (SS alone); -164.7 signoff
     - -19,976 (global route)
     - -60.7 at FF (signoff, 490 endpoints)
     - 0
     - 0 after the fifth pass; signoff routing and LVS pass
     - top registers 656.4 to 743.2 ps at global route
     - ``top_clock_T11.rst``
   * - L9
     - aef9e5e (L8's routed lane)
     - ssb_lane (frozen outline)
     - ECO with guides kept and checks after routing, views, own checks, whole signoff run recorded: SIGNOFF PASS
     - +22.5 (flow report, both corners); +24.1 signoff
     - 0
     - +12.7 at FF (signoff)
     - 0
     - 0 (signoff routing and LVS pass)
     - 54.4% utilization
     - ``lane_eco_L9.rst``
   * - T13
     - 0b3476c, flow SDC of 07d4e52
     - yeadon_ssb (frozen outline, L9 lane views, wide upper clock nets)
     - detailed route
     - -169.0 at global route (SS alone)
     - -14,566 (global route, SS)
     - -28.1 at global route (FF alone)
     - 0
     - 21,852 after the first pass, 682 RECTONLY; 3 RECTONLY on the clk_core port net from the fourth pass on
     - top registers and lanes 527.7 to 552.5 ps at global route
     - ``top_T13.rst``
   * - T14
     - 1232cd9 (clock unit fix)
     - yeadon_ssb (frozen outline, L9 lane views, wide upper clock nets)
     - global route
     - -178.7 at global route (both corners loaded); -163.5 SS alone
     - -19,589 (global route)
     - -80.9 at global route (both corners loaded)
     - 0
     - not routed
     - lane copies into the divider +579.1 ps or more at SS
     - ``top_T13.rst``
   * - L10t
     - working tree after 8b7354d (L9's placement)
     - ssb_lane (frozen outline)
     - clock tree, global route (trial, not routed)
     - +4.6 (global route, after the balance)
     - 0
     - -5.8 (global route, after the balance)
     - 0
     - not routed
     - 4,435 um2 at global route; registers 219.3 to 257.8 ps at SS (L9: 260.0 to 312.8 ps)
     - ``lane_tree_L10t.rst``
   * - T15
     - 7c83c23 (stencil skid, checkpoint capture register)
     - yeadon_ssb (frozen outline, L9 lane views, wide upper clock nets)
     - global route (trial, not routed)
     - -190.6 at global route (SS alone); -207.3 both corners loaded
     - -11,066 (global route, SS)
     - -106.6 at global route (both corners loaded)
     - 0 after the delay-chain nets lost the wide rule (84 tracks in one gcell before)
     - not routed
     - 102,742 um2 design area at placement (61%)
     - ``top_T15.rst``
   * - T13m
     - working tree after 502bc81 (T13's routed database)
     - yeadon_ssb (T13 with the M8 and M9 mesh added, power and ir only)
     - IR trial, no new route
     - as T13
     - as T13
     - as T13
     - 0
     - not run
     - drop 2.78% VDD, 2.70% VSS (T13: 27.48%, 16.62%)
     - ``top_power_grid_T13.rst``
   * - T13g
     - working tree after 502bc81 (T13's routed database)
     - yeadon_ssb (T13 with the grid of pdn.tcl in place of its own, power and ir only; not a layout)
     - IR trial, no new route
     - as T13
     - as T13
     - as T13
     - 0
     - not run
     - drop 1.86% VDD, 1.86% VSS with staggered bumps; 1.86% VDD, 1.74% VSS with bumps in rows
     - ``top_power_grid_T13.rst``
   * - L10
     - 4e1cd9f (forwarded clock, tree of L10t)
     - ssb_lane (frozen outline)
     - GDS, ECO, views; signoff partial
     - -12.6 (signoff and own check, func SS, a tracker gate's enable)
     - -14.4 (2 endpoints)
     - +10.4 (own check)
     - 0
     - routing clean after the ECO
     - utilization 55.1%; insertion 260.5 ps, skew 52.8 ps, crossing offset 33.1 ps
     - ``lane_L10.rst``
   * - T13e
     - 84c0a7a (ECO stage) on T13's layout (0b3476c)
     - yeadon_ssb (frozen outline, L9 lane views, wide upper clock nets)
     - routed ECO, fill, GDS
     - -249.3 (flow's extraction, SS; sten_ready into the halo SRAMs)
     - -26,003 (SS)
     - -26.0 (FF)
     - 0
     - 0 after 7 detailed-route passes
     - taps 569.3 to 617.4 ps at SS, 367.2 to 440.0 ps at FF
     - ``top_eco_T13e.rst``
   * - L10b
     - fd377fd (two more ECO check rounds) on L10's routed lane
     - ssb_lane (frozen outline)
     - ECO check rounds 2 and 3, GDS, views, whole signoff
     - +10.2 (signoff, func SS)
     - 0
     - +11.2 (signoff)
     - 0
     - signoff drc and routing pass
     - 3,360.9 um2; SIGNOFF PASS, 28 passed; insertion 261.5 ps, skew 52.0 ps, crossing offset 30.8 ps
     - ``lane_L10b.rst``
   * - T16
     - af82242 (stencil port slots, window capture register)
     - yeadon_ssb (frozen outline, L10b lane views, wide upper clock nets)
     - global route (trial, not routed)
     - -368.9 at global route (both corners loaded)
     - -40,686 (global route)
     - -122.4 at global route
     - 0
     - not routed
     - 103,450 um2 design area at placement (61%); 2,472 and 9,073 hold buffers
     - ``top_T16.rst``
   * - T17c
     - b0a4a66's hook on T16's placement
     - yeadon_ssb (as T16)
     - global route (trial, not routed)
     - -369.4 at global route (both corners loaded)
     - -30,803 (global route)
     - -110.8 at global route
     - 0
     - not routed
     - 544 slew nets repaired at global route
     - ``top_T17_T18.rst``
   * - T18
     - dc10cb9 (lane reset copies, checkpoint port groups)
     - yeadon_ssb (as T16)
     - global route (trial, not routed)
     - -405.9 at global route (both corners loaded)
     - -47,793 (global route)
     - -129.6 at global route
     - 0
     - not routed
     - 103,490 um2 design area at placement (61%); 5,206 and 5,587 hold buffers
     - ``top_T17_T18.rst``
   * - T19
     - ec37981 (checkpoint quarter by lane column), tree step of b3804ce
     - yeadon_ssb on L10b's lanes
     - global route (trial, not routed)
     - -123.7 at global route (SS alone; T18 judged again so: -412.4)
     - -4,284 (SS alone)
     - -25.7 at global route (FF alone; T18: -162.6)
     - 0
     - not routed
     - 4,918 hold buffers at SS and 7,991 at FF after the tree
     - ``top_T19.rst``
   * - T19c
     - 7f37cfa (the top's clk_mem pads BUFx16f_SL) on T19's placement
     - yeadon_ssb on L10b's lanes
     - detailed route (no ECO, no signoff)
     - -98.6 at global route (SS alone)
     - -2,409 (SS alone)
     - -35.5 at global route (FF alone)
     - 0
     - 0 in the router's check (3 h 37 min)
     - 4,919 hold buffers at SS and 4,378 at FF after the tree
     - ``top_T19.rst``
   * - T20
     - 7acece2 (halo store port from flops beside the banks)
     - yeadon_ssb on L10b's lanes
     - global route (trial, not routed)
     - -108.5 at global route (SS alone)
     - -3,574 (SS alone)
     - -20.8 at global route (FF alone)
     - 0
     - not routed
     - 3,636 hold buffers at SS and 5,391 at FF after the tree
     - ``top_T19.rst``
   * - T21
     - 2d08faf with 70d1f96 (relay register, per-slice beat selects; main's RTL since 68a54ad)
     - yeadon_ssb on L10b's lanes
     - global route (trial, not routed)
     - -94.5 at global route (SS alone)
     - -1,574 (SS alone)
     - -64.1 at global route (FF alone)
     - 0
     - not routed
     - 4,928 hold buffers at SS and 5,208 at FF after the tree
     - ``top_T21.rst``
   * - T21h
     - T21's netlist, hold repair of 0aa8f5c (guarded for setup)
     - yeadon_ssb on L10b's lanes
     - global route (trial, not routed)
     - -73.2 at global route (SS alone)
     - -1,253 (SS alone)
     - -29.1 at global route (FF alone)
     - 0
     - not routed
     - 4,929 hold buffers at SS and 5,194 at FF after the tree
     - ``top_T21.rst``
   * - T19c ECO
     - T19c's routed top, ECO stage with the hold guard of 0aa8f5c in its FF session
     - yeadon_ssb on L10b's lanes
     - routed ECO, routed again and filled (no signoff)
     - -130.6 routed (SS alone), -48.8 after the ECO's route (flow extraction)
     - -2,159 routed, -275 after the ECO's route
     - -63.1 routed (FF alone), -24.4 after the ECO's route
     - 0
     - 0 after the ECO's route (6 h 36 min on eight threads beside other runs)
     - 591 buffers and 2,898 hold buffers added by the ECO
     - ``top_eco_T19c.rst``
   * - L11
     - 2dd319d (release run, clean clone; lane inputs as dea4775)
     - ssb_lane
     - routed ECO with three check rounds, GDS, SIGNOFF PASS (28 passed)
     - +11.85 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 3,361 (55.1% utilization)
     - ``release_run_2dd319d.rst``
   * - T22
     - 2dd319d (release run, clean clone)
     - yeadon_ssb on L11's lanes
     - global route; detailed route running when recorded
     - -111.7 at global route (SS alone)
     - -3,829 (SS alone)
     - -141.4 at global route (FF alone)
     - 0
     - not routed when recorded
     - not recorded
     - ``release_run_2dd319d.rst``
   * - L11 route trial
     - L11's routed lane (flow of 2dd319d), trial script not in the tree
     - ssb_lane
     - hold repair at FF, route of the changed nets alone with every other net's wires kept
     - +158.4 after the route (FF alone)
     - 0
     - +14.8 after the route (FF alone)
     - not judged
     - 0 after 6 iterations, 517 s on three threads
     - 1,343 changed nets of 21,355
     - ``lane_eco_kept_wires.rst``
   * - L12
     - 79d1e4c (release run, clean clone; lane inputs as L11)
     - ssb_lane
     - routed ECO with three check rounds, GDS, SIGNOFF PASS (28 passed)
     - +11.85 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 3,361 (55.1% utilization)
     - ``release_run_79d1e4c.rst``
   * - T23
     - 79d1e4c (release run, clean clone; as T22 up to the ECO's check)
     - yeadon_ssb on L12's lanes
     - routed ECO with its mending round, GDS; signoff not ended (slack and ir open)
     - -0.5 (signoff); -5.1 before the mending round (flow extraction)
     - -1.0 (signoff)
     - -10.2 at FF (signoff); -24.4 before the mending round
     - 0
     - 0 (signoff's routing check passes)
     - 9 clock leaves split and 1 slew net buffered by the mending round
     - ``release_run_79d1e4c.rst``
   * - L13
     - 0543c15 (release run resumed; lane inputs as L11)
     - ssb_lane
     - views and ECO of L12 kept, SIGNOFF PASS (28 passed)
     - +11.85 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 3,361 (55.1% utilization)
     - ``release_run_0543c15.rst``
   * - T24
     - 0543c15 (release run resumed from T23's ECO check)
     - yeadon_ssb on L13's lanes
     - mending round with rail-feed moves, GDS, signoff FAIL (25 passed; ir passes at 1.93%; electrical, slack, clocks not met)
     - -15.1 (signoff)
     - -24.3 (flow's final check)
     - -34.8 at FF (signoff, 354 endpoints)
     - 0
     - 0 (signoff's drc and routing pass)
     - 13 clock cells moved onto rail feeds, 25 leaves split, 3,320 nets routed again
     - ``release_run_0543c15.rst``
   * - L14 route cost
     - L14's routed lane (release run of aa62a1c), trial script not in the tree
     - ssb_lane
     - 12 gates resized, route of the 36 changed nets with every other net's wires kept
     - not timed
     - not timed
     - not timed
     - not judged
     - 0 after 2 iterations, 541 to 664 s on three threads (pin access 272 to 276 s)
     - 36 changed nets of 20,657; 20,620 of the other nets' wires unchanged
     - ``eco_route_cost.rst``
   * - L14
     - aa62a1c (release run from an empty build; lane inputs as L11)
     - ssb_lane
     - routed ECO with three check rounds, GDS, SIGNOFF PASS (28 passed)
     - +11.85 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 3,361 (55.1% utilization)
     - ``release_run_aa62a1c.rst``
   * - T25
     - aa62a1c (release run from an empty build; as T22 up to the ECO)
     - yeadon_ssb on L14's lanes
     - detailed route (77.5 min, 0 violations); the ECO's FF session stopped at the buffer limit (RSZ-0060), no GDS, no signoff
     - -111.75 at global route (judge); -47.2 routed (flow extraction)
     - -534.1 routed (flow extraction)
     - -141.39 at FF at global route; -77.6 at SS routed
     - 0
     - 0 after the detailed route
     - 16 clock cells moved, 25 leaves split, 4,162 hold buffers at FF before the stop
     - ``release_run_aa62a1c.rst``
   * - L15
     - 5df4d5e and 312eab2 (release run resumed on L14's build)
     - ssb_lane
     - L14's views kept; signoff SIGNOFF PASS (28 passed)
     - +11.85 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 3,361 (55.1% utilization)
     - ``release_run_312eab2.rst``
   * - T26
     - 5df4d5e (ECO), 312eab2 (mending round with the slot gates' pads), on T25's routed top
     - yeadon_ssb on L14's lanes
     - ECO routed (0 violations); mending round's SS session; its FF session's route stopped on DRT-1231 in all three attempts (a different flop pin each time); no GDS, no signoff
     - -5.1 after the ECO's route; +15.3 after the round's SS repairs on the clock route's extraction (flow)
     - -10.1 after the ECO's route (flow)
     - -24.4 at FF after the ECO's route; +10.0 at FF after the round's FF repairs before its route (flow)
     - 0
     - 0 after the ECO's route; round's route not ended
     - 16 clock cells moved, 25 leaves split, 6 slot gate pads, 7,844 nets to route again
     - ``release_run_312eab2.rst``
