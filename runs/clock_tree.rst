Clock tree of placement 9, built by hand
========================================

The tree stage of placement 9 failed the project's clock check at ss and ff,
and the first full pass failed sign-off's clock check on the routed design.
This record covers the rework of the tree stage (flow/cts.tcl and
flow/clock_tree.tcl) on the detailed placement of placement 9. Every figure
comes from the tree stage's database with placement parasitics, at
ss_100C_1v60 or ff_n40C_1v95, unless the text says otherwise. The run named
*before* is the tree stage of placement 9 as the first full pass built it.

Why the old tree failed
-----------------------

clock_tree_synthesis built one H-tree for the SRAM clock pins, one for the
free registers and one for each of the four clock gates, each grown from the
centre of its loads, and then balanced them with 62 delay buffers. A walk of
the tree in *before* showed where the 5.6 ns went:

- The free registers' H-tree started in the upper channel, 2.2 ns after the
  clock pin, behind six delay buffers, and spread 1.3 ns by itself, from
  4.30 ns near the top gap to 5.58 ns in the pocket east of the slices.
- The SRAM tree ran through a chain of twelve delay buffers (1.1 to 3.6 ns)
  and then reached 20 pins spread over the whole die, up to 5.96 ns.
- The filler's gate fed 58 registers through leaves with up to 0.96 ns of
  slew, and they came 0.3 to 1.0 ns before the registers' mean.

Running clock_tree_synthesis again with the SRAM clock pins detached left the
registers' skew at 1.44 ns at ss, so the macros were not the only cause.

The new tree
------------

The core clock is now built by flow/clock_tree.tcl in three cells below one
root buffer, which stands in the lower channel straight above the clock pin.

- The four clock gates move beside the root and take the _4 size. A head
  buffer beside them drives the free registers.
- Each gate and the head drive spokes beside the root. A spoke drives up to 16
  leaves of one row band (a channel, the pocket or a strip) within 1500 µm.
- A leaf drives at most 14 registers within 80 µm.
- The SRAM clock pins are detached first and get a buffer each at the nearest
  row. The other six SRAMs' buffers join the free leaves. The banks' buffers
  hang on two spokes on the root's net, so they skip the head or gate.
- Early subtrees are padded at ss, spokes first and leaves next, towards the
  latest unpadded arrival, with clkbuf_2 and clkdlybuf4s15/25/50 cells. Each
  SRAM pin is then padded to the registers' mean, a bank pin to the mean less
  ``bank_clock_advance`` (0.60 ns at ss).
- The tree is locked while repair and legalization work around it.

Clock wires are now estimated on met3 across and met4 upright
(``clock_wire_layers``), in the flow and in the check. ``make check-clocks``
judges each SRAM pin against the mean plus its planned offset.

Results
-------

