==========================
rans_enc integration notes
==========================

The encoder sits between the chip's sequencing pipeline, which sends it
symbols, and the DMA, which moves its records through DRAM and back and stores
its coded words. It needs two asynchronous clocks, two resets, a place on the
register ring, the scan connections and the core supply at its edge. These
notes say what the chip must provide and what it must do at each interface.
The ports, formats and registers are defined in *rans_enc interface*, and the
design, floorplan and budgets in *rans_enc specification*.


Outline and macros
==================

The block is a rectangle of 2,501.94 x 1,721.76 µm with its origin at the
lower left corner. The core, which holds the rows and the macros, runs from
(30.36, 29.92) to (2,471.58, 1,691.84) µm. The ten SRAM macros stand in three
rows, as the table shows with DEF orientations. Their sizes are given in
*rans_enc specification*, section Macros and rows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 48 18

   * - Row
     - y (µm)
     - Macros, west to east, at x of their west edge (µm)
     - Orientation
   * - top
     - 1,240.26 to 1,656.80
     - bank 0 (71.07), bank 1 (844.56), lane 1 reverse buffer (1,618.05)
     - FS, FS, S
   * - middle
     - 637.64 to 1,084.10
     - reciprocal slices 0 to 3 (71.07, 613.87, 1,156.67, 1,699.47)
     - N
   * - bottom
     - 67.26 to 483.80
     - bank 2 (71.07), bank 3 (844.56), lane 0 reverse buffer (1,618.05)
     - N, N, FN

The LEF view obstructs every layer from the wells to met5 over the whole
outline, so the chip routes nothing across the block and reaches it only at
its pins. The figures in this section and the next two were read from the
floorplan and grid databases that ``make floorplan`` and ``make grid`` write,
not from a routed run. Later stages move no pin, macro or strap.


Pins
====

Every signal pin touches the die edge on a routing track. Pins on the west and
east edges are on met3, 2 µm deep and 0.3 µm wide. Pins on the north and south
edges are on met2, 0.14 µm wide and 2 µm deep. The positions below are pin
centres, y on the west and east edges and x on the north and south edges.
Each group runs in the order given, with a constant pitch.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 18 8 52

   * - Edge
     - Layer
     - Pins
     - Centres (µm)
     - Pitch (µm)
     - Order
   * - west
     - met3
     - 78
     - 1,214.82 to 1,110.10
     - 1.36
     - North to south: ``s_sym_tdata[0]`` to ``[63]``, ``s_sym_tkeep[0]``
       to ``[7]``, ``s_sym_tlast``, ``s_sym_tready``, ``s_sym_tuser[0]`` to
       ``[2]``, ``s_sym_tvalid``.
   * - east
     - met3
     - 67
     - 1,003.34 to 823.82
     - 2.72
     - North to south: ``s_ret_tdata[0]`` to ``[63]``, ``s_ret_tlast``,
       ``s_ret_tready``, ``s_ret_tvalid``.
   * - east
     - met3
     - 39
     - 821.10 to 717.74
     - 2.72
     - North to south, right after ``s_ret``: ``m_code_tdata[0]`` to
       ``[31]``, ``m_code_tkeep[0]`` to ``[3]``, ``m_code_tlast``,
       ``m_code_tready``, ``m_code_tvalid``.
   * - east
     - met3
     - 67
     - 365.50 to 185.98
     - 2.72
     - North to south: ``m_rec_tdata[0]`` to ``[63]``, ``m_rec_tlast``,
       ``m_rec_tready``, ``m_rec_tvalid``.
   * - north
     - met2
     - 20
     - 2,368.77 to 2,403.73
     - 1.84
     - West to east: ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to
       ``[7]``, ``ring_in_valid``, ``ring_out_data[0]`` to ``[7]``,
       ``ring_out_valid``.
   * - south
     - met2
     - 20
     - 1,555.49 to 1,590.45
     - 1.84
     - West to east: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``.

