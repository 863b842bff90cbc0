Cell growth on the second full pass
===================================

The synthesized netlist of commit 1121984 holds 32,630 standard cells of
198,940 µm². On the second full pass (placement 13, runs/second_full_pass.rst)
the routed database holds 289,304 µm² without fill, which is 45.4% more. Less
the 6,782 µm² of taps, that is the 282,522 µm² of sign-off's cell area, 42.0%
over synthesis. The 397,042 µm² of rows therefore end 72.9% full with taps,
and lane 1's fence 82.0% full. This record measures where the growth comes
from, stage by stage, so that it can be cut at its cause.

You get the figures with ``make report-growth``, which reads one stage
database and the synthesized netlist and fences of the same build folder. The
second full pass's databases were read in place from its build folder, for
example::

   make report-growth CHECK_DB=<pass build>/route/rans_enc.odb

Each new cell gets its kind from its master and name (``input``/``output``
from buffer_ports, ``place`` from timing-driven global placement, ``wire``,
``max_cap`` and ``load_slew`` from repair_design, ``rebuffer`` and ``clone``
from repair_timing, ``hold`` from hold repair, ``clock_`` from the flow's own
tree, ``ANTENNA_`` and ``TAP_`` from the router and the floorplan). Any other
name is printed as unclassified. None was found on this pass. A synthesized
cell that is kept is split into its scan swap and any later resizing. A new
cell counts for the unit of the synthesized cell or SRAM that drives it,
traced back through other new cells.

By kind
-------

Figures are µm² of standard cells without fill. Each column comes from the
database of that stage (``<pass build>/<stage>/rans_enc.odb``).
The route column is the fill stage's database with fill taken out, and it is
identical to the repair_route database.

.. list-table::
   :header-rows: 1

   * - Kind
     - scan
     - global_place
     - detail_place
     - cts
     - global_route
     - route
     - Route, of synthesis
   * - synthesized netlist
     - 198,940
     - 198,940
     - 198,940
     - 198,940
     - 198,940
     - 198,940
     - 100.0%
   * - scan twins over plain flops (2,690)
     - 16,840
     - 16,840
     - 16,840
     - 16,840
     - 16,840
     - 16,840
     - 8.5%
   * - taps (5,420)
     - 6,782
     - 6,782
     - 6,782
     - 6,782
     - 6,782
     - 6,782
     - 3.4%
   * - clock tree cells
     -
     -
     -
     - 11,108
     - 11,108
     - 11,108
     - 5.6%
   * - port buffers
     -
     - 2,001
     - 2,001
     - 2,001
     - 2,018
     - 2,029
     - 1.0%
   * - timing-driven placement buffers
     -
     - 14,358
     - 14,358
     - 14,426
     - 15,673
     - 16,403
     - 8.2%
   * - repair_design buffers
     -
     - 6,586
     - 6,586
     - 7,930
     - 19,591
     - 21,507
     - 10.8%
   * - repair_timing buffers and clones
     -
     -
     - 18
     - 71
     - 592
     - 850
     - 0.4%
   * - resized synthesized cells
     -
     - 5,167
     - 5,167
     - 5,285
     - 6,367
     - 7,884
     - 4.0%
   * - hold buffers
     -
     -
     -
     - 1,592
     - 1,592
     - 1,752
     - 0.9%
   * - antenna diodes
     -
     -
     -
     -
     - 12,064
     - 12,064
     - 6.1%
   * - removed synthesized buffers (1,310)
     -
     - -6,854
     - -6,854
     - -6,854
     - -6,854
     - -6,854
     - -3.4%
   * - stage total
     - 222,561
     - 243,819
     - 243,836
     - 258,120
     - 284,712
     - 289,304
     - 145.4%

The report's own lines for the route stage::

   growth: 31320 of 32630 synthesized cells found, 1310 removed (1310 of them buffers)
     repair_design buffers                    1404       +21507    +10.8%
     timing-driven placement buffers          2299       +16403     +8.2%
     antenna diodes                           4821       +12064     +6.1%
     clock tree cells                          561       +11108     +5.6%
     stage, without fill                                 289304    +45.4%
     fill and decap (apart)                  21540       107738

A kind keeps the area of its cells as they are at the stage, so a placement
buffer that repair_timing later upsized stays with the placement buffers. That
is why the placement row grows after global placement. The resized row holds
repair_design's and repair_timing's sizing of synthesized cells together. At
global placement it is repair_design's alone (5,167 µm²), and the 2,717 µm²
added later come from both.

By unit
-------

