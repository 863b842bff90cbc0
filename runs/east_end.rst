The east end
============

The first full pass stopped in detailed routing because global routing of
placement 9 had left 11,122 of overflow at the east end of the block. Placements
11 to 13 changed the floorplan there, one cause at a time, and were judged at
global routing. All three start from the netlist of commit 1121984 (32,630
standard cells, 198,940 µm²).

.. image:: images/placement13.png
   :width: 100%

Cause
-----

Counting placement 9's overflow by region showed 6,150 of the 11,026 entries
over lane 1's reverse buffer, with a capacity of zero, and most of the rest in
the middle row's east gap and the east ends of both channels. The router had
run out of room in the gap and crossed the macro. Three things loaded the gap:

* The reverse buffers stood in FS, which puts their write ports' side pins
  (address, select, write enable) on their west sides, 683 µm from the return
  unpacker in the east gap, and the write data on their north edges well west
  of it. Lane 0's read address pins faced the east edge column.
* The lane 0 reverse buffer stood against the east edge, so the top row had no
  east gap, and the ring node and the register bank took the upper channel's
  east end.
* The record packer did not fit beside its pins and was placed in the pocket
  east of the slices, so its 64 outputs climbed back through the gap to the
  ``m_rec`` pins beside the middle row.

Changes
-------

Placement 11 turned both reverse buffers R180. Their read ports still face the
lanes' channels, the write port's side pins face the east edge, and the read
address pins face the gap west of each buffer. It also put the ``m_rec`` pins
beside the upper channel's east end and sized the reserve east of lane 0 for
the whole record packer (331 µm). That reserve pushed lane 0's fence west over
banks 1 and 3's read data, and placed timing fell to -0.36 ns.

Placement 12 packs the top row from the west like the middle row, so lane 0's
buffer stands over lane 1's and every macro row ends in an 80 µm east gap. The
ring pins moved over the top row's east gap, with the ring node under them,
and the rows of that gap count against the reserve, which fell to 145 µm. The
core sizing also changed: the row area jumps with the core height (397,042 µm²
at 1,610.24 µm, 416,227 µm² one step higher, which is 47.8%), so the flow now
takes the height whose rows come nearest 48% from above.

Placement 13 (this commit) puts ``m_rec`` beside the pocket together with
``m_code``, since placement 12 still placed the record packer there, and sizes
the reserve east of lane 0 from the register bank, which spreads from the top
row's east gap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 9
     - Placement 11
     - Placement 12
     - Placement 13
   * - setup WNS after detailed placement (ns)
     - +0.443
     - -0.362
     - +0.299
     - +0.261
   * - bank read to update, lane 0, lane 1 (ns)
     - +0.443, +1.636, +1.260
     - +0.058, +0.188, -0.061
     - +0.299, +1.718, +1.167
     - +0.261, +0.814, +1.229
   * - cell area after detailed placement (µm²)
     - 247,357
     - 248,761
     - 245,062
     - 243,836
   * - global route trial, 50 rounds, no tree: overflow
     - 14,632
     - 7,819
     - 1,406
     - not run
   * - setup after the tree, ss (ns); hold ss / ff (ns)
     - +0.013; +0.266 / +0.088
     - not run
     - +0.022; +0.343 / +0.078
     - +0.027; +0.356 / +0.095
   * - global route stage, 10 rounds: overflow
     - 11,122
     - not run
     - 2,682
     - 1,586
   * - setup on global-route parasitics, ss: WNS / TNS (ns)
     - -5.97 / -1,351
     - not run
     - -5.71 / -2,077
     - -7.32 / -1,592

Placement 13's global route stage ends with::

   Total          1019895        468284           45.91%            12 /  9 / 1586
   global_route: slow setup WNS -7.324 ns TNS -1591.662 ns, hold WNS -0.439 ns TNS -24.506 ns