The symbol pins face the upper channel, the ``s_ret`` and ``m_code`` pins the
middle macro row and the ``m_rec`` pins the bottom row. The ring pins lie
above the top row's east gap, and the clock, reset and test pins in the gap
between bank 3 and lane 0's reverse buffer, near the middle of the south edge.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, for its cells and its SRAM
macros alike. The macros' ``vccd1`` and ``vssd1`` are joined to them inside
the block. Each rail runs 61 met5 straps, 1.6 µm wide, across the whole block,
and every strap ends in a supply pin of 4 x 1.6 µm at both the west and the
east edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 30 40

   * - Net
     - Pins
     - Layer
     - Centres, x (µm)
     - Centres, y (µm)
   * - ``VDD``
     - 122
     - met5
     - 2.00 (west) and 2,499.94 (east)
     - 57.12 to 1,689.12, every 27.2
   * - ``VSS``
     - 122
     - met5
     - 2.00 (west) and 2,499.94 (east)
     - 43.52 to 1,675.52, every 27.2

Join the chip's met5 mesh to every one of these pins, at the west and east
edges. The LEF view obstructs met5 over the block, so the mesh must stop at
its edges. The pin centres are the feed points that sign-off takes as the
sources of each supply (signoff/power_sources.toml, which ``make
power-sources`` writes with flow/power_sources.tcl from the grid database). The
block's static-drop limit, given in *rans_enc specification*, section Power
grid, therefore applies from these points inward. The drop of the chip's grid
up to them adds to it and must fit within the chip's own share. A pin left
unconnected raises the drop above the figure that sign-off reports. The
block's power on the mixed workload comes from the power check of the sign-off
run.


Clocks and resets
=================

``clk`` and ``ring_clk`` run at the frequencies given in *rans_enc
interface*, section Ports, and are asynchronous to each other. The block
synchronizes every crossing between them itself, so you can derive them from
any sources. You can stop ``ring_clk`` while the ring is idle. The streams and
registers do not need it.

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous, and the block releases each through its own
synchronizer. You can assert and release them in any order and at any time,
alone or together. Hold each for at least its minimum length, given with its
derivation in *rans_enc specification*, section Resets.

A ring reset affects only the ring node. The streams and the registers go on
unchanged.

A core reset clears the configuration and counters, ends every transfer under
way in the core and starts the clear sweep and the reciprocal fill again.
``s_sym_tready`` stays low until the sweep ends and ``s_ret_tready`` until the
fill ends, which ``STATUS`` shows. Reset the symbol source and all three DMA
channels (records out, records back and coded words) with ``rst_n``. Each of
them must drop its partial block and start again at a block boundary, because
after a reset the block takes the next beat on ``s_sym`` as the start of a new
block and the next beat on ``s_ret`` as the start of a block's highest chunk.
The model also starts again from the uniform distribution, so the archive must
record where in the sequence of blocks each core reset fell, and the decoder
restarts its model there.


Symbol source
=============

Send each block as ``s_sym`` beats of 32 symbols with ``s_sym_tkeep`` =
``8'hFF``, and mark its last beat with ``s_sym_tlast``, the valid bytes in
``s_sym_tkeep`` and the symbols of the last valid byte in
``s_sym_tuser[2:1]``. Put the stream tag on ``s_sym_tuser[0]`` of the block's
first beat. Keep ``s_sym_tvalid`` high for sustained throughput. The block
takes a full beat at most every 16 cycles, since the model issues at most two
symbols a cycle, and a shorter last beat sooner.


DMA
===

Records out
-----------

Store each block's ``m_rec`` beats in order. ``m_rec_tlast`` marks the block's
last beat. Each beat holds two records, so a block of *N* symbols takes *N*/2
beats rounded up, and the upper record of an odd block's last beat is the pad
record.

Records back
------------

