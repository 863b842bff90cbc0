Compact lane fences
===================

Placement 13 was taken into detailed routing once, by ``make signoff`` on a
clean clone of commit f7a6acb (eight threads). Global routing there gave the
same figures as the record of the east end (-3.65 ns after repair, 3,690 of
overflow). The router did not converge, and the run was stopped during its
fifth iteration, after 70 minutes:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 61,897
     - 53,097
     - 48,398
     - 39,134
   * - Minutes
     - 7.0
     - 8.5
     - 8.9
     - 26.2

Of the 39,134 violations left after iteration 3, 20,652 are met1 shorts and
7,708 met2 shorts, the signature of cells packed too densely for their pins
rather than of a few crowded channels. The lane fences start at 60% and reach
about 85% after repair. No later stage, sign-off run or ``make signoff`` result
exists for this placement.

Why placed timing misleads
--------------------------

Placed timing of placement 13 was +0.26 ns and global-route timing -5.08 ns.
Placement parasitics take every signal wire at met2's capacitance. On the
global-route database of placement 13, the wire capacitance from global routing
was 1.84 times the placement estimate, and nearly the same in each band of net
size (2.27 below 5 fF, 1.66 from 5 to 20 fF, 1.79 from 20 to 100 fF, 1.84
above). A trial with the estimate scaled to the routed value (0.25 fF/µm) made
timing-driven global placement inflate the cells by 20.2% instead of 4.9%, the
placer diverged, and legalization carried cells up to 822 µm. Detailed placement
ended at -17.40 ns and the trial was stopped at the clock tree. The estimate
stays at met2's values, and placements are judged on global-route parasitics.

The worst path of placement 13 on global-route parasitics runs through lane 1's
divider rows, 25 levels of mostly nand2_1, and ends on a buffer that drives
0.506 pF with a slew of 2.17 ns. That load is wire across lane 1's fence, which
is 1,982 µm long and 43.5 µm high (review finding F6).

Trials
------

Each trial starts from the frozen netlist (32,630 cells, 198,940 µm²), at four
or eight threads, none committed. Slack is at ss in the functional mode.

Placement 18 moves slice 3 into the middle row (MX, port 1 down) and lane 1's
reverse buffer to the east end of the bottom row (MY, read port up), with 60 µm
between the bottom-row macros and 30 µm side keep-outs. The middle row then
ends 268 µm short of the east edge, and both lanes are fenced in that east
block (268 x 620 µm, lane 0 above lane 1) instead of in strips. The lower
channel keeps no rows. With ``s_ret`` and ``m_code`` beside the bottom row's
40 µm east gap, the return unpacker and the word merger were strung along that
gap and detailed placement ended at -12.06 ns. The first global route gave
-28.4 ns and the trial was stopped.

Placement 19 is placement 18 with every east pin in the top row's east gap.
Placed +0.32 ns, -1.25 ns after the tree, -7.06 ns (TNS -754 ns) at the first
global route with 13,107 of overflow. Repair on global-route parasitics reached
-0.96 ns (TNS -12.6 ns) before legalization, which then failed (DPL-0036) on
three of lane 0's wire buffers. The overflow lay at the east end: about 3,100 in
the top row's east gap under the east pins, and about 7,700 around lane 1's
reverse buffer and the south end of the lane block, where that buffer's write
data pins now face the south edge.

Placement 20 is placement 19 with ``s_ret`` and ``m_code`` beside the lanes.
Detailed placement ended at -13.25 ns, -4.51 ns after the tree, and it was
stopped.