By region its overflow lies in the lower channel (460, lane 1's own nets),
in the upper channel (415, lane 0's), over lane 1's buffer (399) and at the
east ends (192). The east gap no longer carries most of it: what is left comes
from the lanes' own wiring in their fences at 60%.

What stays open
---------------

Overflow is not zero and setup on global-route parasitics is far from met, so
detailed routing was not started on either placement. A global route of
placement 12 with path counts by unit gave the failing endpoints as lane 1
(202), lane 0 (149), model to record packer (140) and the model (102), with the
worst paths into the record packer (-5.20 ns) and along lane 1's divider rows
(-4.38 ns). A review of the change (findings F6 to F9 in the design review)
traced them to the floorplan: lane 1's fence is 1,982 µm long and 43.5 µm of
rows high, so its three-cycle loop spans the die; the record packer stands in
the pocket, 3.7 mm of route from the model's record registers; the reserve
east of lane 0 does not hold the register bank, which spreads over both east
gaps and the pocket; and several stream ports have no register within 100 µm.

Placement 16, lane 1 in the pocket
----------------------------------

To shorten lane 1's loop (review F6), placement 16 fenced lane 1 into one
rectangle over the pocket and the lower channel above it, 186.6 x 561 µm
with 104,388 µm² of rows (51% of them for lane 1's cells), and moved the
``m_rec`` and ``m_code`` pins beside the middle row with ``s_ret``, so that
the record packer and the word merger would stand in the middle row's east
gap. Placed timing was -0.99 ns (the filler's write data into slice 3, which
lost its place in the pocket), with +0.29, +0.67 and +1.33 ns on the bank read
path, lane 0 and lane 1. The route trial failed badly::

   Total          1020140        669414           65.62%            26 / 23 / 47103
   worst slack max -15.763

Of that overflow 11,303 lay over lane 1's reverse buffer and 4,525 in the
lower channel, where the word merger had spread, and only 1,083 in the pocket
itself; the rest lay around the east gaps. The run moved two things at once
(lane 1 and the stream units' pins), so it does not show whether a compact
lane 1 routes in the pocket alone. Placement 7 had overflowed there too. The
change was dropped and placement 13 stands.

Repair on global-route parasitics
---------------------------------

Placement 13's setup on global-route parasitics (-7.78 ns before antenna
repair) came mostly from weak gates left driving long routed wires: the
worst path, into lane 1's divider rows, ran through a ``nor2_1`` driving
0.32 pF with 9 ns of slew. The placement estimate had not seen the detours.
Repair on global-route parasitics was tried in two ways on placement 13's
tree-stage database:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at ss (ns)
     - Overflow
   * - first route (old tree)
     - -7.78 / -1,637
     - 1,586
   * - repair_design with incremental routing open
     - no progress in 40 minutes, stopped
     -
   * - repair_design without incremental routing (3 minutes)
     - -3.66 / -660
     -
   * - repair_timing (2 minutes)
     - -1.81 / -91
     -
   * - legalize and route again
     - -4.63 / -593
     - not recorded

The stage now repairs once on global-route parasitics without incremental
routing, legalizes with the clock tree locked and routes again. With the new
clock tree (runs/clock_tree.rst) on placement 13 it gives:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at ss (ns)
     - Hold WNS ss / ff (ns)
     - Overflow
   * - first route
     - -5.08 / -1,290
     - +0.320 / +0.008
     - 1,595
   * - one repair round, routed again
     - -4.43 / -237
     - +0.032 / -0.107
     - 3,690
   * - after one antenna round (stage result)
     - -3.65 / -368
     - +0.076 / -0.090
     - 3,690

Cell area rose to 284,700 µm². A second repair round (with hold repair)
reached -3.39 / -220 ns but raised the overflow to 5,695 and then could not
legalize (DPL-0036), and a second antenna round after the repair could not
legalize its diodes either, so the stage keeps one of each; 1,091 antenna
violations are left for the routed wires. Each repair round adds cells to the
lanes' fences, which are already where the overflow lies, so repair trades
overflow for slack here. The worst paths after repair are lane 1's divider
rows (review F6).

A clean-clone ``make global_route`` of commit 69c4090 (eight threads, 17
minutes from synthesis) reproduced these figures exactly: +0.26 ns placed,
+0.040 ns after the tree, -3.648 ns and 3,690 of overflow at global
routing. Routing that database again with path counts by unit gave -3.26 ns
(TNS -424 ns) and these failing endpoints at ss:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ns)
   * - lane 1, lane 1 (divider rows)
     - 177
     - -3.26
   * - model, record packer
     - 105
     - -3.09
   * - lane 0, lane 0
     - 59
     - not listed
   * - reciprocal table, lane 0
     - 53
     - not listed

Lane 1's loop (F6) and the record path (F7) remain the causes.
