Clock tree on routed wires
==========================

This record measures the core clock tree of placement 34 on its detailed
route, finds why it misses the specification's skew and insertion there, and
changes the tree stage and global routing so that the tree is balanced on the
routes that the detailed router follows. Every figure is the late arrival at
the core_clk registers in the functional mode, with the ss_100C_1v60 or
ff_n40C_1v95 cells, the flow's SDC and propagated clocks, unless the text
says otherwise. Skew is the spread over the 2,609 registers and insertion
the latest register, as in checks/clocks.tcl.

The new tree has not been routed in detail. Its figures come from the tree
stage and from the global routes that the global routing stage saves, which
predicted the routed tree of placement 34 within 0.03 ns (see below).

The current tree on its detailed route
--------------------------------------

The unbounded detailed route of placement 34 (its global route and tree
unchanged, 0 router violations after 35 iterations) was checked with ``checks/clocks.tcl`` in
the functional mode at both corners::

   clocks: func slow core_clk flops 2609 2.939 3.579 3.242 0.640
   clocks: func slow core_clk macros 20 2.259 3.492 2.835 1.233
   CHECK clocks FAIL: func slow: core_clk skew 0.640 ns over 2609 registers, limit 0.500; core_clk insertion 3.579 ns at flops, limit 3.000; core_clk insertion 3.492 ns at macros, limit 3.000
   clocks: func fast core_clk flops 2609 1.039 1.290 1.158 0.251
   CHECK clocks PASS

