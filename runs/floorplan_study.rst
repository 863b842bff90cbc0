Floorplan study
===============

The floorplan of rans_enc now stands the reciprocal slices in the middle macro
row, between the two lanes, and the banks in two columns at the west of the top
and bottom rows. No cell is fenced. Each channel keeps a band of rows in its
middle, and a 170 µm east column carries the stream pins and both reverse
buffers' write ports. Signal wires are estimated on met3 before global routing.
Placement 34 of this floorplan, the flow as committed, keeps the model's
0.8 ns reserve for revision 2 and misses setup by 0.221 ns on global-route
parasitics, with 217 of overflow, and went into detailed routing.

Every candidate below starts from the frozen netlist (32,630 cells, 198,940 µm²)
with the scan swap keeping each flop in its lane's fence where a fence exists
(review finding F10). All ran at four threads, the flow's stage scripts run one
after another on a build folder of their own. Slack is the functional mode at
ss, on placement parasitics up to the tree and on global-route parasitics after.
Overflow is the global router's total after its rip-up rounds.

Candidates
----------

**Placement 27: lanes fenced in taller channels (arrangement of placement 13).**
The top row holds banks 0 and 1 and lane 0's reverse buffer, the middle row
banks 2 and 3 and lane 1's buffer, the bottom row the four slices. The channels
grow to 180 µm, and each lane is fenced at full channel height in the east part
of its channel (about 950 x 114 µm, sized on the scan netlist at the rows'
average density of 0.523). West of the lanes the upper channel keeps a band of
19 rows for the model and the lower channel none. Global placement converged
(the placer counted the fences at 73% and 74%) and the tree left -1.52 ns, and
the first global route overflowed by 16,514 and lost 19 ns. The overflow sits at
lane 1's west end, where the gaps between bank 3 and lane 1's buffer and between
slices 2 and 3 meet the lower channel, and all along the east column. Lane 0
still reads port 0 of the slices from across the die: the cell growth record
(runs/cell_growth.rst) puts the largest buffer trees of placement 13 on exactly
those 32 nets.

**Placement 28: slices in the middle row, lanes fenced.** The slices move
between the lanes so that each lane lies between its reverse buffer's read port
and its own port of every slice. Global placement did not converge: the top
level's overflow rose from 0.23 to 0.86 after its first virtual repair and stood
there until the 5,000-iteration limit (GPL-1010), with timing-driven placement
(-28.37 ns after repair) and without it (0.58 at the limit).

**Placement 29: arrangement of placement 13, no fences, wide east column.** The
channels are 150 µm, the east column 170 µm, and each channel keeps an equal
band of 21 rows. Placement converged (-3.14 ns), the tree met +0.009 ns, and the
first global route overflowed by 23,619 (-8.31 ns). The run was stopped there.

**Placement 30: slices in the middle row, no fences, wide east column.** The
arrangement of placement 28 with the rows of placement 29. Placement converged
at iteration 472 (-0.97 ns), detailed placement gave -0.04 ns and the tree
+0.115 ns. The first global route used 34.7% of the capacity with 867 of
overflow, and lost 4.27 ns. After one repair round the route had 932 of overflow
and -1.10 ns. Antenna repair on the global route then inserted 4,408 diodes and
left -2.34 ns, all on the model's read paths from bank 0 across the slice row.

**Placement 31: placement 30 with two repair rounds and no antenna repair at
global route.** From placement 30's tree database. The second round took the
worst slack from -1.10 to -1.94 ns: repair at the estimate of one route loses on
the next route what it gained, on the same paths.

**Placement 32: placement 31 with every signal wire estimated on met3.** Global
routing of placement 13 gave 1.84 times the capacitance that met2 estimated, so
repair before routing left weak gates on wires that global routing then made
long. With met3's capacitance (0.215 against 0.136 fF/µm) timing-driven
placement converged at iteration 462 (-1.53 ns), the tree met +0.054 ns, and the
first global route lost only 0.92 ns, with 104 of overflow at 28.1% usage.
After two repair rounds: -0.046 ns, 136 of overflow, hold met at ss and ff.

::

    [INFO GRT-0096] Final congestion report:
    Total          1220310        345937           28.35%             2 /  6 / 136
    global_route: repair round 2: slow setup WNS -0.046 ns TNS -0.090 ns, hold WNS 0.420 ns TNS 0.000 ns
    global_route: repair round 2: fast setup WNS 3.928 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns

The overflow left lies in single GCells along the top edge of banks 2 and 3,
where their read data leaves the macro (``u_bank3.port1_read_data[23]``,
``[24]``).

**Detailed route of placement 32, stopped.** The router ran unbounded at eight
threads and converged: 20,158, 13,566, 13,018 and 4,617 violations after
iterations 0 to 3 (4.3 minutes an iteration), met1 shorts and spacing first
(2,702 and 1,299 of the 4,617). It was stopped in iteration 4, since placement
32 lacked the revision-2 reserve that its review asked for (finding P1).

**Placement 33: placement 32 with the flow's revision-2 reserve.** Every stage
from global placement on times the model's 128 update registers with 0.8 ns
more setup uncertainty (flow/reserve.tcl). The tree met +0.044 ns, the first
global route lost 0.93 ns with 88 of overflow, and two repair rounds left
-0.139 ns (TNS -0.33 ns), lane 0's divider rows the worst. The model's paths
have +0.04 ns with the reserve, so 0.84 ns for revision 2.

