Clock trunk on placement 13
===========================

A tree stage that builds the core clock as trunks from the root, with a
branch level at the far end of each trunk and padding at the trunk's source,
was tried on the detailed placement of placement 13 and judged on global
routes of the clock nets alone and of every net. It does not meet the
specification's 0.5 ns of skew at ss on the global route of every net
(0.797 ns), nor 3.0 ns of insertion on any of them, and it measured worse
than the spoke tree it was to replace at ss on every one, so it was
withdrawn. Every figure is late arrival in the functional mode, with the
ss_100C_1v60 or ff_n40C_1v95 cells, the flow's SDC and propagated clocks, on
the tree stage's database after its repair.

The tree
--------

The root buffer went to the row nearest the ``clk`` pin. On placement 13 no
row lies near the south edge, so it stood in the lower channel at
(1,096, 547) µm as before, 547 µm above the pin. The four clock gates and a
head buffer for the free registers stood beside it, and each drove its own
trunk buffers there. The banks' SRAM buffers hung on three trunk buffers of
their own on the root's net.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - root
     - clkbuf_16
     - row nearest the ``clk`` pin
     - head, four gates, three bank trunk buffers
   * - head or gate
     - clkbuf_16, sdlclkp_4
     - beside the root
     - the domain's trunk buffers
   * - trunk
     - clkbuf_16
     - beside the head or gate
     - up to 4 branches of one band within 900 µm, over one wire
   * - branch
     - clkbuf_16
     - middle of its leaves
     - up to 12 leaves of one band within 400 µm
   * - leaf
     - clkbuf_16
     - middle of its registers
     - up to 14 registers within 80 µm, port registers apart

The 373 registers on port paths were found from the data ports' fan-in and
fan-out and got leaves of their own. The nets of the ``clk`` pin, the root,
the trunk buffers and the bank trunk buffers (33 nets) took a non-default
rule of double width and double spacing on met3 and met4. Padding cells went
ahead of the trunk buffers, beside the head or gate, then ahead of the
leaves, towards the latest unpadded arrival at ss. The banks were padded to
the registers' mean less 0.60 ns at their trunk buffers, then at each bank
pin.

From the stage's log::

   cts: clock_head_net6697 drives 1420 registers through 168 leaves, 28 branches and 11 trunk buffers
   cts: u_lane0/gated_clk drives 454 registers through 79 leaves, 11 branches and 5 trunk buffers
   cts: 8 bank clock pins on 3 trunk buffers
   cts: clock_trunk level 1.960 to 3.001 ns at ss against 3.001, 27 padding cells added or swapped
   cts: clock_leaf level 2.783 to 3.022 ns at ss against 3.001, 4 padding cells added or swapped
   cts: tree of 665 cells built in 59 s
   cts: slow setup WNS 0.011 ns TNS 0.000 ns, hold WNS 0.515 ns TNS 0.000 ns
   cts: fast setup WNS 3.763 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns

The tree held 475 clkbuf_16, 176 clkbuf_2 and 10 clkdlybuf4 cells and the
four gates, against 411, 131 and 15 in the old tree.

How it was measured
-------------------

*Before* is the tree stage of the second full pass on the same placement
(the old script). Both databases were timed three ways in a scratch session
of flow/open_corners.tcl: on placement estimates, after ``global_route`` of
the clock nets alone, and after ``global_route`` of every net with the layer
adjustments and ten congestion rounds of flow/global_route.tcl, each followed
by ``estimate_parasitics -global_routing``. Skew is the spread of the late
arrival over the 2,609 core_clk registers, as in checks/clocks.tcl. The port
registers' figure is their late arrival less the mean of every register,
which is near sign-off's definition but not the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - skew ss / ff, placement estimate (ns)
     - 0.247 / 0.158
     - 0.304 / 0.153
   * - skew ss / ff, clock nets routed alone (ns)
     - 0.339 / 0.174
     - 0.462 / 0.212
   * - skew ss / ff, every net routed (ns)
     - 0.776 / 0.333
     - 0.797 / 0.302
   * - insertion at ss: placement, clock nets alone, every net (ns)
     - 2.960, 3.107, 3.551
     - 3.084, 3.265, 3.802
   * - port registers from the mean at ss, clock nets alone (ns)
     - -0.123 to +0.098
     - -0.089 to +0.122
   * - port registers from the mean at ss, every net (ns)
     - -0.336 to +0.333
     - -0.278 to +0.332
   * - bank pins from the mean at ss, clock nets alone (ns), planned -0.60
     - -0.66 to -0.82
     - -0.50 to -0.78
   * - bank pins from the mean at ss, every net (ns), planned -0.60
     - -0.46 to -0.72
     - -0.40 to -0.70
   * - clock net capacitance at ss, clock nets alone / every net (pF)
     - 27.6 / 33.4
     - 27.5 / 33.0

Why it falls short
------------------

