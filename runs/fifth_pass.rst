Fifth pass: placement 37 and the revision-2 ECO signed off
==========================================================

Placement 37 (runs/fourth_pass.rst, section Placement 37) is placement 34 with
the ring flops stitched into chain 7, a tie cell for each tie load, the clock
tree balanced on global routes (runs/clock_tree_routed.rst) and no antenna
repair at global routing. This pass took it from its global route through
``make signoff THREADS=4 ROUTE_THREADS=6 ANTENNA_ROUNDS=0`` at commit 1ca78b0,
on the build folder of placement 37 (stages up to global routing from commit
4210bc0, whose flow scripts equal 1ca78b0's, stamps renewed). With
``ANTENNA_ROUNDS=0`` the antenna stage and the ECO only report the antenna
violations, because the antenna rounds of the fourth pass had not converged
(see Antennas). For the first time the run also built the ECO revision from
the base of the same build and signed it off.

.. image:: images/route37.png
   :width: 100%

Base revision
-------------

The router converged after 29 iterations in 39 minutes at six threads::

    Violations after iterations 0 to 9:    13,630  7,531  7,498  1,840  827  438  338  262  175  138
    Violations after iterations 10 to 29:  53, 47, 18, 18, 2, 2, then 1 until iteration 28, 0 after 29
    detail_route: ROUTER VIOLATIONS 0

Repair on the routed database::

    antenna: slow setup WNS -0.456 ns TNS -3.028 ns, hold WNS 0.331 ns TNS 0.000 ns
    repair_route: after repair, before routing: slow setup WNS 0.030 ns TNS 0.000 ns, hold WNS 0.331 ns TNS 0.000 ns
    repair_route: 5 cells inserted, 25 resized, 0 removed, 0 unchanged cells moved
    repair_route: ROUTER VIOLATIONS 0, antenna nets 735
    repair_route: after routing: slow setup WNS -0.119 ns TNS -0.119 ns, hold WNS 0.336 ns TNS 0.000 ns

Sign-off::

    PASS  crossings (nothing failed under its pending row), routing, drc, lvs, clocks, ir, equiv, gatesim
    OPEN  antenna      735 nets break an antenna rule
    OPEN  electrical   116 pins over at ss; worst u_record_packer/_1587_/A 2.022 ns (at most 1.5)
    OPEN  slack        setup -0.127 ns at ss, u_lane0/flush_state[29]_reg/Q to u_lane0/divide_rows[26]_reg/D; 1 of 5,820 endpoints
    FAIL  record       excepted_endpoints 1,296, recorded as 1,504
    SIGNOFF FAIL rans_enc (not signed off): 24 passed; failed: crossings, record; open: antenna, slack, electrical

The record moved because the scan chains changed, which changes the endpoints
that the shift mode's exceptions cover. ``signoff run --record`` was then run
on the same files for both revisions and renewed runs/signoff.csv, and with
the pending rows renewed from this pass, sign-off of the same files gives::

    SIGNOFF OPEN rans_enc (not signed off): 26 passed; open: antenna, slack, electrical
    SIGNOFF OPEN rans_enc-eco (not signed off): 25 passed; open: antenna, drc, slack, electrical

The project's own checks in the same run: the four-state reset, the starting
utilization (48.98%) and the scan shift passed (chain 7 holds the 81 ring
flops). The clock check passed at ff and failed at ss in both modes on
insertion alone::

    clocks: func slow core_clk flops 2609 2.855 3.139 3.006 0.285
    CHECK clocks FAIL: func slow: core_clk insertion 3.139 ns at flops, limit 3.000; core_clk insertion 3.090 ns at macros, limit 3.000

Second repair round
-------------------

The base's miss came from repair on placement estimates: the first round
reached +0.030 ns before rerouting and the rerouted wires took it back. A
second round of the same stage (flow/repair_route.tcl with ``REPAIR_ROUND=2``,
``make repair_route2``, commit a6703d8) repairs again on the parasitics that
the first round extracted after its reroute::

    repair_route: before repair: slow setup WNS -0.119 ns TNS -0.119 ns, hold WNS 0.336 ns TNS 0.000 ns
    repair_route: 0 cells inserted, 1 resized, 0 removed, 0 unchanged cells moved
    repair_route: after routing: slow setup WNS 0.040 ns TNS 0.000 ns, hold WNS 0.335 ns TNS 0.000 ns

The finish stage, the views and sign-off of the base then ran again from it
(``make views`` and ``make signoff-run`` at a6703d8 on a copy of this pass's
build, stamps renewed). Setup passes at sign-off with +0.018 ns, hold is
+0.364 ns at ss and +0.054 ns at ff, 112 pins are over the slew limit at ss,
and every other verdict is unchanged::

    SIGNOFF FAIL rans_enc (not signed off): 26 passed; failed: slack; open: antenna, electrical

The slack check fails only because its pending row had nothing left to cover,
so the row is removed for the base. The ECO revision was not built again on
this base, and its setup stays as above until it is.

Revision 2
----------

The ECO stage ran on this base's routed database with the third attempt's
scripts (runs/eco_trial.rst)::

    eco: ECO CELLS added 203, removed 55, resized 13, moved 0, resized and moved 11, added or moved 214
    eco: ECO routed, before its second repair, bank read to update setup slack -1.362 ns
    eco: ECO on extracted parasitics, bank read to update setup slack 0.190 ns
    eco: ROUTER VIOLATIONS 0, antenna nets 746

Sign-off of the ECO revision proved it equivalent to the synthesized netlist
of the patched RTL, the frozen items held, and the cell goal passed at 214
added or moved (203 added, 11 moved, 13 resized, 55 removed) against 300. The
scan shift check passed on the ECO database. Its other verdicts equal the
base's, except DRC::

    FAIL  drc   rule/nwell.2a: 5 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (2386.25, 1348.32), (2393.61, 1565.92), (2382.57, 1576.80) and 2 more
    SIGNOFF FAIL rans_enc-eco (not signed off): 24 passed; failed: crossings, drc, record; open: antenna, slack, electrical

The five nwell spacing faults lie in the east column, where the stage puts
fill back around its new cells. Their cause has not been traced yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (placement 34)
     - Base (placement 37)
     - ECO revision
   * - setup at ss (ns), failing endpoints
     - -0.065, 2
     - -0.127, 1
     - -0.119, 1
   * - hold at ss / tt / ff (ns)
     - +0.225 / +0.115 / +0.049
     - +0.365 / +0.149 / +0.054
     - +0.368 / +0.150 / +0.054
   * - sign-off clock skew / port-register skew at ss (ns)
     - 0.617 / 0.325
     - 0.275 / 0.154
     - 0.273 / 0.154
   * - own check at ss: skew / insertion (ns)
     - 0.642 / 3.580
     - 0.285 / 3.139
     - not run
   * - pins over the slew limit at ss
     - 105
     - 116
     - 107
   * - antenna nets
     - 724
     - 735
     - 746
   * - DRC / LVS
     - clean / clean
     - clean / clean
     - 5 nwell.2a / clean
   * - static IR drop, power
     - 0.79%, 126.2 mW
     - 0.80%, 125.7 mW
     - 0.80%, 126.1 mW
   * - cell area (µm²), rows used
     - 263,503, 68.8%
     - 262,485, 68.8%
     - 263,803, 68.8%

Antennas
--------

The antenna round of the fourth pass, with every cell locked, was stopped at
this pass's landing after 43 router iterations and 3 hours 20 minutes, at 140
violations (801 after iteration 14, 311 after 29, 145 after 39). Each diode
round reroutes every repaired net in full, and the west end of the upper
channel, where the cells cover 86% of the rows, takes most of the iterations.

What stays open
---------------

- Antennas on both revisions (735 and 746 nets).
- Setup on lane 0's divider path on the ECO revision (-0.119 ns). The base
  meets setup (+0.018 ns) after the second repair round, and the ECO has not
  been built on that base yet.
- Slew: record packer nets driven across about 1,000 µm and the banks'
  ``din0`` pins on long single wires at the die edge, where no row stands.
- Clock insertion 3.139 ns at ss against the specification's 3.0 ns.
- The ECO's five nwell spacing faults.
- This pass is not a clean-checkout ``make signoff``.
