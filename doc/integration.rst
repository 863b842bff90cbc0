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


Clocks and resets
=================

``clk`` and ``ring_clk`` run at the frequencies given in *rans_enc
interface*, section Ports, and are asynchronous to each other. The block
synchronizes every crossing between them itself, so you can derive them from
any sources.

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
takes a beat at most every 16 cycles, since the model issues at most two
symbols a cycle.


DMA
===

Records out
-----------

Store each block's ``m_rec`` beats in order. ``m_rec_tlast`` marks the block's
last beat, so the number of beats gives the block's record count rounded up to
even, including the pad record of an odd block.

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

A request that is pending when a core reset begins is performed after the core
reset ends, so its reply can come as late as the end of that reset. The master
can therefore wait for a reply without a time-out, except across a ring reset.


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


Power
=====

The block uses ``vccd1`` and ``vssd1`` only, for its cells and its SRAM
macros alike. Its grid is fed at the block edge, at the west and east ends of
its met5 straps, and the chip's met5 mesh must join the straps there. The
block's static-drop limit, given in *rans_enc specification*, section Power
grid, applies from these feed points inward. The drop of the chip's grid up to
the feed points adds to it and must fit within the chip's own share. The
block's power on the mixed workload comes from the power check of the sign-off
run.


Port timing
===========

The budgets below are external delays at the block's pins against the clock
at its ``clk`` or ``ring_clk`` pin, at the slow corner with 400 ps of setup
uncertainty on ``clk`` and 1.5 ns on ``ring_clk``. The minimum external delay
is 0 and the hold uncertainty 50 ps. Every input is driven by a
``sky130_fd_sc_hd__buf_4``, and every output drives 20 fF. A backpressure
signal takes its interface's budget.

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


Hand-off views
==============

The Makefile builds every view from the signed-off database, for the base and
for the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The block's layout, with the SRAM macros in place.
   * - LEF
     - The abstract: size, pins with their layers, obstructions on met1 to
       met4, and the supply pins on met5.
   * - Liberty
     - Port timing at the slow and fast corners, in both modes.
   * - netlist
     - The final gate-level Verilog netlist, scan chains included.
   * - SPEF
     - The parasitics extracted from the final layout.
   * - SDC
     - The block's constraints by mode, with the port budgets above.

The SRAM macros have a typical-only timing view, so the timing of paths through
them in the Liberty view and in the reports is an estimate.
