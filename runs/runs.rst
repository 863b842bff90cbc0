Runs
====

One row for each run of the flow that decided something. Slack is in the
functional mode at ss_100C_1v60 with 5% derate (10% on the SRAMs), 0.4 ns of
setup uncertainty, ideal clocks and placement parasitics unless the row says
otherwise. Area is the standard-cell area from the stage's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - trial synthesis, two lanes and one
     - 9b3fae8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 191,606 and 137,764
     - Trial synthesis and the lane count
   * - placement 1
     - before 9b3fae8
     - detailed placement, global route trial
     - -0.281 (-42.4 after global route)
     - -5.6
     - -0.432
     - 40,835 over 20,000 GCells
     - not run
     - not recorded
     - Trial placement
   * - placement 2
     - 9b3fae8 RTL, flow of the CI commit
     - detailed placement
     - -4.232
     - -243.8
     - -0.382
     - not run
     - not run
     - 313,000 (design area less macros)
     - Trial placement
   * - placement 3
     - this record's commit (upper channel share 0.65)
     - detailed placement
     - -0.062
     - -0.144
     - -0.412
     - 147,284 (138.7% of capacity, 10.0 m of wire; route trial)
     - not run
     - 262,556 (design area less macros)
     - Trial placement
   * - placement 4 (lanes fenced, keep-outs 30 x 20 µm)
     - 9659011 with the keep-outs of placement 3, and fences kept through legalization
     - global placement, quick route trial; detailed placement failed (DPL-0036)
     - -0.52 (global placement)
     - -12.3
     - not run
     - 113,558 (83.8% of capacity, 5.9 m of wire)
     - not run
     - 217,481 movable at global placement
     - Floorplan for routing
   * - placement 5 (keep-outs 40 x 35 µm, fences released before legalization)
     - 9659011
     - clock tree; global route started, not finished before this record
     - -5.61 placed; -3.07 after the tree's repair, -40.98 after its last legalization (propagated clocks)
     - -138.8 placed; -3,442 after the tree
     - +0.221 at ss and +0.062 at ff after the tree
     - not measured
     - not run
     - 277,000 (design area less macros, placed)
     - Floorplan for routing
   * - placement 6 (two runs: fences kept and snapped to rows, lane 0 at 55% and 50%)
     - 2c1a539 with the changes described in the record, not committed
     - detailed placement failed its check (DPL-0008, 351 and 319 cells outside their fences)
     - -0.02 and -1.29 at global placement; -0.188 and -0.706 after repair
     - -5.7 and -17.5 after repair
     - not run
     - not run
     - not run
     - not recorded
     - Floorplan for routing
   * - placement 7 (fences sized at 60%, record path kept east of lane 0, lane 1 in the pocket)
     - c7c52db
     - detailed placement, route trial; clock tree
     - +0.01 placed; -5.61 after the tree
     - 0.00 placed; -177.3 after the tree
     - +0.247 at ss, +0.092 at ff after the tree
     - 104,213 (75.0%, trial)
     - not run
     - 282,800
     - Lane regions and the east end
   * - placement 7a (as 7, lane 0's fence against the east edge)
     - c7c52db with the reserve set to zero
     - detailed placement, route trial
     - +0.19
     - 0.00
     - not run
     - 68,309 (68.9%, trial)
     - not run
     - 275,800
     - Lane regions and the east end
   * - placement 8 (as 7, the placer's own buffering dropped)
     - c7c52db with keep_resize_below_overflow 0
     - detailed placement
     - -4.05
     - -120.2
     - not run
     - not run
     - not run
     - 319,500
     - Lane regions and the east end
   * - placement 9 (lane 1 along the lower channel, design slew limit 1.5 ns)
     - dee93d5
     - clock tree; route trial
     - +0.44 placed; +0.013 after the tree
     - 0.00
     - +0.266 at ss, +0.088 at ff after the tree
     - 14,632 (57.2%, trial)
     - not run
     - 248,700
     - Lane regions and the east end
   * - placement 9a (as 9, lane 0's fence against the east edge)
     - dee93d5 with the reserve set to zero
     - clock tree; route trial
     - +0.03 placed; -0.188 after the tree
     - -0.685 after the tree
     - +0.226 at ss, +0.086 at ff after the tree
     - 64,966 (65.4%, trial)
     - not run
     - 256,200
     - Lane regions and the east end
   * - placement 10 (as 9, word merger, register bank and reciprocal logic fenced into the pocket)
     - dee93d5 with a third fence, not committed
     - detailed placement (global placement diverged at the default density step)
     - -29.59
     - not recorded
     - not run
     - not run
     - not run
     - 292,500
     - Lane regions and the east end
   * - first full pass (placement 9, one detailed-route iteration, fill, GDS, full sign-off)
     - cac7f98
     - full sign-off run: SIGNOFF FAIL, 22 checks passed, 7 failed
     - -8.84 (sign-off, ss, extracted)
     - 2,477 (sign-off, ss)
     - -0.370 at ss, -0.097 at ff (sign-off)
     - 11,122 (51.3%, global route stage)
     - 110,055 router violations; kit deck m1.2 7,039, m2.2 4,606 and more
     - 281,649 (sign-off)
     - First full pass
   * - placement 11 (reverse buffers R180, ``m_rec`` beside the upper channel, reserve for the record packer)
     - 1121984 netlist, flow not committed
     - detailed placement; route trial
     - -0.362 placed
     - -0.42
     - not run
     - 7,819 (51.3%, trial)
     - not run
     - 248,761
     - The east end
   * - placement 12 (as 11, top row packed from the west, ring node in the top row's east gap)
     - 1121984 netlist, flow not committed
     - global route
     - +0.299 placed; +0.022 after the tree; -5.71 on global-route parasitics
     - 0.00 placed; -2,077 at global route
     - +0.343 at ss, +0.078 at ff after the tree
     - 1,406 (trial); 2,682 (47.0%, global route stage)
     - not run
     - 245,062
     - The east end
   * - placement 13 (as 12, ``m_rec`` beside the pocket, reserve for the register bank)
     - this record's commit
     - global route
     - +0.261 placed; +0.027 after the tree; -7.32 on global-route parasitics
     - 0.00 placed; -1,592 at global route
     - +0.356 at ss, +0.095 at ff after the tree; -0.439 at ss on global-route parasitics
     - 1,586 (45.9%, global route stage)
     - not run
     - 243,836
     - The east end
   * - clock tree built by the flow's script, on placement 13
     - this record's commit
     - clock tree
     - +0.040 after the tree (propagated clocks, placement parasitics)
     - 0.00
     - +0.449 at ss, +0.093 at ff
     - not run
     - not run
     - not recorded
     - Clock tree of placement 9, built by hand
   * - placement 13 with the new clock tree, global route stage with one repair round
     - this record's commit
     - global route
     - -3.65 on global-route parasitics (-5.08 before repair)
     - -368 (-1,290 before repair)
     - +0.076 at ss, -0.090 at ff on global-route parasitics
     - 3,690 (48.0%, global route stage; 1,595 before repair)
     - not run
     - 284,700
     - The east end
   * - placement 16 (as 13, lane 1 fenced in the pocket, stream pins beside the middle row)
     - def9ecf with two changes, not committed
     - detailed placement; route trial
     - -0.987 placed; -15.76 on trial global-route parasitics
     - -1.30 placed
     - not run
     - 47,103 (65.6%, trial)
     - not run
     - not recorded
     - The east end
   * - placement 13, detailed routing (clean-clone ``make signoff``)
     - f7a6acb
     - detailed routing, stopped during iteration 4 after 70 minutes
     - -3.65 at global route
     - -368 at global route
     - +0.076 at ss, -0.090 at ff at global route
     - 3,690 (global route stage)
     - 39,134 router violations after iteration 3 (20,652 met1 shorts)
     - 284,700
     - Compact lane fences
   * - wire estimate at the routed capacitance (as 13, 0.25 fF/µm)
     - f7a6acb with the estimate changed, not committed
     - clock tree, stopped
     - -17.40 placed; -39.73 before the tree's repair
     - -1,273 placed
     - not run
     - not run
     - not run
     - 297,376 at global placement (+20.2% timing-driven inflation)
     - Compact lane fences
   * - placement 18 (slice 3 in the middle row, lane 1's buffer in the bottom row, both lanes in the east block)
     - f7a6acb with the changes described in the record, not committed
     - global route, first route only
     - -12.06 placed; -28.40 at the first global route
     - -508 placed
     - -2.387 at ss at the first global route
     - not recorded
     - not run
     - not recorded
     - Compact lane fences
   * - placement 19 (as 18, every east pin in the top row's east gap)
     - f7a6acb with the changes described in the record, not committed
     - global route; legalization after repair failed (DPL-0036)
     - +0.32 placed; -1.25 after the tree; -7.06 at the first global route; -0.96 after repair, before legalization
     - -754 at the first global route
     - +0.107 at ss, +0.091 at ff after the tree
     - 13,107 (43.6%, first global route)
     - not run
     - 263,200 after the tree
     - Compact lane fences
   * - placement 20 (as 19, ``s_ret`` and ``m_code`` beside the lanes)
     - f7a6acb with the changes described in the record, not committed
     - clock tree, stopped
     - -13.25 placed; -4.51 after the tree
     - -105.6 after the tree
     - +0.159 at ss after the tree
     - not run
     - not run
     - not recorded
     - Compact lane fences
   * - placement 21 (as 13, slices 60 µm apart, lane 1 fenced in the widened pocket)
     - f7a6acb with the changes described in the record, not committed
     - global route
     - -0.00 placed; +0.10 after the tree; -3.51 at the first global route; -1.88 after one repair round
     - -524 at the first global route; -146 after repair
     - -0.002 at ss, -0.092 at ff on global-route parasitics
     - 14,232 first route; 14,462 final (48.1%)
     - not run
     - 288,900
     - Compact lane fences
   * - placement 22 (as 21, ring pins over banks 0 and 1, ``m_rec`` beside the top row, lane 0 to the east edge)
     - f7a6acb with the changes described in the record, not committed
     - global placement; stopped in detailed placement
     - -29.13 placed (30,821 repair buffers)
     - not recorded
     - not run
     - not run
     - not run
     - 1,052,000 (95% of the core)
     - Compact lane fences
   * - placement 23 (as 21, every macro gap 60 µm and every side keep-out 30 µm)
     - f7a6acb with the changes described in the record, not committed
     - global route, first route only
     - -0.06 placed; -0.02 after the tree; -10.11 at the first global route
     - -2,381 at the first global route
     - +0.187 at ss at the first global route
     - 58,016 (59.8%, first global route)
     - not run
     - not recorded
     - Compact lane fences
   * - placement 24 (as 21, the lower channel cut to 85 µm and its rows given to the upper channel)
     - f7a6acb with the changes described in the record, not committed
     - global placement; stopped in detailed placement
     - -31.31 placed (34,862 repair buffers)
     - not recorded
     - not run
     - not run
     - not run
     - 1,155,500 (98% of the core)
     - Compact lane fences
   * - placement 25 (as 13, each scan flop kept in its lane's fence)
     - 56d0a0d with the scan stage changed, not committed
     - detailed placement, stopped
     - -26.84 placed
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - Compact lane fences
   * - placement 26 (as 21, flops kept in their fences, fences sized on the scan twins at 55%)
     - 6827a94 with the changes described in the record, not committed
     - global placement failed (GPL-0305)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 254,945 at global placement
     - Compact lane fences
   * - second full pass (placement 13, detailed route bounded to three iterations, repair_route, fill, GDS, full sign-off)
     - 462d04f, ``make signoff`` on a clean clone with ``DETAIL_ROUTE_ITERATIONS=2``
     - full sign-off run: SIGNOFF OPEN, 21 checks passed, 7 open; own checks: clock skew fails at ss
     - -10.55 (sign-off, ss, extracted); -6.65 after the bounded route, -10.50 after repair_route
     - 989 over the failing endpoints (sign-off, ss)
     - +0.217 at ss, +0.113 at tt, +0.041 at ff (sign-off)
     - 3,690 (global route stage)
     - 18,364 router violations and 19,074 shorts at sign-off; kit deck m1.2 7,431, m2.2 3,847 and more
     - 282,522 (sign-off)
     - Second full pass
   * - placement 13 without lane fences (global placement only, a diagnostic)
     - 0e38883 with the fence calls left out, not committed
     - global placement
     - -3.28 (global placement stage)
     - not recorded
     - not run
     - not run
     - not run
     - 264,102 at global placement (overflow target 0.10 reached at iteration 490)
     - Compact lane fences
   * - revision-2 RTL synthesis (eco/rtl.patch)
     - 612a0a7
     - synthesis
     - +1.879 on the bank read path (unplaced, no derate or wires; base +2.307)
     - n/a
     - n/a
     - n/a
     - n/a
     - 199,633 (base 198,940)
     - Revision-2 RTL synthesis
   * - placement 27 (arrangement of placement 13, lanes fenced in 180 µm channels, flops kept in the fences)
     - the floorplan study's commit with the settings in the record
     - global route
     - -1.52 after the tree; -18.95 at the first global route; -25.35 after repair
     - -3,676 at the first global route
     - +0.183 at ss after repair
     - 16,514 first route; 31,195 after repair (45.4% and more)
     - not run
     - 300,740
     - Floorplan study
   * - placement 28 (slices in the middle row, lanes fenced)
     - the floorplan study's commit with the settings in the record
     - global placement failed to converge (GPL-1010)
     - -28.37 placed
     - -10,913
     - not run
     - not run
     - not run
     - not recorded
     - Floorplan study
   * - placement 29 (arrangement of placement 13, no fences, 170 µm east column)
     - the floorplan study's commit with the settings in the record
     - global route, first route only
     - +0.009 after the tree; -8.31 at the first global route
     - -2,192 at the first global route
     - +0.012 at ss
     - 23,619 (53.0%, first route)
     - not run
     - not recorded
     - Floorplan study
   * - placement 30 (slices in the middle row, no fences, 170 µm east column)
     - the floorplan study's commit with the settings in the record
     - global route
     - +0.115 after the tree; -4.27 first route; -1.10 after repair; -2.34 after antenna repair
     - -65.0
     - +0.383 at ss, +0.062 at ff
     - 867 first route; 932 (35.2%) after repair
     - not run
     - 280,531
     - Floorplan study
   * - placement 31 (as 30, two repair rounds, no antenna repair at global route)
     - the floorplan study's commit with the settings in the record
     - global route
     - -1.94 after the second repair round
     - -17.3
     - +0.425 at ss, +0.074 at ff
     - 961 (35.3%)
     - not run
     - not recorded
     - Floorplan study
   * - placement 32 (as 31, signal wires estimated on met3)
     - the floorplan study's commit
     - global route; detailed routing stopped in iteration 4 (4,617 violations after iteration 3)
     - +0.054 after the tree; -0.92 first route; -0.046 after two repair rounds
     - -0.090
     - +0.420 at ss, +0.040 at ff
     - 104 first route; 136 (28.4%) after repair
     - 4,617 router violations after iteration 3
     - 267,516
     - Floorplan study
   * - placement 33 (as 32, with the flow's 0.8 ns revision-2 reserve at the model's update registers)
     - the floorplan study's commit with the global-route layer adjustments of placement 32
     - global route
     - +0.044 after the tree; -0.93 first route; -0.139 after two repair rounds (reserve included)
     - -0.33
     - +0.278 at ss, +0.038 at ff
     - 88 first route; 146 (28.4%) after repair
     - not run
     - 269,049
     - Floorplan study
   * - placement 34 (as 33, global-route layer adjustments 0.6, 0.45, 0.2, 0.15)
     - the floorplan study's commit
     - detailed route: 0 violations after iteration 35; antenna round 1 then 40,572, stopped
     - -1.43 first route; -0.221 after two repair rounds (reserve included)
     - -1.01
     - +0.051 at ss, -0.049 at ff
     - 263 first route; 217 (37.2%) after repair
     - 0 router violations before antenna repair; 13,132 after its fourth iteration that followed
     - 270,137
     - Floorplan study
   * - revision-2 ECO on the second full pass (routed base, and its global-route base for the trial)
     - this record's commit, stage scripts run directly on copies of the base
     - ECO: one router iteration, fill and GDS; trial: incremental global route
     - -18.171 extracted (base -10.501), of which the update paths; trial -4.466 on global-route parasitics (base -3.258)
     - -1,957.8 (base -981.4)
     - +0.218 at ss, +0.033 at ff
     - not recorded
     - 89,174 router violations after one iteration
     - not recorded; 1,026 cells added and 782 removed (sign-off)
     - Revision-2 ECO trial
   * - clock trunk on placement 13 (tree stage only; global routes measured, not saved; withdrawn)
     - 2c5de1b
     - clock tree
     - +0.011 after the tree (propagated clocks, placement parasitics)
     - 0.00
     - +0.515 at ss, +0.101 at ff
     - not run
     - not run
     - not recorded
     - Clock trunk on placement 13
   * - placement 35 (as 34, antenna repair at the end of global routing)
     - 18e5dd1, the clean-clone make signoff of the third full pass
     - global route (see the third full pass for the rest)
     - -0.485 after antenna repair
     - -10.54
     - +0.206 at ss, -0.082 at ff
     - 217 (37.2%)
     - not run at this stage
     - 279,922 (with 3,910 diodes)
     - Floorplan study
   * - placement 36 (as 35, one more repair round in a session of its own after antenna repair)
     - 18e5dd1 with a trial stage, not committed
     - global route
     - -0.008 before legalization; -0.503 after legalization and a new global route
     - -2.97
     - -0.030 at ss, -0.138 at ff
     - not recorded
     - not run
     - not recorded
     - Floorplan study
   * - third full pass (placement 35, make signoff from a clean clone)
     - 18e5dd1
     - detailed route, stopped in iteration 20 when the session was landed
     - -0.485 at global route
     - -10.54 at global route
     - +0.206 at ss, -0.082 at ff at global route
     - 217 (37.2%, global route stage)
     - 501 router violations after iteration 19
     - 279,922 at global route
     - Third full pass
   * - revision-2 ECO, second attempt, on placement 34's global-route base (trial)
     - this record's commit, make eco-trial on a copy of the base
     - incremental global route after a second repair on it
     - -1.934, of which the update paths (base -0.282, update paths +1.083)
     - not recorded
     - +0.195 at ss, -0.085 at ff (as the base)
     - 324
     - not run
     - not recorded; 234 cells added and 28 moved, 73 removed (sign-off)
     - Revision-2 ECO trial
   * - placement 34 with the clock tree balanced on global routes (tree stage and global route; the old tree measured on placement 34's detailed route)
     - this record's commit
     - global route
     - -0.092 after the second repair round; -0.510 after antenna repair
     - -8.90
     - +0.312 at ss, -0.002 at ff
     - 213 (37.1%)
     - not run
     - 279,304 (design area less macros, with antenna diodes)
     - Clock tree on routed wires
   * - fourth pass (placement 34, detailed route, antenna stage without repair rounds, repair on the routed database, sign-off)
     - c1e7931 to the router, 9d96d00 after it
     - sign-off (SIGNOFF FAIL: crossings; open antenna, slack, electrical)
     - -0.065 at sign-off
     - -0.070 (2 endpoints)
     - +0.225 at ss, +0.049 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 724 antenna nets
     - 263,503
     - Fourth pass
   * - fourth pass, antenna round with every cell locked (2,697 diodes on 721 nets)
     - 0c2dd0b
     - antenna stage, rerouting the repaired nets
     - not reached
     - not reached
     - not reached
     - n/a
     - 777 router violations after iteration 20, most at the west end of the upper channel
     - not recorded
     - Fourth pass
   * - placement 37 (placement 34 with ring flops in chain 7, a tie cell for each tie load, the tree balanced on global routes, no antenna repair at global route)
     - 4210bc0
     - global route
     - -0.273
     - -0.758
     - +0.471 at ss, +0.057 at ff
     - 107
     - not run at this stage
     - not recorded
     - Fourth pass (placement 37 is the base of the next pass)
   * - revision-2 ECO, third attempt, on placement 34's global-route base (trial)
     - this record's commit, make eco-trial on a copy of the base
     - incremental global route after a second repair on it
     - -0.282 as the base, with 17 failing endpoints and none new; update paths +0.301 (base +1.083)
     - not recorded
     - +0.195 at ss, -0.085 at ff (as the base)
     - 246
     - not run
     - not recorded; 204 cells added and 2 moved, 55 removed (sign-off)
     - Revision-2 ECO trial
   * - revision-2 ECO, third attempt, on a routed base of placement 34
     - this record's commit, make eco on a copy of the base
     - ECO: detailed route of the changes, second repair on extracted parasitics and second route (0 violations), fill; no antenna round
     - -0.058 extracted as the base, 2 failing endpoints and none new; update paths +0.017 (base +1.006)
     - not recorded
     - +0.225 at ss, +0.050 at ff
     - n/a
     - not run; 728 antenna nets
     - not recorded; 204 cells added and 2 moved, 55 removed (sign-off)
     - Revision-2 ECO trial
   * - fifth pass, base (placement 37, detailed route, antenna stage without repair rounds, repair on the routed database, sign-off)
     - 1ca78b0 from global route on
     - sign-off (SIGNOFF FAIL: record, crossings' pending row; open antenna, slack, electrical)
     - -0.127 at sign-off
     - -0.127 (1 endpoint)
     - +0.365 at ss, +0.054 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 735 antenna nets
     - 262,485
     - Fifth pass
   * - fifth pass, ECO revision on that base (214 cells added or moved, equivalent)
     - 1ca78b0
     - sign-off (SIGNOFF FAIL: drc, record, crossings' pending row; open antenna, slack, electrical)
     - -0.119 at sign-off
     - -0.119 (1 endpoint)
     - +0.368 at ss, +0.054 at ff
     - n/a (router 0 violations)
     - 5 nwell.2a; LVS clean; 746 antenna nets
     - 263,803
     - Fifth pass
   * - fifth pass, base with the second repair round (repair_route2, finish, views, sign-off of the base)
     - a6703d8 from repair_route2 on
     - sign-off (SIGNOFF FAIL: the slack check's pending row had nothing left; open antenna, electrical)
     - +0.018 at sign-off
     - 0
     - +0.364 at ss, +0.054 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 735 antenna nets
     - 262,494
     - Fifth pass
   * - sixth pass, base (clean clone; diodes beside the gates at global routing and one round after routing, slew splits in the routed repair)
     - 9add60c to detailed route, 2f5a525 from the antenna stage on
     - sign-off (SIGNOFF FAIL: slack, and the electrical pending row had nothing left; open antenna)
     - -0.013 at sign-off
     - -0.013 (1 endpoint)
     - +0.388 at ss, +0.054 at ff
     - 194 at global route; router 0 violations
     - 0 (kit deck); LVS clean; 187 antenna nets
     - 266,055
     - Sixth pass
   * - sixth pass, ECO revision on that base
     - 2f5a525
     - sign-off (SIGNOFF FAIL: record, and the drc pending row had nothing left; open antenna, slack, electrical)
     - -0.019 at sign-off
     - -0.031 (2 endpoints)
     - +0.392 at ss, +0.054 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 189 antenna nets
     - 267,406
     - Sixth pass
   * - sixth pass, base with a setup margin of 0.05 ns in the routed repair
     - d433bbd from repair_route on
     - sign-off (SIGNOFF OPEN: antenna)
     - +0.055 at sign-off
     - 0
     - +0.384 at ss, +0.051 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 187 antenna nets
     - 266,069
     - Sixth pass
   * - sixth pass, ECO revision with a third repair, on that base
     - c40ff61 (cf61a22 for the pending rows)
     - sign-off (SIGNOFF FAIL: record, the fifth pass's cell counts; open antenna)
     - +0.061 at sign-off
     - 0
     - +0.388 at ss, +0.052 at ff
     - n/a (router 0 violations)
     - 0 (kit deck); LVS clean; 187 antenna nets
     - 267,440
     - Sixth pass
   * - seventh pass, base (clean clone; clock root in a row island beside the clock pin)
     - 3db9dc7, 2886a9c and 53e51b4 for the routed repair
     - routed repair, stopped (clock skew 0.848 ns routed); flow dropped in 8fda0f3
     - -0.186 at global route
     - -0.576
     - +0.070 at ss, -0.121 at ff (global route)
     - 135 at global route; router 0 violations
     - not run
     - 2,792,271 with the macros (global route)
     - Seventh pass
   * - eighth pass, base and ECO revision (clean clone, no stop)
     - 1d8731b
     - sign-off (SIGNOFF OPEN: antenna, both revisions; record check passes)
     - +0.055 at sign-off (ECO +0.061)
     - 0
     - +0.384 at ss, +0.051 at ff (ECO +0.052)
     - 194 at global route; router 0 violations
     - 0 (kit deck); LVS clean; 187 antenna nets
     - 266,069 (ECO 267,440)
     - Eighth pass
   * - pin-row trials s9a, vA, vB, s9b, s9c, vD and s9e
     - ebd4895 to e2a6e1c (working trees)
     - global route (s9b also detailed routing, stopped at iteration 39)
     - -0.269 to -1.185 at global route
     - -1.1 to -19.5
     - +0.150 to +0.467 at ss (vB not kept)
     - 340 to 1,381 at global route; s9b's router 3 violations when stopped
     - not run
     - 2,805,893 to 2,807,096 with the macros (global route, s9a to s9e)
     - Pin rows and pin cells: trials
   * - ninth pass, base (pin-row floorplan, clean clone)
     - 79e5dc5 (ECO stage at e5e6c39 and 371c711)
     - sign-off of the base (SIGNOFF FAIL: slack, electrical; antenna open); the ECO stage stops in its last repair
     - -0.251 at sign-off
     - -0.334
     - +0.268 at ss, +0.054 at ff
     - 760 at global route; router 0 violations
     - 0 (kit deck); LVS clean; 63 antenna nets
     - 285,668
     - Ninth pass
   * - tenth pass, first base (port diodes at global placement, repair before antennas)
     - 198606e
     - finish; sign-off's antenna, timing, electrical and routing groups; ECO stage
     - +0.209 at sign-off
     - 0
     - +0.048 at ff
     - 798 at global route; router 0 violations
     - not run; 18 antenna nets, 52 slew pins, port skew 0.507 ns
     - not read
     - Tenth pass
   * - tenth pass, second base (third routed round, sizing ahead of diodes)
     - f0973f1
     - antenna stage; finish stopped on PSM-0069 (a cell put back flipped)
     - +0.058 in the flow
     - 0
     - +0.049 at ff in the flow
     - router 0 violations
     - not run; 17 antenna nets in the flow
     - not read
     - Tenth pass
   * - eleventh pass, base (port cells from the pin step, closure stage), release 1.1
     - 5d8a4e8 to 0b6a9b8 (restarts at the stage that changed), sign-off at 0868ebc
     - sign-off of the base: SIGNOFF PASS; own clock and port checks fail
     - +0.116 at sign-off
     - 0
     - +0.367 at ss, +0.040 at ff
     - 380 at global route; router 0 violations
     - 0 (kit deck); LVS clean; 0 antenna nets
     - 284,288
     - Eleventh pass
   * - eleventh pass, ECO revision (release 1.1 as first declared)
     - 1f0830c (first run at 0b6a9b8 with a Booth-encoded patched netlist: -0.436, 8 registers undecided)
     - sign-off of the ECO revision: SIGNOFF OPEN (slack, antenna)
     - -0.208 at sign-off
     - not read
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 (kit deck); LVS clean; 2 antenna nets
     - 285,810
     - Eleventh pass
   * - port registers moved beside their pins after the first legalization (trial)
     - 2d70fd2 (working tree)
     - global route
     - -0.887 at global route
     - -23.1
     - +0.305 at ss
     - 1,552 at global route
     - not run
     - not read
     - Port registers moved after placement: trial
   * - ECO stage runs e1, e2, e3 and e3b on the eleventh pass's base
     - fc040a2 (e3), working trees
     - ECO stage; sign-off of e3 (setup passes, routing and DRC fail on 1,743 met3 areas)
     - -0.118 (not valid), -0.004, +0.025 and stopped in the stage; e3 +0.0248 at sign-off
     - not read
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - e3: 1,743 m3.6 (patches dropped); 0 antenna nets
     - 286,080 (e3, sign-off)
     - ECO revision on the eleventh pass's base: split selects
   * - ECO stage e4 on the eleventh pass's base, release 1.1's ECO revision (e4b beside it)
     - cbad46f
     - sign-off of the ECO revision: SIGNOFF PASS
     - +0.008 at sign-off (e4b +0.016 in the stage)
     - 0
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 (kit deck); LVS clean; 0 antenna nets
     - 286,046
     - ECO revision on the eleventh pass's base: split selects
   * - ECO stage e5a and e5c on the eleventh pass's base: budget of 288 on sign-off's count, e5c with pin swaps
     - working tree
     - ECO stage; e5c also sign-off's frozen, timing and antenna groups
     - +0.057 and +0.058 in the stage
     - 0
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 antenna nets; e5c fails sign-off's electrical group (68 slew pins, 2 capacitance)
     - n/a
     - ECO revision: split budget on sign-off's count
   * - ECO stage e6 on the eleventh pass's base: 80% slew and capacitance margins, electrical check
     - a20e236
     - ECO stage, third round; sign-off's frozen, timing and antenna groups pass
     - +0.0615 at sign-off (-0.034 after the second repair)
     - 0
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 antenna nets; 300 cells by sign-off's count
     - n/a
     - ECO revision: split budget on sign-off's count
   * - ECO stage e7 on the eleventh pass's base: budget 282, up to four routed repairs
     - 3215d77
     - ECO stage, third round; sign-off's frozen, timing and antenna groups pass
     - +0.0220 at sign-off (-0.042 after the second repair)
     - 0
     - +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 antenna nets; 291 cells by sign-off's count
     - n/a
     - ECO revision: split budget on sign-off's count
   * - release 1.1, built by make signoff in a clean clone (make views at 8569281, make signoff at 3215d77)
     - 3215d77
     - sign-off and release run of both revisions: SIGNOFF PASS on both
     - base +0.116, ECO revision +0.0097 at sign-off
     - 0
     - base +0.367 at ss, +0.040 at ff; ECO revision +0.371 at ss, +0.045 at ff
     - router 0 violations
     - 0 (kit deck); LVS clean; 0 antenna nets on both
     - 284,288 and 286,196
     - Release 1.1
   * - second clean build of release 1.1 (fresh clone, make signoff at 3215d77)
     - 3215d77
     - ECO stage after a third round; stopped in the base's sign-off run at the end of the session
     - ECO revision +0.022 in the stage (-0.042 after the second repair)
     - 0
     - +0.371 at ss, +0.045 at ff (stage)
     - router 0 violations
     - 0 antenna nets; 291 cells by sign-off's count
     - n/a
     - ECO revision: split budget on sign-off's count
   * - trim trials rr3 to rr3e: round 3 of the routed repair on release 1.1's base with the leaf and bank-pin trim
     - 8d7a58f (working tree)
     - routed repair round 3 and the clock check
     - n/a
     - n/a
     - n/a
     - router 0 violations
     - skew at ss 0.591 (rr3), 0.399 (rr3c), 0.398 (rr3d, rr3e)
     - n/a
     - Bank clock plan and tree trim: trials on release 1.1
   * - ECO stage F5 and F6 on release 1.1's base: one thread, setarch -R, router in its own process
     - c59515a
     - ECO stage; equal databases by md5
     - -0.086 in the stage, both
     - n/a
     - +0.371 at ss, +0.045 at ff (stage)
     - router 0 violations
     - 0 antenna nets; 304 cells by sign-off's count
     - n/a
     - ECO stage: repeatable runs
   * - first clean build of release 1.2 (clean clone of c59515a)
     - c59515a
     - routed repair round 2: stopped on DRT-1231, whose retry found no net
     - -1.325 after detailed routing
     - -33.181
     - -0.362 at ss
     - router 0 violations after detailed routing
     - n/a
     - n/a
     - Release 1.2
   * - second clean build of release 1.2 (clean clone of b32fc92, clean11)
     - b32fc92
     - closure: stopped on DRT-1231
     - -1.201 after detailed routing, -2.055 after the routed repair, -2.029 after the antenna stage
     - -68.927 (antenna stage)
     - +0.344 at ss, +0.054 at ff (antenna stage)
     - global route 517; router 0 violations after the antenna stage
     - n/a
     - 2,798,655 (detailed placement, with the SRAMs)
     - Release 1.2
   * - routed repair trial s4 from clean11's detailed route: changed nets estimated with 1.35 times the wire values
     - b32fc92 (working tree)
     - routed repair round 1
     - -1.071
     - -45.336
     - +0.367 at ss
     - router 0 violations
     - n/a
     - n/a
     - Release 1.2
   * - routed repair trial s5 from clean11's detailed route: carried resized cells put back
     - 18b6748 (working tree, before a change of one log line)
     - routed repair rounds 1 to 3
     - -0.794, -0.701, -0.724
     - -7.798 (round 3)
     - +0.346 at ss (round 3)
     - router 0 violations
     - n/a
     - n/a
     - Release 1.2
   * - trial s5 on through the antenna, closure and finish stages
     - 18b6748
     - closure and finish; ECO stage stopped on RSZ-3006
     - -0.638 (lane 0)
     - -5.234
     - +0.363 at ss, +0.058 at ff
     - router 0 violations
     - 0 antenna nets; clock skew 0.376 at ss, 0.141 at ff
     - 2,822,686 (closure, with the SRAMs)
     - Release 1.2
   * - placement trial s7 from clean11's pin step: routability-driven global placement
     - 18b6748 (working tree)
     - global route
     - -3.535 (-0.38 at detailed placement)
     - -58.017
     - +0.300 at ss
     - 1,930
     - n/a
     - n/a
     - Release 1.2
   * - ECO trials eco2 and s8 on base s5
     - 0d138c2 (eco2); 0d138c2 with carried cells put back (s8)
     - ECO stage: stopped at its last placement check (DPL-0033)
     - eco2 -0.418 after the third repair, -1.040 after the fourth; s8 -0.863 after the second
     - n/a
     - +0.362 at ss, +0.058 at ff (stage)
     - router 0 violations
     - 0 antenna nets; 296 (eco2) and 297 (s8) by sign-off's count
     - n/a
     - Release 1.2
   * - third clean build of release 1.2 (clean clone of 0d138c2, clean12), base
     - 0d138c2
     - base views, and sign-off of the base beside the ECO stage
     - -0.639 (sign-off, lane 0)
     - 22 endpoints, -3.755 in all
     - +0.056 at ff (sign-off)
     - router 0 violations
     - sign-off drc, lvs and antenna pass
     - 294,130 (sign-off's figure, without the SRAMs)
     - Release 1.2
   * - ECO trial s10 on base s5, with the cell limit's legalization fixed
     - 580e795
     - ECO stage, completed in 73 min
     - -0.764 after the fourth repair (-1.853 after the third)
     - n/a
     - +0.362 at ss (stage)
     - router 0 violations; 3 slew and 3 capacitance violations
     - 0 antenna nets; 296 by sign-off's count; the stage's equivalence check passes
     - n/a
     - Release 1.2
   * - release 1.1 rebuilt at 3215d77 by its own make (working build), before the mend
     - 3215d77
     - base final database and ECO revision
     - +0.11621 (sign-off slack group on the base)
     - n/a
     - +0.039652 at ff (sign-off)
     - router 0 violations
     - final base database equal (md5) to the release run's rebuild of it; ECO stage -0.009 ns after its second repair, +0.025 ns after a third, 289 by its count of sign-off's rule
     - n/a
     - Ring node mend (release 1.1.1)
   * - mend of both revisions on that build (working build)
     - 0620572 (base), 4d170d9 (ECO revision)
     - ECO stage on both final databases, views, sign-off of both
     - +0.1218 base, +0.0246 ECO revision (sign-off)
     - n/a
     - +0.0452 and +0.0454 at ff (sign-off)
     - router 0 violations
     - SIGNOFF PASS rans_enc; rans_enc-eco passes every group but the record comparison (15 resized cells against release 1.1's 17); 289 by sign-off's count
     - 284,293 and 286,232 (sign-off's figures)
     - Ring node mend (release 1.1.1)
   * - release 1.1.1: make signoff in a clean clone (906570e, then 4d170d9), and the release runs
     - 4d170d9
     - release 1.1 rebuilt and mended on both revisions, views, sign-off, own checks, release runs
     - +0.1218 base, +0.0484 ECO revision (sign-off)
     - n/a
     - +0.0452 and +0.0453 at ff (sign-off)
     - router 0 violations
     - SIGNOFF PASS on both revisions and in both release runs; 292 by sign-off's count; own clock and port-register checks fail
     - 284,293 and 286,215 (sign-off's figures)
     - Ring node mend (release 1.1.1)