Placement 21 keeps placement 13's macro rows but stands the slices 60 µm apart,
which widens the pocket east of them to 268 µm, and fences lane 1 there
(268 x 327 µm, under its reverse buffer's read port). Lane 0 keeps its strip
in the upper channel.

.. image:: images/placement21.png
   :width: 100%

.. list-table:: Placement 13 against placement 21 at the global route stage
   :header-rows: 1

   * - Figure
     - Placement 13
     - Placement 21
   * - Placed WNS
     - +0.26 ns
     - -0.00 ns
   * - After the tree (placement parasitics)
     - +0.04 ns
     - +0.10 ns
   * - First global route
     - -5.08 ns, TNS -1,290 ns
     - -3.51 ns, TNS -524 ns
   * - After one repair round
     - -3.65 ns, TNS -368 ns
     - -1.88 ns, TNS -146 ns
   * - Worst endpoints in lane 1
     - -3.65 ns, 161 failing
     - -0.93 ns, 29 failing
   * - Worst endpoints in lane 0
     - -2.12 ns, 127 failing
     - -1.88 ns, 166 failing
   * - Worst endpoints in the record packer
     - -2.39 ns, 89 failing
     - -0.62 ns, 21 failing
   * - Overflow, first route and final
     - 1,595 and 3,690
     - 14,232 and 14,462
   * - Antenna violations after repair
     - 1,091
     - 1,272

Lane 1 in a compact fence takes 2.7 ns off its worst path, and the block's
worst path moves to lane 0's strip. The overflow grew ninefold, and it lies at
the east end: about 7,100 in the east gaps of the top and middle rows (ring
node, register bank, return unpacker and lane 0's east end) and about 4,500 in
the pocket's south part, where the record packer and the word merger now stand
below lane 1 beside their pins.

Placement 22 is placement 21 with the ring pins over the gap between banks 0
and 1, ``m_rec`` beside the top row's east gap and lane 0's fence run to the
east edge, to take the register bank, the ring node and the record packer out
of the crowded east end. The units left outside the fences no longer fitted:
global placement warned that its target density was too low for the free area
(GPL-0302), repair then inserted 30,821 buffers in 14,531 nets, the design area
reached 95% and placed timing -29.13 ns. It was stopped.

Placement 23 is placement 21 with every macro gap 60 µm and every side
keep-out 30 µm, to widen the east gaps. The core became 2,296.8 x 1,596.6 µm
(aspect 1.44) at 51.17% starting utilization, since the height steps left no
closer fit to 48% at that width. Placed -0.06 ns and -0.02 ns after the tree,
but the first global route gave -10.11 ns with 58,016 of overflow (59.8% of the
resources), so the 40 µm keep-outs are worth their routing tracks. It was
stopped.

Placement 24 is placement 21 with the lower channel cut to its keep-outs and
15 µm of rows and every further row given to the upper channel, since lane 1 no
longer needs the lower channel, so that lane 0's strip shortens from 1,357 to
1,031 µm. With only the keep-outs (70 µm) the grid failed (PDN-0179, a 4 µm
channel left between the straps). At 85 µm global placement raised lane 0's
target density to 0.76 and lane 1's to 0.71 (GPL-0302), repair then inserted
34,862 buffers and placed timing was -31.31 ns. It was stopped.

Flops outside the fences
------------------------

The scan stage swaps every flop for its scan twin by building a new instance,
and the new instance does not join its lane's fence. In every placement so far
about 509 flops of each lane were therefore placed freely. Global placement of
placement 13 counts 54,370 µm² of movable cells in lane 0's fence of
83,424 µm², and it charges 14,385 µm² of fixed cells to each region (the taps
of the whole core, where lane 0's fence holds 1,486 µm²), so it reports 78.8%
and raises the fence's target density to 0.79.

Placement 25 keeps each scan flop in its group. Lane 0's movable area rose to
66,507 µm², the fences stood at 96.3% and 92.1%, and detailed placement ended
at -26.84 ns. It was stopped, and the swap was left as it is until the fences
are sized for the scan netlist (review finding F10).

Placement 26 is placement 21 with the flops kept in their groups and the fences
sized on the scan twins' area at 55%, so that global placement reports about
the same fence utilization as for placement 13 (78.0% and 74.9%). Lane 0's
strip grew to 1,569 µm. Global placement ran to its iteration limit with the
overflow near 0.88 and stopped with a step length of Inf or NaN (GPL-0305).
Placements 22, 24 and 26 show the same run-away, while placements 13 and 21
diverged near iteration 385 and were taken back to their best snapshot at an
overflow of 0.195, so global placement never reaches its overflow target on
this floorplan.

To find whether the fences hold global placement back, placement 13 was placed
once more without them (commit 0e38883 with the two fence calls left out).
Global placement then reached its overflow target of 0.10 at iteration 490
without diverging, at 65.4% utilization, and the stage ended at -3.28 ns
(+0.35 ns with the fences), since the lanes spread. The fences, at the density
that global placement charges them, are what stops it short of its target.

Result
------

Every compact lane fence tried so far (placements 19 and 21) cut setup on
global-route parasitics by 1.8 to 3.5 ns, and every one concentrated routing
demand at the east end, where the streams' pins, both reverse buffers' write
ports and the lanes meet. Neither is routable. Narrower keep-outs (placement 23)
overflowed the whole block. Placement 13 stays the flow's floorplan, and no
trial was committed. The next floorplan must give the east end routing room as
well as compact lanes. Not tried yet: lane 1 in the widened pocket with the
record packer and the word merger moved out of it on its own. Why placements 22 and 24
ran away where placements 13 and 21 reverted is not yet understood.