Return the blocks in the order in which they left on ``m_rec``, each block
whole before the next. Split a block's records into chunks of 256 records
aligned to the block's start, and send the highest chunk first, each chunk's
beats in ascending order. Raise ``s_ret_tlast`` on the last beat of every
chunk. Return every record unchanged, flags included. The block holds
``s_ret_tready`` low while all its buffer regions are full, which can last the
time to code a chunk.

Coded words
-----------

Store each block's ``m_code`` beats downward, the first beat at the highest
address, and write only the bytes that ``m_code_tkeep`` marks. An odd last beat
has ``m_code_tkeep`` = ``1100`` and writes its upper half only. Read upward
from its lowest written byte, the block is then its 16-bit little-endian words
in the order in which a decoder reads them. ``m_code_tlast`` marks the block's
last beat. The coded stream carries neither the block's symbol count nor its
tag, so the chip must store both beside it.


Register ring
=============

The block is one node of the chip's register ring and answers the node id set
by the parameter ``RING_NODE_ID``. It forwards every other packet with a fixed
latency. The ring master must keep to these rules.

- Keep at most one request on the ring, and wait for its reply or error reply
  before the next. A second request for this node while one is pending is
  discarded without a reply.
- Separate packets by at least one cycle with ``ring_in_valid`` low.
- Send each request with exactly its type's length. A request of another
  length is dropped without a reply.
- After ``ring_rst_n`` rises, keep ``ring_in_valid`` low for at least three
  ``ring_clk`` cycles. The node is released at the second edge and then waits
  for one idle cycle, and it drops whole any packet that starts earlier.
- A request pending at a ring reset gets no reply, so send it again after the
  reset. Discard a reply shorter than six bytes, which a ring reset has cut.
- An error reply means that the core was in reset. Send the request again once
  the core reset has ended.

A request that is pending when a core reset begins is performed before the
core reset or after it ends, so its reply can come as late as the end of that
reset. The master can therefore wait for a reply without a time-out, except
across a ring reset. The whole ring waits with it, so release ``rst_n`` by a
path that does not need this ring.


Scan
====