The SRAM pins keep their plan at both corners. The banks arrive 0.26 to 0.38 ns
earlier than planned at ss, and the other SRAM pins lie between 0.22 ns early
and 0.25 ns late (slice 0's clk0).

Sign-off was not run on this database, because it has no extracted views. In
place of sign-off's port-register skew, the midpoint of early and late
arrival was taken at the 778 registers that a data port reaches through
logic, and compared with the mean of those midpoints. The worst lies 0.300 ns
after the mean at ss (``u_return_unpacker/buffer_write_record0[11]_reg``)
and 0.125 ns before it at ff. This set is wider than sign-off's, so the
figure is an estimate only.

Cause
-----

Calibration
~~~~~~~~~~~

The clock nets' wire capacitance at ss was taken three ways: the tree stage's
placement estimate, the global routing stage's saved routes of the same
placement (``estimate_parasitics -global_routing`` on its database, without
routing again), and extraction of the detailed route with the maximum rules.

.. list-table::
   :header-rows: 1

   * - Nets
     - Placement (pF)
     - Global route (pF)
     - Routed (pF)
     - Routed over placement
     - Routed over global route
   * - 39 spokes
     - 10.77
     - 13.95
     - 14.48
     - 1.34 (1.03 to 2.16, median 1.30)
     - 1.04 (standard deviation 0.07)
   * - 2 bank spokes
     - 0.75
     - 0.85
     - 0.86
     - 1.14
     - 1.01
   * - leaves
     - 5.54
     - 6.23
     - 5.32
     - 0.96
     - 0.85
   * - padding cells' outputs
     - 0.28
     - 0.54
     - 0.33
     - 1.17
     - 0.61

The saved global routes give the routed tree's figures closely: 0.665 ns of
skew and 3.548 ns of insertion at ss against 0.640 and 3.579 ns routed, and
0.319 ns of skew at ff against 0.251 ns. A new global route of the same
placement does not. Routed again in a fresh session, the spokes held 0.62 to
1.51 times the capacitance of the saved routes (standard deviation 0.15),
which moves a spoke by up to 0.2 ns. Each global route detours the spoke
wires around the congested channels in its own way.

Where the skew comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage pads each early spoke and each early leaf towards the latest
arrival on placement estimates. On the routes the long spokes hold up to 2.16
times that estimate, and the padding no longer fits. The latest register on
a new global route of placement 34, in the model at the west end of the lower
channel, shows it::

   clock_head11839/A     clkbuf_16          in 0.744
   clock_pad12325/A      clkdlybuf4s15_2    in 1.093
   clock_pad12358/A      clkbuf_2           in 1.529
   clock_spoke12061/A    clkbuf_16          in 1.775 | net wire 0.587 pF
   clock_leaf12005/A     clkbuf_16          in 2.865 | slew 1.106
   u_model/record_word[0][57]_reg/CLK       in 3.526

The spoke was padded by 0.78 ns because its placement estimate was 0.335 pF.
Routed, it holds 0.557 pF and drives 1.0 ns of slew, so it would arrive at
2.87 ns without its padding. The insertion delay of 3.5 ns is this padding
on top of a late spoke. Unpadded, the latest spoke on the saved routes
arrives at 3.01 ns (``clock_spoke12052``, the west end of the upper channel,
0.675 pF).

Padding at the far end of a spoke does not add its planned delay. A
``clkbuf_2`` put ahead of a leaf of ``clock_spoke12061`` on the global route
moved the leaf's registers from 3.521 to 3.503 ns: the padding cell took the
spoke's 1.1 ns of slew, and the leaf behind it was faster by as much as the
cell cost. Leaf padding chosen on placement estimates is therefore lost on
the routes.

The change
----------

The tree stage (flow/cts.tcl with flow/clock_tree.tcl), global routing
(flow/global_route.tcl) and the clock wire estimate (flow/settings.tcl and
flow/open_corners.tcl) were changed as follows.

- Clock wires are estimated 1.3 times longer (``clock_wire_detour``), the
  median of the spokes' routed over placed capacitance.
- Padding goes ahead of the spokes and bank spokes only, beside the root,
  where its input slew is that of the head or gate. Leaves are not padded.
  The banks are padded at their spokes towards the mean less the bank
  advance, on their latest pin. Spoke balancing leaves the SRAM pins out,
  which have plans of their own.
- After its repair the tree stage routes every net, pads the spokes and SRAM
  pins again on the routes, takes out the padding that a late spoke can
  spare, legalizes and routes again, three times. In the first pass, the
  free spokes that arrive after every gated spoke move from the head's net to
  the root's net, as the bank spokes did. On placement 34 these are the two
  spokes at the west ends of both channels.
- At the end of global routing, after antenna repair, the padding cell next
  to each spoke and bank spoke is swapped in place for a cell of the same or
  a smaller width whose delay fits the saved route best. No cell moves and
  nothing is routed again, so the detailed router follows the routes that the
  tree was tuned on.
- Padding is inserted, swapped and removed in the database. Once the design
  has been routed globally, the resizer's buffer insertion stops with
  EST-0104 (inconsistent parasitics state) after any tree cell has been
  swapped or removed.

Results
-------

*Before* is placement 34's tree stage and its global routing stage (the
saved routes, without antenna repair). *After* is the changed tree stage on
placement 34's detailed placement and the changed global routing stage, which
repairs antennas as the flow now does. Setup and hold are the stage's own
figures at ss and ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tree stage, skew at ss / ff (ns)
     - 0.304 / 0.158 on placement estimates
     - 0.626 / 0.253 on its last global route
   * - tree stage, insertion at ss (ns)
     - 3.087 on placement estimates
     - 3.083 on its last global route
   * - saved global routes, registers at ss (ns)
     - 2.883 to 3.548
     - 2.710 to 3.176
   * - saved global routes, skew at ss / ff (ns)
     - 0.665 / 0.319
     - 0.466 / 0.242
   * - saved global routes, insertion at ss, registers / SRAM pins (ns)
     - 3.548 / 3.499
     - 3.176 / 3.087
   * - SRAM pins off their plan at ss (ns)
     - -0.390 to +0.337
     - -0.326 to +0.073
   * - port registers' midpoint from their mean, ss / ff (ns, estimate)
     - +0.292 / +0.160
     - -0.279 / -0.121
   * - setup WNS at ss after the second repair round (ns)
     - -0.221
     - -0.092
   * - setup WNS / TNS at ss at the end of the stage (ns)
     - -0.221 / -1.01 (no antenna repair)
     - -0.510 / -8.90 (after antenna repair)
   * - hold WNS at ss / ff at the end of the stage (ns)
     - +0.051 / -0.049
     - +0.312 / -0.002
   * - overflow at the end of the stage
     - 217
     - 213
   * - padding cells
     - 216
     - 48 at the tree stage, 45 after tuning
   * - routed skew at ss / ff, insertion at ss (ns)
     - 0.640 / 0.251, 3.579
     - not routed