**Placement 34: placement 33 routed with met1 and met2 kept for the pins.** The
met1 shorts of placement 32's route point at global routing's use of met1 in
the row bands while met3 and met4 stood three quarters empty. The layer
adjustments rise from 0.45, 0.35, 0.1 and 0.1 to 0.6, 0.45, 0.2 and 0.15 on
met1 to met4, from placement 33's tree database. The first route lost 1.43 ns
with 263 of overflow at 36.6% of the smaller capacity; two repair rounds left
-0.221 ns (TNS -1.01 ns), 217 of overflow, and -0.049 ns of hold at ff, which
the routed stages repair. Placement 34 went into detailed routing.

**Detailed route of placement 34.** At eight threads the router converged to 0
violations after its 35th iteration (13,869, 7,775, 7,147, 1,932 and 606
after iterations 0 to 4, 189 after iteration 9, and 3 from iteration 16, three
met1 faults beside lane 0's cells at x = 1,592 to 1,605 µm). The stage
then found 721 nets over the antenna ratio, and its first antenna round
inserted 2,697 diodes, which moved enough cells to put the router back at
40,572 violations (21,548, 19,193 and 13,132 after the next iterations). The
run was stopped there, 55 minutes in, since every antenna round would cost
another such route.

**Placement 35: placement 34 with antenna repair at the end of global routing.**
The flow now inserts the diodes before detailed routing. A repair round after
them stopped with EST-0104 (inconsistent parasitics state), even on a fresh
global route, so antenna repair is the stage's last step, as it was up to
placement 30. It inserted 3,910 diodes and left 208 nets over the estimated
ratio; setup went from -0.221 to -0.485 ns (TNS -10.5 ns), hold at ff to
-0.082 ns, and the overflow stayed at 217. The clean-clone ``make signoff`` of
commit 18e5dd1 gave the same figures at global route and went on from there
(runs/third_full_pass.rst). A trial that ran repair_design and repair_timing
once more after the antenna repair, with the parasitics estimated afresh in
between, stopped with the same EST-0104 in repair_design. In a session of its
own, on placement 35's global-route database, the same round ran (placement
36): setup went from -0.679 to -0.008 ns before legalization, and to -0.503 ns
(TNS -2.97 ns, from -8.20) once legalized and routed again, with hold at
-0.030 ns at ss and -0.138 ns at ff. Rerouting took back most of what the
round gained on the worst path, as in placement 31, so the stage was not added
to the flow.

.. list-table:: The candidates at global route
   :header-rows: 1

   * - Placement
     - 27
     - 28
     - 29
     - 30
     - 32
   * - Slices
     - bottom row
     - middle row
     - bottom row
     - middle row
     - middle row
   * - Lane fences
     - yes
     - yes
     - no
     - no
     - no
   * - Die (µm)
     - 2,406.7 x 1,778.9
     - 2,406.7 x 1,778.9
     - 2,501.9 x 1,721.8
     - 2,501.9 x 1,721.8
     - 2,501.9 x 1,721.8
   * - Starting utilization
     - 48.74%
     - 48.22%
     - 49.04%
     - 48.98%
     - 48.98%
   * - Global placement
     - converged
     - limit reached
     - converged
     - converged
     - converged
   * - Setup after the tree (ns)
     - -1.52
     - not reached
     - +0.009
     - +0.115
     - +0.054
   * - First global route: overflow, setup (ns)
     - 16,514, -18.95
     - not reached
     - 23,619, -8.31
     - 867, -4.27
     - 104, -0.92
   * - After repair: overflow, setup (ns)
     - 31,195, -25.35
     - not reached
     - not run
     - 932, -1.10 (-2.34 after antenna repair)
     - 136, -0.046
   * - Read to update (ns)
     - -3.82
     - not reached
     - not measured
     - -2.34
     - +0.338
   * - Cell area at global route (µm²)
     - 300,740
     - not reached
     - not reached
     - 280,531 (with 4,408 diodes)
     - 267,516
   * - Lane 0 and lane 1 flops, 5% to 95% span (µm)
     - 910 x 103, 887 x 104
     - not reached
     - not measured
     - 1,431 x 639, 2,062 x 55
     - 1,408 x 338, 2,051 x 74

Cell area is the design area less the macros (2,520,323 µm²). Placement 32 has
grown 34.5% over the synthesized netlist at global route, without antenna
diodes, which detailed routing adds.

What decided it
---------------

Fences failed in both arrangements: with the slices at the bottom they put
lane 1's densest part where the gaps cross the lower channel, and with the
slices in the middle global placement never converged. Without fences the
arrangement decides, and with the slices between the lanes the first global
route used a third less capacity than with the slices at the bottom (34.7%
against 53.0%), at the same outline and rows. The lanes still spread along
their channels, since every lane reads all four slices, and lane 1's flops span
2 mm of the upper channel; their paths met on global-route parasitics all the
same. The banks' read paths are now the slowest in the block: bank 0's data
crosses the slice row through the west edge channel.

Placement 33, not finished, moved the slices east to open a pocket at the west
end of the middle row for the model; it was stopped in global placement when
placement 32 met setup.

Not yet checked: the bank-read-to-update slack with the revision-2 update
applied (the trial ECO), hold at tt, the shift mode on global-route parasitics,
and the clock tree's skew on routed wires.

.. image:: images/placement32.png
   :width: 900

.. image:: images/placement27.png
   :width: 700
