Sixth pass: diodes at global routing, slew splits and a clean-checkout make signoff
===================================================================================

This pass is the first ``make signoff THREADS=4 ROUTE_THREADS=6`` from a clean
clone. It started at commit 9add60c and was stopped twice, each time between
stages, to take a fix found on the way: at the start of the antenna stage for
commit 2f5a525 (one antenna round, none in the routed repair stage, and the
ECO's fill over removed cells), and after sign-off for commit d433bbd and
c40ff61 (a setup margin in the routed repair and a third ECO repair).
Every stage before the one that changed kept its stamp, so the stages up to
detailed routing are those of 9add60c, whose scripts for them equal the final
commit's. A preview of the same flow ran on the fifth pass's build from its
tree stage on, and gave the same figures at every stage that both ran with
the same scripts.

.. image:: images/route_sixth.png
   :width: 100%

Antennas
--------

The fifth pass left 741 nets over the antenna ratio (735 by sign-off's count). Three quarters of the
violations are met3 side-area ratios of 400, the limit for a piece of wire
that joins a gate but reaches no diffusion on the layers made so far. That
is the case where a net climbs to met4 between its driver and a gate and
ends on the gate with a met3 run. Over a gate of 0.126 µm² the limit allows
about 30 µm of such met3. The sign-off LEF gives each SRAM input a gate of
0.06 µm², so an SRAM pin allows half that. A diode beside the gate lifts the
limit to about 2,770, and more diodes add little, since the limit rises by
400 per µm² of diffusion above that.

The global routing stage now puts one diode beside each gate that its
routes leave over the ratio, two where the ratio is over 2,500, with every
other cell locked (``insert_gate_diodes`` in flow/antennas.tcl). A diode that
the legalizer puts more than 50 µm from its gate is taken out again. The
router then routes them with everything else::

    [INFO ANT-0002] Found 802 net violations.
    global_route: antennas: 1299 diodes for 1062 gates
    global_route: antennas: 1046 diodes placed, 253 without a site within 50 um taken out
    [INFO ANT-0002] Found 254 net violations.
    global_route: slow setup WNS -0.231 ns TNS -0.317 ns, hold WNS 0.471 ns TNS 0.000 ns

repair_antennas on a global route of the same database put 2,706 diodes on
its 1,065 gates over the ratio.
The detailed route took the 1,046 diodes as placement 37 had routed without
them, 0 violations after 22 iterations in 33 minutes (fifth pass: 29
iterations, 39 minutes)::

    Violations after iterations 0 to 9:  14,141  7,961  7,441  1,762  671  430  355  341  294  265
    Violations after iterations 10 to 21:  159  80  35  34  34  34  4  4  2  2  2  0

The antenna stage's round after routing works the same way on the routed
wires, and reroutes only the nets that got a diode::

    antenna: round 1 on 298 nets
    antenna: round 1: 221 diodes inserted on 135 nets, their wires destroyed
    antenna: ROUTER VIOLATIONS 0, antenna nets 181

A second round (30 diodes on 18 nets) left the router at 394 violations
after seven iterations, at the west end of the upper channel (x 74 to 87 µm,
y 1,162 µm), and was stopped. A round in the routed repair stage, on 29 nets,
stopped at 327 after eight iterations there and beside the clock root (x 1,550 to 1,650 µm, y 500 to
600 µm), the two densest spots of the rows. The flow therefore takes one
round after routing (``ANTENNA_ROUNDS`` 1) and none in the repair stage.

Of the 196 gates still over the ratio after the round, 153 are SRAM inputs.
Each lies 50 to 465 µm from the nearest row (38 of them over 450 µm, 34 of
those on the banks), so no diode or buffer can stand within
the length that a 0.06 µm² gate allows, and 117 of them are over a ratio
that a diode cannot lift. Of the 43 others, 28 lie in the two dense spots (18 of
them found no free site within 50 µm), and 12 are over the ratio that a diode
lifts. Clearing the SRAM inputs needs rows, or at least diode
sites, along the macros' pin edges, which is a floorplan change.

Two other repairs were tried at global routing and dropped. ``repair_antennas
-jumper_only`` put 147 jumpers on 132 nets (802 to 698 nets) and left the
router's data unusable for the next step (EST-0005). Diodes from
repair_antennas itself were the attempt of placements 30 and 35.

Slew
----

The fifth pass ended with 116 pins over the slew limit at ss on 44 nets. Their
routed wires are up to 2.75 times their half-perimeter (the record packer's
select ``u_record_packer/net9426``: 1,060 µm across, 2,016 µm routed, 0.42 pF,
2.02 ns at ss behind a buf_6, where global routing estimated 1.19 ns), and
repair_design on the routed database sizes such drivers but does not buffer
them, because it buffers on estimated wires. A global route of the fifth
pass's final database gave those 44 nets 0.65 to 1.68 ns, and 293 nets in all
over 1.05 ns.

Repair at global routing with a slew margin of 30% put the whole design at
-4.9 ns of setup after its second round, and a maximum wire length of 700 µm
inserted 1,036 buffers and gave -4.1 ns, since the buffers along wires over the
macros are legalized up to hundreds of micrometres away. Both were dropped.
The routed repair stage now splits each net that is still over the limit on
its extracted wires with a buf_6 halfway to its slow loads, which drives the
loads nearer to it than to the driver (``split_slow_nets`` in
flow/repair_route.tcl). On the fifth pass's database it split 45 nets and the
rerouted design had 1 slew violation, none after the second round. On this
pass::

    repair_route: before repair, 225 slew, 17 capacitance and 0 fanout violations
    repair_route: 39 nets over the slew limit split by a buffer
    repair_route: 42 cells inserted, 27 resized, 0 removed, 0 unchanged cells moved
    repair_route: after routing, 11 slew, 0 capacitance and 0 fanout violations

and the second round resized one cell and left none.

Repair on the routed database
-----------------------------

The first sign-off of this pass (commit 2f5a525) missed setup by 0.013 ns on
one endpoint, ``m_code_tready`` to ``u_word_merger/m_code_tdata[4]_reg``,
where the flow had read +0.001 ns, and the ECO revision missed by 0.019 ns on
the bank read of ``u_model/bypass_word[0][53]_reg``, where the ECO's second
repair had read +0.178 ns before the nets it changed were routed and
extracted. The routed repair stage now works to a setup margin of 0.05 ns
(commit d433bbd), and the ECO repairs a third time on its extracted final
wires (commit c40ff61). The two rounds of the routed repair then end at::

    repair_route: after routing: slow setup WNS 0.001 ns TNS 0.000 ns, hold WNS 0.331 ns TNS 0.000 ns
    repair_route: after routing: slow setup WNS 0.061 ns TNS 0.000 ns, hold WNS 0.331 ns TNS 0.000 ns

On the preview's base, without the margin, the third ECO repair took the
update paths from -0.019 to +0.116 ns extracted. On this pass's base they
stood at +0.132 ns before it::

    eco: ECO routed again, before repair, bank read to update setup slack 0.132 ns at u_model/bypass_word[0][25]_reg/D
    eco: ECO CELLS added 210, removed 55, resized 12, moved 0, resized and moved 6, added or moved 216
    eco: ECO on extracted parasitics, bank read to update setup slack 0.219 ns at u_model/bypass_word[0][34]_reg/D

The ECO's count includes its 7 diodes, which sign-off does not count as
logic cells. ``make eco-timing`` on the final databases gives the
bank-read-to-update paths before and after the ECO, in the functional mode at
ss on extracted parasitics::

    eco_timing: base func slow bank read to update setup slack 0.878 ns at u_model/bypass_word[0][51]_reg/D
    eco_timing: eco func slow bank read to update setup slack 0.219 ns at u_model/bypass_word[0][34]_reg/D

Sign-off
--------

Sign-off of the final files (commit cf61a22 for the pending rows)::

    OPEN  antenna      0 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF OPEN rans_enc (not signed off): 28 passed; open: antenna

    OPEN  antenna      0 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       17 of 19 items passed
    SIGNOFF FAIL rans_enc-eco (not signed off): 28 passed; failed: record; open: antenna

The ECO's record failed on its cell counts, 209 cells added or moved against
the 214 recorded from the fifth pass and 12 resized against 13.
``signoff run --record`` then renewed runs/signoff.csv for both revisions on
the same files, which gave::

    SIGNOFF OPEN rans_enc (not signed off): 27 passed; open: antenna
    SIGNOFF OPEN rans_enc-eco (not signed off): 28 passed; open: antenna

The record check does not run under ``--record``, so each count leaves it
out. The project's own checks in the same run:
four-state reset, starting utilization (48.98%) and the scan shift through all
eight chains of both revisions passed, and the clock check failed at ss on
insertion alone (see Clock insertion).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass, base
     - Sixth pass, base
     - Sixth pass, ECO revision
   * - setup WNS at ss (ns)
     - +0.018
     - +0.055
     - +0.061
   * - hold WNS at ss, tt, ff (ns)
     - +0.364, +0.149, +0.054
     - +0.384, +0.144, +0.051
     - +0.388, +0.144, +0.052
   * - pins over the slew limit at ss
     - 112
     - 0
     - 0
   * - nets over the antenna ratio
     - 735
     - 187
     - 187
   * - DRC (kit deck), LVS
     - clean, clean
     - clean, clean
     - clean, clean (fifth pass: 5 nwell.2a)
   * - cells added or moved by the ECO (limit 300)
     - 214
     - n/a
     - 209 (203 added, 6 moved; 12 resized, 55 removed)
   * - static IR drop, worst rail
     - 0.80%
     - 0.79% (14.1 mV)
     - 0.79% (14.2 mV)
   * - port-register skew at ss (ns)
     - 0.154
     - 0.152
     - 0.155
   * - placed cells, cell area (µm²)
     - 36,082, 262,494
     - 37,386, 266,069
     - 37,541, 267,440
   * - clock insertion at ss, own check (ns)
     - 3.139
     - 3.106
     - tree of the base

Clock insertion
---------------

Insertion at ss is 3.106 ns at the registers against the specification's
3.0 ns (fifth pass 3.139 ns). The clock pin sits on the south edge at
x = 1,555 µm, 533 µm below the first row, where the root buffer stands. On
the fifth pass's routed database the pin's wire takes 0.109 pF and 0.37 ns,
and the root sees 0.47 ns of slew. A
tree with spokes of at most 8 leaves in place of 16 made the registers' mean
arrival 0.41 ns later after the tree stage (3.31 ns), since the head then
drives 29 spokes, and was dropped. A clock pin that faces a row would save
most of the pin's wire, and is a change of the floorplan and the pin list.

Not run or not checked
----------------------

- The ECO's antenna round diodes only its own nets, and the nets that its
  last repair routes again are not repaired for antennas.
- No release run was made.