Placement 35, which adds the same antenna repair to placement 34, ended
its global routing at -0.485 ns of setup, so the new tree costs no setup
beyond the diodes' share. The tree has 528 cells after tuning: 479
clkbuf_16, the four gates and 45 padding cells (21 clkbuf_2, 11 clkbuf_1 and
13 clkdlybuf4 cells), against 699 cells with 216 padding cells before.

The tuning at the end of global routing logged::

   global_route: repair round 2: slow setup WNS -0.092 ns TNS -0.703 ns, hold WNS 0.356 ns TNS 0.000 ns
   global_route: 25 padding cells swapped towards 3.088 ns at ss
   global_route: slow setup WNS -0.510 ns TNS -8.901 ns, hold WNS 0.312 ns TNS 0.000 ns
   global_route: fast setup WNS 2.946 ns TNS 0.000 ns, hold WNS -0.002 ns TNS -0.002 ns

The tree stage's own routes and the saved routes of global routing differ
again. The tree stage's last route put the registers at 2.457 to 3.083 ns at
ss, where the saved routes put them at 2.710 to 3.176 ns. The spokes were
padded on routes that the next route changes, and the tuning at the end of
global routing takes out only part of that variation. On the same tree-stage
database, global routing without the tuning left 0.578 ns of skew and
3.297 ns of insertion on its saved routes. Swaps alone took the skew to
0.575 ns, because a ``clkbuf_2`` admits no slower cell in place and a late
spoke could not drop its last padding cell. Allowing that cell to be taken out
gave 0.466 ns. A spoke without padding cannot be slowed in place, and two of
the three earliest spokes are of that kind. The latest spokes keep a
``clkbuf_2`` that they cannot spare, 0.05 to 0.09 ns after the tuning's
target of 3.088 ns, the latest spoke without padding.

Spokes at the ends of the range on the saved routes:

.. list-table::
   :header-rows: 1

   * - Spoke
     - Domain and region
     - Wire (pF)
     - Registers at ss (ns)
     - Padding after tuning
   * - ``clock_spoke12052``
     - free, on the root's net, west end of the upper channel
     - 0.716
     - 3.129 to 3.176
     - two clkbuf_2
   * - ``clock_spoke12296``
     - lane 1, east column
     - 0.466
     - 3.135 to 3.173
     - clkbuf_2
   * - ``clock_spoke12186``
     - lane 0, east end of the lower channel
     - 0.484
     - 3.103 to 3.154
     - clkbuf_2
   * - ``clock_spoke12053``
     - free, west half of the upper channel
     - 0.400
     - 2.728 to 2.774
     - clkbuf_1
   * - ``clock_spoke12086``
     - counters, east column
     - 0.485
     - 2.716 to 2.778
     - none
   * - ``clock_spoke12187``
     - lane 0, east column
     - 0.475
     - 2.710 to 2.759
     - none

Before, the latest spokes on the saved routes were ``clock_spoke12061``
(3.502 to 3.548 ns, 0.603 pF, 0.68 ns of padding), ``clock_spoke12052``
(3.429 to 3.474 ns, 0.675 pF) and ``clock_spoke12049`` (3.247 to 3.455 ns,
0.445 pF).

What was not checked
--------------------

- The new tree was not routed in detail, so it has no routed figures. The
  routed tree of placement 34 lay within 0.03 ns of its saved global routes.
- On the saved routes the skew at ss went from 0.665 to 0.466 ns, within the
  specification's 0.5 ns by 34 ps. The 7% spread between saved and routed
  spoke capacitance moves a spoke by about as much, so the routed skew may
  land on either side of the limit. Insertion went from 3.548 to 3.176 ns
  and still misses 3.0 ns. The tuning's target, the latest spoke without
  padding, lies at 3.088 ns.
- The detailed router was not shown to accept a pin that tuning moved from a
  padding cell's output net onto the feeding net's route beside it.
- Sign-off was not run. The port-register figures are this record's own
  estimate on a wider set of registers.
- The shift mode was not measured, and the check's via resistance (13 to
  15 ps at ss) is left out as before.
- The tree stage now takes about four minutes, of which the four global
  routes take most.