.. list-table:: Route stage, µm²
   :header-rows: 1

   * - Unit
     - Synthesized
     - Route
     - Growth
     - repair_design
     - Placement buffers
     - Antenna diodes
     - Scan
   * - u_lane0
     - 53,295
     - 62,142
     - 16.6%
     - 928
     - 3,206
     - 1,732
     - 3,184
   * - second_lane.u_lane1
     - 53,237
     - 68,333
     - 28.4%
     - 3,057
     - 4,942
     - 3,168
     - 3,184
   * - u_model
     - 19,167
     - 35,717
     - 86.3%
     - 6,131
     - 3,781
     - 2,600
     - 1,639
   * - u_registers
     - 18,080
     - 21,152
     - 17.0%
     - 184
     - 472
     - 568
     - 1,927
   * - u_word_merger
     - 17,578
     - 19,678
     - 11.9%
     - 28
     - 478
     - 30
     - 2,034
   * - u_record_packer
     - 14,386
     - 16,611
     - 15.5%
     - 55
     - 354
     - 95
     - 1,952
   * - u_symbol_input
     - 9,090
     - 11,213
     - 23.4%
     - 413
     - 399
     - 333
     - 1,120
   * - u_reciprocal
     - 5,156
     - 18,812
     - 264.8%
     - 9,941
     - 1,011
     - 1,649
     - 364
   * - u_return_unpacker
     - 4,990
     - 8,090
     - 62.1%
     - 330
     - 618
     - 1,246
     - 910
   * - u_ring_node
     - 3,766
     - 4,205
     - 11.7%
     -
     - 21
     -
     - 500
   * - top level
     - 194
     - 993
     - 412%
     - 55
     - 353
     - 5
     - 25
   * - input ports
     -
     - 4,410
     -
     - 385
     - 768
     - 571
     -
   * - clock tree
     -
     - 11,166
     -
     -
     -
     - 68
     -

The reciprocal table and the context model grow most against their own size.
Both are mostly SRAM, and their few cells drive the SRAM pins and the read data
across the block.

Fences
------

Legalization removes the lane fences, so from detailed placement on the
report takes their outlines from the floorplan database. Density counts taps
and leaves out fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - lane0 (83,424 µm² of rows)
     - lane1 (86,263 µm²)
     - Outside (227,356 µm²)
     - All rows
   * - global_place
     - 56.5%
     - 56.4%
     - 65.1%
     - 61.4%
   * - detail_place
     - 58.3%
     - 63.1%
     - 61.9%
     - 61.4%
   * - cts
     - 59.5%
     - 67.4%
     - 66.2%
     - 65.0%
   * - global_route
     - 62.4%
     - 79.2%
     - 72.3%
     - 71.7%
   * - route
     - 63.2%
     - 82.0%
     - 72.9%
     - 72.9%

At the route stage lane 1's fence holds 70,739 µm² of cells, of which only
52,624 µm² are lane 1's own. It also holds 9,291 µm² of the reciprocal table's
cells, 2,903 µm² of the clock tree and 2,431 µm² of the model's. Lane 1 has
1,338 cells of 15,684 µm² outside its fence. Lane 0 has 1,049 cells of
14,359 µm² outside its own fence, which holds little else.

Cause
-----

The largest kind is repair_design's buffers (21,507 µm², 10.8% of synthesis),
and 11,661 µm² of it came in the one repair round on global-route parasitics
(602 buffers in 477 nets for 379 slew and 129 capacitance violations). Those
buffers average 19 µm², more than a buf_8 (15 µm²). They sit on long wires,
not on high fanout. Of the 42,541 µm² of buffers from every repair kind, 84% lies in
trees whose root and loads span over 300 µm and 54% in trees spanning over
1,000 µm, while trees of more than 32 loads hold only 4,031 µm². The 219 trees
that start at an SRAM output hold 10,762 µm². The largest of them are the
reciprocal slices' port 0 read data (``u_slice*/dout0``, 32 nets with
7,875 µm²), which runs from the bottom macro row to lane 0 in the upper
channel, 1,000 to 2,000 µm, with up to 26 buffers on each bit. Their chains
pass north through the lower channel, which is lane 1's strip, so they fill
lane 1's fence. In the model the largest trees are its own gates driving nets
that span 2,500 to 2,900 µm between its four banks, and then the banks' port 1
read data.

The timing-driven global placer keeps the buffers of the virtual repair that
it ran at iteration 250, at 63% overflow, and removes 1,310 synthesized buffers
(``keep resizer changes at: 1``, ``repair_design delta area: 6493.154 um^2``).
That adds 14,358 µm² and takes away 6,854 µm². These buffers were sized for a
spread placement, and the largest trees among them are ``scan_en`` (91 buffers
to 2,698 loads) and the core reset ``_10_/Y`` (27 buffers to 587 loads across
3,921 µm).

The antenna diodes (12,064 µm²) all come from global route's antenna repair
with a 30% margin, which found 1,091 violating nets and put 4,821 diodes on
them. 294 nets took eight diodes or more, and 1,612 diodes sit on the 208 nets
that reach an SRAM pin, whose input gate area the flow's LEF copy adds.

The clock tree (11,108 µm²) is 411 clkbuf_16 cells (10,285 µm²), of which
343 are leaves driving at most 14 registers within 80 µm. The scan swap
(16,840 µm², 6.26 µm² for each flop) and the taps (6,782 µm²) are fixed by the
netlist and the floorplan.

What follows
------------

The growth that the floorplan can cut is the long-wire buffering, 23,125 µm²
in trees spanning over 1,000 µm, and the diodes on the same nets. The largest
single group is the slices' read data for lane 0. Lane 1's fence must not lie
on the path from the slices to lane 0, or that path must be registered near
the slices. The leaves of the clock tree can be smaller cells,
and the fences must be sized on the scan netlist with the buffers that cross
them (review finding F10).

Not checked
-----------

The kinds are told apart by the resizer's instance names in this OpenROAD
build (26Q2). A renamed prefix in another version would show as unclassified.
The resizing of a synthesized cell is not split between repair_design and
repair_timing within one stage. The unit of a new cell follows its driver, so
the hold buffers and the diodes count for the launching unit, and every buffer
behind an input port counts for the input ports. The fence figures count a
cell by its overlap with the fence outline. The detail_route database was not
reported, since the route column's repair_route and route databases come after
it.