*Before* is the tree stage of the first full pass. *Final* is the last run of
the committed scripts (run 5 below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Final
   * - core_clk skew over 2,609 registers, ss / ff (ns)
     - 1.539 / 0.622
     - 0.309 / 0.138
   * - insertion at registers, ss / ff (ns)
     - 5.588 / 2.211
     - 2.769 / 1.084
   * - insertion at SRAM pins, ss (ns)
     - 5.958
     - 2.668
   * - bank pins from the registers' mean, ss (ns)
     - -0.20 to +0.63
     - -0.52 to -0.78, planned -0.60
   * - bank pins from the registers' mean, ff (ns)
     - -0.07 to +0.24
     - -0.18 to -0.31, planned -0.25
   * - other SRAM pins from the registers' mean, ss (ns)
     - -0.01 to +0.82
     - -0.08 to +0.09
   * - ring_clk skew and insertion, ss (ns)
     - 0.013, 0.882
     - 0.034, 0.785
   * - worst clock-pin slew at tt, registers and gates / SRAM pins (ns)
     - not measured
     - 0.081 / 0.124
   * - bank read data into the update registers, ss (ns)
     - +0.013 (+0.070 to update_word)
     - +1.295 (+1.444 to update_word)
   * - registered window and count to the bank read addresses, ss (ns)
     - +5.455
     - +4.322
   * - setup WNS, ss / ff (ns)
     - +0.013 / +3.662
     - +0.329 / +4.030
   * - hold WNS, ss / ff (ns)
     - +0.266 / +0.088
     - +0.381 / +0.089
   * - clock cells on core_clk and ring_clk
     - 285 buffers and 62 delay buffers
     - 381 clkbuf_16, 4 gates, 122 padding cells (115 clkbuf_2, 7 clkdlybuf4s15_2)
   * - hold buffers
     - 221
     - 170
   * - stage run time, 4 threads
     - not logged
     - 86 s

The placed read-to-update path had +0.443 ns with ideal clocks, and the
address path into the banks +5.222 ns. The write-back into the banks has
+6.5 ns after the tree.

``make check-clocks`` on the final database::

   clocks: func slow core_clk flops 2609 2.460 2.769 2.617 0.309
   clocks: func slow core_clk macros 20 1.834 2.668 2.353 0.835
   CHECK clocks PASS
   clocks: func fast core_clk flops 2609 0.945 1.084 1.020 0.138
   clocks: func fast core_clk macros 20 0.714 1.042 0.923 0.328
   CHECK clocks PASS

The shift mode gives the same figures, and all four sessions pass. From the
stage's log::

   cts: clock_spoke level 1.971 to 2.669 ns at ss against 2.669, 17 padding cells added or swapped
   cts: clock_leaf level 2.385 to 2.668 ns at ss against 2.669, 6 padding cells added or swapped
   cts: before repair: slow setup WNS -2.356 ns TNS -5.610 ns, hold WNS -0.493 ns TNS -1.211 ns
   cts: slow setup WNS 0.329 ns TNS 0.000 ns, hold WNS 0.381 ns TNS 0.000 ns
   cts: fast setup WNS 4.030 ns TNS 0.000 ns, hold WNS 0.089 ns TNS 0.000 ns

The setup misses before repair lie at the clock gates' enables, which now
reach the gates beside the root over up to 1.6 mm. Repair resized four cells
and left them above +0.3 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew ss / ff (ns)
     - Insertion ss (ns)
     - Setup / hold WNS ss (ns)
   * - 1
     - hand-built tree, leaves of 30 registers within 150 µm, spokes of 12 leaves
     - 0.248 / 0.147
     - 2.763
     - +0.323 / +0.479
   * - 2
     - leaves of 14 registers within 80 µm, spokes of 16 leaves
     - 0.309 / 0.136
     - 2.768
     - +0.334 / +0.005
   * - 3
     - hold repaired again in the second round of repair
     - 0.309 / 0.138
     - 2.769
     - +0.329 / +0.381
   * - 4
     - buf_16 at the SRAM pins more than 200 µm from a row
     - not checked
     - 2.727
     - +0.319 / +0.387
   * - 5 (final)
     - run 3 with the comments and names tidied
     - 0.309 / 0.138
     - 2.769
     - +0.329 / +0.381

Run 1's leaves left 1,447 clock pins above 150 ps of slew at ss
(0.193 ns at worst), so run 2 made them smaller. In run 2, the buffers that
repair_design put on rst_n left 5 ps on its removal check at the reset
synchronizer. Run 4's buf_16 took the slew at the far SRAM pins from 0.183 to
0.178 ns at ss only, so it was dropped.

What failed on the way
----------------------

These were tree-only trials without repair.

- A trunk and a branch level between spokes and leaves put the latest
  unpadded register at 3.26 ns at ss (3.37 ns after padding), and a branch
  level alone at 2.81 to 3.03 ns. Without it the latest came at 2.67 ns.
- Spokes of three branches within 500 µm loaded the counters' gate with nine
  spokes (0.63 ns in the gate). Spokes that took leaves of any band left the
  counters' gate two heavy spokes and its latest register at 3.02 ns.
- The bank spokes on the clock pin's own net slowed the pin's wire and the
  root by 0.18 ns for every register.
- Padding was first chosen from nominal delays without a second timing pass
  and overshot the target by about 0.1 ns.
- Placement estimates that leave out ideal clock nets: the clocks must be
  propagated before ``estimate_parasitics``, or the first level is padded
  against wireless delays.

The check, made to fail
-----------------------

With ``bank_clock_advance`` removed from flow/settings.tcl, checks/clocks.tcl
fails at both corners::

   CHECK clocks FAIL: flow/settings.tcl plans no bank clock advance for the slow corner

With the advance set to 0 it fails at ss on all eight bank pins, for instance::

   CHECK clocks FAIL: func slow: core_clk u_model/u_bank0.u_macro/clk0 -0.506 ns from the registers' mean 2.617, planned +0.000, limit 0.500; core_clk u_model/u_bank0.u_macro/clk1 -0.614 ns ...

It passes at ff in that case, where the banks are only 0.18 to 0.31 ns early.

Weaknesses
----------

- With the old clock wire estimate (met3 both ways), the final database has
  3.014 ns of insertion at ss and fails the check by 14 ps. Skew is 0.314 ns.
- A global route trial of the final database (the settings of
  flow/global_route.tcl, global-route parasitics, not saved) put the
  registers at 2.599 to 3.658 ns at ss (1.059 ns of skew) and 0.497 ns of
  skew at ff. The clock nets carried 31.0 pF there against 22.2 pF estimated.
  The long spokes gained most, up to twice their estimate, also those that stay
  in the lower channel, so the detours come from the channel's congestion and
  not only from the macro rows. Setup at ss was -4.74 ns on those parasitics,
  -0.77 ns on the bank read path.
- The six SRAM clock pins 410 to 440 µm from the nearest row see 0.18 ns of
  slew at ss (0.12 ns at tt). No clock buffer drives that wire faster.
- Padding adds 122 cells, and the latest register ends 0.1 ns after the
  unpadded target.
- Two bank pins (clk0 of banks 2 and 3) end 0.18 ns earlier than planned,
  since no padding cell is shorter than about 0.2 ns.
- The clock gates now sit up to 1.6 mm from their enable logic.

What was not run
----------------

``make cts`` was not used. The stamps in this build folder hash the input
paths of another build, so make would have run synthesis and placement again.
The stage ran through its make recipe (``openroad -no_init -exit
flow/cts.tcl``) on the copied detailed placement. Global routing, detailed
routing and sign-off were not run on the new tree, and the tt slews and
port-register skew above are this record's own measurements on placement
parasitics, not sign-off's.

On placement 13
---------------

The same scripts were run on the detailed placement of placement 13 (the
floorplan with the reverse buffers turned half round and an east gap in every
row), by running the tree stage on that database::

   cts: before repair: slow setup WNS -4.735 ns TNS -13.042 ns, hold WNS -0.501 ns TNS -2.850 ns
   cts: slow setup WNS 0.040 ns TNS 0.000 ns, hold WNS 0.449 ns TNS 0.000 ns
   cts: fast setup WNS 3.864 ns TNS 0.000 ns, hold WNS 0.093 ns TNS 0.000 ns
   clocks: func slow core_clk flops 2609 2.715 2.965 2.832 0.251
   clocks: func slow core_clk macros 20 1.994 2.920 2.516 0.925
   CHECK clocks PASS

``make check-clocks`` passes in all four sessions. Setup is met with only
+0.040 ns at ss, against +0.027 ns for the old tree on the same placement.

A global route trial of placement 9's tree-stage database with the new tree
showed that the tree does not hold up on global-route parasitics: 1.06 ns of
skew at ss and 0.50 ns at ff, with 31.0 pF on the clock nets against 22.2 pF
estimated. The long spoke wires detour around the congestion, in the lower
channel too, so the routed tree must be checked again once the route
converges.