Each clkbuf_16 stage takes 0.25 to 0.6 ns at ss, and the new tree has one
stage more than the old one on every path (the branch). In a trial with
buf_16 trunk and branch buffers, the latest unpadded path ran through lane
0's gate (0.63 ns into five trunk buffers), a trunk buffer into a 0.41 pF
wire to the east end of the upper channel (0.70 ns, 0.62 ns of slew), a
branch slowed by that slew (0.61 ns) and a leaf (0.35 ns). The padding then
lifts every other path to the latest one, so the insertion delay is 0.12 ns
above the old tree's on placement estimates.

On the global route of every net the trunk wires detour as the old spokes
did. In a trial of the same structure with buf_16 trunk buffers, routed the
same way, the 31 trunk nets carried 1.04 to 3.74 times the wire capacitance
of their placement estimate, 1.65 times at the median. Routed alone, 27 of
them stayed within 3% of the estimate and the others took up to 2.3 times.
The router also dropped the non-default rule on 25 of the 33 nets that had
it (GRT-0273, "Disabled NDR (to reduce congestion)"), and the route took
about 20 minutes against about 3 for the old tree, on a machine shared with
other work.

What did not work
-----------------

These trials built the tree without repair on the same placement.

- Trunks split at nodes in the middle of their taps, with a trunk buffer
  beside each node and repeaters every 700 µm, as an H-tree would be: the
  latest unpadded register came at 5.34 ns at ss, since each level costs a
  node and a trunk buffer.
- Gates moved to the middle of their registers: lane 0's gate then reached
  its far registers through two further levels, in the same trial.
- buf_16 for the root, trunk and branch buffers: 3.27 ns against 3.16 ns,
  because its input is twice that of clkbuf_16 and the gates drive five of
  them (1.0 ns in lane 0's gate with eleven).
- Gated domains without the branch level: 3.41 ns, since each gate then
  drove up to twelve trunk buffers.
- Trunk groups of two branches within 600 µm: 3.10 ns. Of six within
  1,200 µm: 3.02 ns, against 3.00 ns with four within 900 µm.
- Padding again on global routes of the clock nets, in the tree stage's own
  session: the router stopped with ``GRT-0226 Net clock_branch_net6888 ripup
  type is ZRoute. Expected LRoute.`` with and without the non-default rule and
  congestion rounds. The same routing in a fresh session on the saved
  database worked.
- Routing the clock nets first and the other nets incrementally around them:
  moving a cell with only the clock nets routed crashed the router in
  ``GlobalRouter::addDirtyNet``, and without a move the other nets stayed
  unrouted.

Second floorplan
----------------

Both scripts ran without change on the detailed placement of floorplan C, a
trial floorplan with a wider east gap whose scripts are not part of this
commit. The new script's tree there has 1,056 cells (230 free leaves against
168 on placement 13, since the registers lie further apart).

.. list-table::
   :header-rows: 1

   * - Figure, floorplan C
     - Old script
     - New script
   * - skew ss / ff, placement estimate (ns)
     - 0.345 / 0.167
     - 0.494 / 0.200
   * - skew ss / ff, clock nets routed alone (ns)
     - 0.369 / 0.216
     - 0.705 / 0.270
   * - insertion at ss, placement / clock nets alone (ns)
     - 3.303 / 3.411
     - 3.548 / 3.784
   * - setup / hold WNS at ss after the tree's repair (ns)
     - +0.009 / +0.391
     - +0.039 / +0.363

The latest registers on floorplan C are the model's at the west end of the
upper channel (``u_model/update_address[0][8]_reg``), 0.33 ns after the
padding target, which the tree reached before repair. The cells that repair
and legalization moved around the locked tree stretched their leaves.

The project's check
-------------------

checks/clocks.tcl on the new tree-stage database, which is unrouted and so
timed on placement estimates, fails at ss on insertion alone, where the old
tree passed with 2.965 ns::

   clocks: func slow core_clk flops 2609 2.780 3.087 2.926 0.307
   CHECK clocks FAIL: func slow: core_clk insertion 3.087 ns at flops, limit 3.000; core_clk insertion 3.004 ns at macros, limit 3.000
   clocks: func fast core_clk flops 2609 1.057 1.211 1.146 0.154
   CHECK clocks PASS

Outcome
-------

The trunk script was committed as 2c5de1b and then withdrawn, so the flow
builds the old tree again. The figures above are the reason. A tree that
holds 0.5 ns on the global route of every net needs either clock wires that
the router does not detour (routed before the signal nets, which the
router in use could not do incrementally) or padding chosen on that global
route, which stopped on GRT-0226 inside the tree stage. Both remain open.

What was not checked
--------------------

Neither tree was routed in detail, and sign-off was not run. The global
route stage with its repair round was not run on the new tree, so the
GRT-0183 risk of non-default rules during repair is untested. The check's
via resistance, the shift mode and the tt slews were not measured. The
global route of every net was not run on floorplan C.