The scan ports ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` are on the south edge. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``ring_clk``, so time ``scan_in[7]`` and ``scan_out[7]`` against
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Conditions
   * - func
     - 0
     - 0
     - Both clocks at their functional frequencies.
   * - shift
     - 1
     - 1
     - Both clocks at 20 MHz. Hold ``rst_n`` and ``ring_rst_n`` high, since
       ``test_mode`` connects them straight to the flops.

During shift the SRAMs are deselected and every clock gate is open. The chain
lengths are reported by the scan insertion run.

The tester must keep ``scan_en`` and ``test_mode`` steady for at least three
``clk`` periods (3 x 13.333 ns = 40 ns) before every capture edge, because the
flow gives the paths from these ports three core cycles. The scan check's
testbench (checks/scan_tb.sv) fails on a capture edge closer to a change.

A capture edge selects the banks, so it can write a scan-loaded word into the
model's tables. After a scan test, assert ``rst_n`` and ``ring_rst_n`` with
``test_mode`` low before functional use, so that the clear sweep writes every
word again. Both revisions need this to code from the uniform start, and
revision 2 also updates a word that no clear sweep or update wrote off its
rule.


Port timing
===========

The budgets below are external delays at the block's pins, at the slow corner
with 400 ps of setup uncertainty on ``clk`` and 1.5 ns on ``ring_clk``. They
count from the mean arrival of the clock at the block's registers, not from the
``clk`` or ``ring_clk`` pin, so the block's own insertion delay is not part of
them. The Liberty views time the same ports against the clock pins, with the
insertion delay included. The minimum external delay is 0 and the hold
uncertainty 50 ps. Every input is driven by a ``sky130_fd_sc_hd__buf_4``, and
every output drives 20 fF. A backpressure signal takes its interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - Interface
     - Ports
     - Side
     - External delay, in and out (ns)
     - Left inside at the slow corner (ns)
   * - symbol stream
     - ``s_sym_*``
     - west
     - 5.3
     - 7.6
   * - records out
     - ``m_rec_*``
     - east
     - 6.0
     - 6.9
   * - record return
     - ``s_ret_*``
     - east
     - 6.7
     - 6.2
   * - coded words
     - ``m_code_*``
     - east
     - 6.7
     - 6.2
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - north
     - 20
     - 28.5
   * - reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 40% of the clock's period
     - the rest of the period, less uncertainty

In scan shift every port is held to 40% of the 50 ns period, 20 ns. ``clk``
enters on the south edge, and ``ring_clk`` and ``ring_rst_n`` on the north edge
with the other ring ports. ``rst_n`` and ``ring_rst_n`` are asynchronous, and
only their release is timed inside the block.


Revision 2
==========

Revision 2 of the archive format is built as an ECO of the routed revision-1
database. It changes the context model's update, which warms up with a shift of
2 and then 3 before the usual 4, and the value of ``REVISION``. Everything else
you connect stays as it is. The outline, the macros, the pins, the supply
straps with their feed points and the clock tree are those of revision 1, and
the sign-off configuration of revision 2 compares its ports, pin order, outline
and clock tree with the base. The changed logic contains no port register, so
the port budgets and constraints are the same as well.

At the ports only the values change. Records carry other ``cum`` and ``freq``
values once a context has been updated, and a block can code to a different
number of words. The frequency range stays 1 to 1006, as *rans_enc interface*,
section Revision 2, shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision 1
     - Revision 2
   * - ``REVISION`` (address 0x01)
     - 1
     - 2
   * - shift of a context's first, second and later updates
     - 4, 4, 4
     - 2, 3, 4

The coded stream does not say which revision made it. Software must read
``REVISION`` and store it with the archive, because a decoder has to apply the
update of the revision that coded the block.


Hand-off views
==============

The Makefile builds every view of revision 1 under final/ in the build folder
(``BUILD``, build/ by default) with ``make views``, and those of
revision 2 under build/eco/final with ``make eco-views``, by the same scripts
from the ECO database. ``make signoff`` builds both sets.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Files (build/final and build/eco/final)
     - Use it for
   * - GDS
     - rans_enc.gds
     - The chip's GDS merge and its DRC and LVS. It holds the layouts of the
       cells and the SRAM macros.
   * - LEF
     - rans_enc.lef
     - Placement and routing of the chip.
   * - Liberty
     - rans_enc_ss_100C_1v60.lib, rans_enc_tt_025C_1v80.lib,
       rans_enc_ff_n40C_1v95.lib
     - Timing of the chip with the block as one cell, in the functional mode.
   * - netlist
     - rans_enc_power.v, rans_enc.v
     - LVS with rans_enc_power.v, which has the supply pins and every cell
       but the fill. Gate-level simulation with rans_enc.v, which leaves out
       the fill, decap and tap cells. Both contain the scan chains.
   * - SPEF
     - rans_enc_ss_100C_1v60.spef, rans_enc_tt_025C_1v80.spef,
       rans_enc_ff_n40C_1v95.spef
     - Timing of the chip through the block's netlist with its parasitics, one
       file per corner.
   * - SDC
     - func.sdc, shift.sdc
     - One file per mode, with the port budgets above.

Each Liberty view and its SPEF file are written in a session with only that
corner's libraries loaded, because with several corners loaded the fast view
gets the slow corner's clock-to-output delays, which hides hold misses at the
chip. The ss, tt and ff files use the maximum, nominal and minimum extraction
rules. The Liberty views are timed with func.sdc only, so time the shift mode
with the netlist, the SPEF and shift.sdc.

The SDC files are written from the final database at the slow corner. Each
port budget names as its reference pin the register whose clock arrives
nearest the registers' mean, so the files read in any SDC tool without the
project's scripts.

The SRAM macros have a typical-only timing view, so the timing of paths through
them in the Liberty view and in the reports is an estimate. The views of the
fifth pass (the run record *Fifth pass*) are the latest, and neither revision is
signed off.
