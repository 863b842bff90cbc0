======================
rans_enc specification
======================

``rans_enc`` is the adaptive interleaved rANS entropy encoder of the
sequencing-archive compressor. It codes two-bit symbols, bases or quality
scores binned to four levels, in blocks, and it works in two passes through the
chip's DRAM. In the forward pass every symbol goes through an adaptive context
model, and the block sends one record per symbol to DRAM. A record holds the
cumulative count and frequency of the symbol. In the reverse pass the DMA
returns the records of a block in descending chunks, and two coding lanes code
them from the last record down with six interleaved 32-bit states. The coded
16-bit words leave last word first. The DMA stores them downward, so a decoder
reads the stream forward.

The block is one flat hardened level in sky130 with sky130hd cells and ten
SRAM macros, and it runs at 75 MHz. Its configuration and counters sit on the
chip's register ring at 20 MHz. You drive it through four AXI4-Stream ports and
the ring. Every port, format and register, and the arithmetic that links them,
is defined in *rans_enc interface*, which this document cites for them. How to
connect the block on the chip is in *rans_enc integration notes*.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Module
     - Job
   * - ``u_symbol_input``
     - ``symbol_input``
     - Registers ``s_sym`` at the west edge, unpacks 32 symbols a beat and
       keeps a window of the next symbols with their tag and block flags.
   * - ``u_model``
     - ``context_model``
     - Issues one or two symbols a cycle, reads and updates the four banks
       ``u_bank0`` to ``u_bank3`` (``sram_512x32``) and forms the records.
       It also runs the clear sweep.
   * - ``u_record_packer``
     - ``record_packer``
     - Packs two records a beat in symbol order onto ``m_rec``.
   * - ``u_return_unpacker``
     - ``return_unpacker``
     - Takes ``s_ret`` beats and writes each lane's records into that lane's
       reverse buffer.
   * - ``u_lane0``, ``u_lane1``
     - ``coding_lane``
     - Reverse buffer ``u_reverse_buffer`` (``sram_512x32``) and the coder for
       three states. ``u_lane1`` exists only with ``LANES`` = 2.
   * - ``u_reciprocal``
     - ``reciprocal_table``
     - Four slices ``u_slice0`` to ``u_slice3`` (``sram_1024x8``) and the
       filler ``u_filler`` (``reciprocal_filler``), a digit-serial divider.
   * - ``u_word_merger``
     - ``word_merger``
     - Merges the lanes' words in coding order, packs two a beat and drives
       ``m_code``.
   * - ``u_ring_node``
     - ``ring_node``
     - The node on the register ring, in the ``ring_clk`` domain.
   * - ``u_registers``
     - ``register_bank``
     - Configuration and counters in the core domain, reached over a
       four-phase handshake.

Every cell that is not inferred sits in a wrapper: ``sram_512x32``,
``sram_1024x8``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``),
``synchronizer`` (two flops) and ``reset_synchronizer``. The lane count is the
parameter ``LANES``. Two lanes are planned. Trial synthesis sets the final
count, and one lane is an accepted outcome. With one lane ``u_lane0`` carries
all six states and the block has nine macros.


Forward pass
============

Symbol input
------------

``u_symbol_input`` registers every ``s_sym`` beat, unpacks its 32 symbols and
marks each with its tag and with the flags for a block's first and last symbol.
It holds beats in two entries behind a registered ``s_sym_tready`` and keeps a
window of the next symbols for the model. It takes a new beat before the window
runs dry, so the model does not wait while the source keeps ``s_sym_tvalid``
high, with one exception. A block of 32\ *k* + 1 symbols (*k* ≥ 1) whose last
four symbols issue as two pairs costs one more cycle, because the symbol input
then frees both beat entries in one cycle. Every other block takes exactly the
issue rule's cycles. The symbol input reports the symbols and blocks it takes
to the counters. The formats are in *rans_enc interface*, section Symbol stream.

Context and banks
-----------------

The context of a symbol is the tag of its block and the five symbols before it
in the block. The 2048 contexts are spread over four banks of 512 words. The
bank is the XOR of the five previous symbols, and the address is the tag and
the four newest of them. Bank and address together name exactly one context,
because the oldest symbol follows from the bank and the other four. The mapping
is given in *rans_enc interface*, section Bank conflicts.

Inside a block, symbols *n* and *n* + 1 fall into one bank exactly when *s[n]*
equals *s[n-5]*. A run of one symbol therefore conflicts on every pair, but
pairs of equal neighbours, which are common in quality scores, do not.

Issue rule
----------

The issue stage takes the pair (*n*, *n* + 1) when both are in the window, *n*
is not the last symbol of its block, and their banks differ. Otherwise it sends
*n* alone and pairs *n* + 1 with *n* + 2 in the next cycle, so the window slides
by one or two symbols a cycle. The banks are compared as computed from the
actual contexts, which also holds in a block's first five symbols. A pair never
straddles a block end, which costs at most one cycle a block. The rule in full,
and how it shows in ``CONFLICT_CYCLES``, is in *rans_enc interface*, section
Bank conflicts.

Read, update and bypass
-----------------------

Each bank reads on port 1 and writes on port 0, one word each a cycle. The loop
takes one cycle. The addresses issued in cycle *t* - 1 are sampled by the banks
at the edge that starts cycle *t*, and the read data arrives after the falling
edge of *t*. From the word come the record (``cum`` and ``freq`` of the
symbol) and the updated word, both registered at the end of *t*. The bank
samples the write-back at the edge that starts *t* + 2 and writes it during that
cycle.

A read of the same word in cycle *t* + 1 would see the old value, and one in
*t* + 2 would meet the write. The model therefore has two bypass sources, the
update formed in the issue cycle (which the bank writes two cycles later) and
the update register (which the bank writes in the next cycle). The newer one
wins when both match, which happens when one context comes up in three
consecutive cycles. The issue stage compares each new address with the two
previous cycles' addresses and, on a hit, registers the bypass word itself
rather than the hit flags. In the read cycle the word select is then an OR of
the one-hot bank data and that registered word, with no late select. A read
that would meet a pending write is not performed at all, because the bypass
supplies its data, and so the assertion in the wrapper never fires. The symbol
is also known a cycle ahead, so the choice between the falling and rising form
of each count is a registered select as well.

The update rule is in *rans_enc interface*, sections Context model and
Revision 2. The two spare bits travel with the counts through both bypass
sources and the write-back. Revision 1 passes them unchanged, and revision 2
keeps its update count in them.

The update in one carry chain
-----------------------------

Taken literally, each new count needs a subtraction and then a shift and an
addition, two carry chains in series. The shifted difference is rewritten so
that each count needs one. Write *d* for the shift and ``C mod 2^d`` for the low
*d* bits of ``C``. For a falling count, (``C`` - k) >> *d* equals
(``C`` >> *d*) - *b*, where *b* is 1 when ``C mod 2^d`` < k. The new count is
then::

    C' = (C + b) - (C >> d)

When *b* is 1, ``C mod 2^d`` is at most 2, so adding *b* changes only the two
low bits and carries nothing. For a rising count, write ``~C`` for the 10-bit
complement 1023 - ``C``. Then 1020 + k - ``C`` equals ``~C`` - (3 - k), and::

    C' = (C - b') + (~C >> d)

where *b'* is 1 when ``C mod 2^d`` >= 2\ :sup:`d` - 3 + k, and subtracting it
borrows nothing. Each count is therefore one 10-bit addition or subtraction of
an operand of 10 - *d* bits, and the correction bits come from the low *d* bits
in parallel with it. Revision 1 has *d* = 4, so *b'* is 1 when ``C[3:0]`` >=
13 + k. The identity needs only 3 - k < 2\ :sup:`d`, so it holds for the shifts
of 2 and 3 in revision 2 as well, where *b'* is 1 when ``C[1:0]`` >= 1 + k or
``C[2:0]`` >= 5 + k.

Record packing
--------------

``u_record_packer`` collects the records in symbol order, two a beat, adds the
pad record after an odd block's last record, and drives ``m_rec``. When
``m_rec_tready`` holds it back, the model stops at the issue stage. The packer
keeps room for the records of the two cycles already in the bank pipeline, so
no read is lost.


Reverse pass
============

Chunks and reverse buffers
--------------------------

The DMA returns the records of a block in chunks of 256 records aligned to the
start of the block, highest chunk first, as *rans_enc interface*, section
Record return, defines. ``u_return_unpacker`` writes record 2\ *k* of each beat
to lane 0's reverse buffer and record 2\ *k* + 1 to lane 1's. With one lane
both records of a beat go to lane 0 in two writes, so a beat takes two cycles.

Each reverse buffer is split into regions of 256/``LANES`` records, four of 128
with two lanes and two of 256 with one, so a chunk fills exactly one region in
each lane. The regions are used in rotation. A lane reads a filled region from
its highest written entry down to entry 0 while the unpacker fills the others,
so a read and a write never meet in one region. ``s_ret_tready`` is low while no
region is free. The pad record of an odd block takes the top slot of lane 1's
first region and passes as a bubble.

Coding lanes
------------

Lane 0 holds states *X0*, *X2* and *X4*, and lane 1 holds *X1*, *X3* and *X5*.
The lanes advance in lockstep, one record each a cycle, and all three stages of
both lanes stall together on one registered enable. Each state goes round a
loop of three stages:

1. Renormalize. When *x* is at least ``freq`` << 22, emit ``x[15:0]`` and
   shift *x* right by 16.
2. Divide. Form the quotient *q* by the reciprocal multiply described below.
3. Encode. *x* + ``cum`` + *q* (1024 - ``freq``).

A lane's consecutive records use its three states in turn, so each state is
back in stage 1 three cycles after it left. With one lane, ``u_lane0`` holds
all six states and each comes back after six cycles. The reciprocal entry and
*x_max* = ``freq`` << 22 are looked up and formed from the record before it
enters the loop, so neither lies on the loop. Each state starts at
2\ :sup:`16` when the block's last record, the first to be coded, enters. A pad
record passes its state unchanged. After record 0 the lanes flush their states
in the order that *rans_enc interface*, section Coding, gives.

Reciprocal table
----------------

No 32-bit reciprocal divides exactly over the whole state range. Frequency 1
needs 2\ :sup:`32`, and for 98 frequencies from 741 up the largest 32-bit
value gives a quotient one too large near *x_max*. The table therefore holds
the low 32 bits ``r_low`` of the 33-bit reciprocal::

    s = ceil(log2 freq)             (0 for freq 1)
    r = ceil(2^(32+s) / freq)       2^32 <= r < 2^33, top bit implied
    q = (x * r_low + (x << 32)) >> (32 + s)

The extra term costs one more row of partial products. The quotient equals
floor(*x* / ``freq``) for every 32-bit *x*. Write *r* ``freq`` =
2\ :sup:`32+s` + *e* with 0 <= *e* < ``freq``. Then *x* *r* / 2\ :sup:`32+s`
exceeds *x* / ``freq`` by *x* *e* / (``freq`` 2\ :sup:`32+s`), which is less
than *x* / 2\ :sup:`32+s` < 2\ :sup:`-s` <= 1 / ``freq``. The fractional part
of *x* / ``freq`` is at most (``freq`` - 1) / ``freq``, so the excess never
reaches the next integer.

Entry *f* of the table, at address *f*, holds ``r_low`` of frequency *f*.
Slice *i* holds byte *i* (bits 8\ *i* + 7 to 8\ *i*). Entry 0 holds 0 and is
never read. Lane 0 reads port 0 of the slices and lane 1 reads port 1.

Both revisions keep every frequency between 1 and 1006 (*rans_enc interface*,
sections Context model and Revision 2), so the table and the proof above cover
every frequency that reaches a lane. Entries 1007 to 1023 are filled but never
read.

Word merger
-----------

Each lane emits at most one word a cycle. ``u_word_merger`` puts lane 1's word
ahead of lane 0's from the same cycle, because lane 1 holds the higher symbol,
packs two words a beat and drives ``m_code`` in the format of *rans_enc
interface*, section Coded stream. When ``m_code_tready`` holds it back, it
stops both lanes through their common enable.


Throughput
==========

The target is at least 0.7 symbols per cycle per lane, sustained on the mixed
workload. That workload alternates base blocks (tag 0) and quality blocks
(tag 1) of 1,024 to 8,192 symbols, in equal numbers of symbols. Each base
repeats the previous one with probability 0.35 and is otherwise drawn
uniformly from all four. Each quality level repeats the previous one with
probability 0.75 and is otherwise drawn afresh with weights of 5, 10, 15 and
70% for levels 0 to 3. The testbench draws the stimulus from its own seeded
generator.

The figure ``symbols_per_lane_cycle`` is the smaller of two rates over the
steady part of that run. One is the symbols taken on ``s_sym`` per cycle,
divided by ``LANES``. The other is the records coded per lane per cycle while a
block waits to be coded. Every stall counts, whether it comes from conflicts,
chunk turnarounds, flushes or the testbench's DMA.

The forward pass is the bottleneck. Computed from the statistics of the
workload, the issue rule gives about 1.72 symbols a cycle on bases and 1.27 on
quality scores, which is 0.73 symbols per lane cycle with two lanes, only 4%
above the target. The workload run measures the figure. Beyond the issue rule's
cycles, the forward pass loses only the one cycle that section `Symbol input`_
adds to some blocks of 32\ *k* + 1 symbols. No other stall may be added to the
forward pass.

The issue rule depends on the symbols only, never on the counts, and each lane
takes one record a cycle whatever its frequency. Revision 2 therefore has the
same rate as revision 1. It changes only the number of coded words, and the two
words that the lanes can emit in a cycle always fit into one ``m_code`` beat.


Table fill and clear sweep
==========================

After you reset the core, two fills run at the same time. The model writes the
uniform word (256, 512, 768, spare 0) to all 512 addresses of the four banks
through port 0, which takes 512 cycles. It then sets ``STATUS`` bit 0, and
``s_sym_tready`` may rise. The filler computes *r* for frequencies 1 to 1023
with a digit-serial divider that gives two quotient bits a cycle, 17 cycles an
entry, and writes ``r_low`` into port 0 of the four slices. With one cycle for
entry 0 this takes 17,392 cycles (232 µs). It then sets ``STATUS`` bit 1,
``s_ret_tready`` may rise, and the clock of the filler is gated off. Lane 0
takes over port 0 of the slices. The ``clk`` edges at which the ``STATUS`` bits
are set and the ports open are given in *rans_enc interface*, section Resets at
the ports.


Register ring
=============

You reach the registers over the register ring. ``u_ring_node`` runs on
``ring_clk``. It takes packets from ``ring_in``, forwards every packet that is
not a request for this node, and passes each request for this node to
``u_registers`` in the core domain. The packet format, the node's rules and the
register map are in *rans_enc interface*, sections Register ring and Registers,
and the outcomes where requests meet are in its section Where requests meet.

The crossing is a four-phase request and acknowledge. The ring side holds the
type, address and data in registers, raises ``req``, and the core side
synchronizes it, performs the access, puts the read value into a snapshot
register and raises ``ack``. The ring side synchronizes ``ack``, takes the
value and drops ``req``, and the core side then drops ``ack``. Only ``req``,
``ack`` and the two state machines are reset. The address, data and snapshot
registers have no reset, so either side can be reset alone without a toggle out
of step, and a request in flight at either reset is never altered. *rans_enc
interface*, sections Ring request and core reset and Ring request and ring
reset, give when such a request is performed. The ring side raises a new
request only while it sees ``ack`` low, so an acknowledge left over from before
a ring reset cannot complete the next request.

The node learns whether the core is in reset by passing the internal core reset
through a two-flop synchronizer on ``ring_clk``, which ``ring_rst_n`` clears
and ``rst_n`` does not. While the node sees the core in reset, it refuses
requests with an error reply.

The counters sit in ``u_registers`` behind one clock gate. The symbol input
reports the symbols and blocks that it takes, the model reports each cycle in
which a conflict split an available pair, and the port handshakes of ``m_rec``,
``s_ret`` and ``m_code`` are counted from the port signals.


Resets
======

The block has one reset for each clock domain. Each is asserted asynchronously
and released through a ``reset_synchronizer``, so a domain leaves reset at the
second edge of its own clock after the pin rises. When ``test_mode`` is high,
the pin drives the domain directly.

A core reset (``rst_n``) clears the core logic: the symbol input, the model,
the lanes, the filler, the word merger, the register bank with its
configuration and counters, and the core side of the ring crossing. The clear
sweep and the reciprocal fill then run again, the model starts from the
uniform distribution, and every partial block is gone. The ring node goes on
forwarding and refuses requests for this node while it sees the reset.

A ring reset (``ring_rst_n``) clears only the ring node and the ring side of
the crossing. The streams, the registers and the counters go on unchanged. A
request in flight is lost or completed in the core, without a reply.

A reset must last at least three cycles of every clock whose synchronizers it
clears. One cycle lets the clock gates take the enable that the reset forces,
since their latches pass it only while the clock is low. Two more cover the two
stages of those synchronizers. ``rst_n`` clears synchronizers on ``clk`` only,
so its minimum is 3 x 13.333 ns = 40 ns. ``ring_rst_n`` clears synchronizers on
``ring_clk`` only, so its minimum is 3 x 50 ns = 150 ns. The synchronizer that
tells the ring node of a core reset belongs to the ring side, so a core reset
of minimum length can pass without the node seeing it. *rans_enc interface*,
section Ring request and core reset, gives the outcome.

What each reset shows at the ports is in *rans_enc interface*, section Resets
at the ports. No port accepts a transfer while the logic behind it is in reset.


Scan
====

You shift the block through eight scan chains, which the flow stitches after
synthesis, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the core
flops and are balanced in length. Chain 7 holds the ring domain and shifts on
``ring_clk``. No chain ends on the first stage of a synchronizer. In the shift
mode both clocks run at 50 ns.

Three features make shifting safe. ``scan_en`` deselects every SRAM inside its
wrapper, so shifting writes nothing into the banks, buffers or slices.
``scan_en`` also drives the test enable of every clock gate, so every flop
shifts. ``test_mode`` bypasses both reset synchronizers, so the reset pins reach
the flops directly and the synchronizer flops can shift. The chain lengths are
taken from the scan insertion run.


Floorplan
=========

Macros and rows
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 22 15 15

   * - Macro
     - Count
     - Size (µm)
     - Area each (mm²)
     - Area (mm²)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (512x32)
     - 6
     - 683.1 x 416.54
     - 0.2845
     - 1.7072
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (1024x8)
     - 4
     - 455.3 x 446.46
     - 0.2033
     - 0.8131
   * - Total
     - 10
     -
     -
     - 2.5203

Port 0, the read-write port, has its pins on a macro's south and west sides,
and port 1, the read port, on the north and east sides. The exception is port
1's address bits 7 and 8 of the 512x32 macro, which sit on its south side. Each
macro therefore needs a channel all round. The supply pins of a macro are met4
stripes on its west and east sides and met3 stripes along its north and south
sides, and the macro obstructs met1 to met4 inside.

The macros stand in three rows with two logic channels between them.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Row
     - West to east
     - Orientation
     - Macro width (µm)
   * - top
     - bank 0, bank 1, lane 1 reverse buffer
     - banks FS, so the read ports face the upper channel, and the buffer
       R180, read port down and write port's side pins east
     - 3 x 683.1 = 2049.3
   * - middle
     - reciprocal slices 0 to 3
     - R0, port 1 up to lane 1 and port 0 down to lane 0
     - 4 x 455.3 = 1821.2
   * - bottom
     - bank 2, bank 3, lane 0 reverse buffer
     - banks R0 with read ports up, buffer FN (mirrored east to west) with
       read port up and write port's side pins east
     - 3 x 683.1 = 2049.3

Every lane reads one port of all four slices and the read port of its own
reverse buffer. With the slices in the middle row, lane 1 lies in the upper
channel between the slices' port 1 and its buffer's read port, and lane 0 in
the lower channel between port 0 and its buffer. The banks stand in two
columns at the west, bank 0 over bank 2 and bank 1 over bank 3, read ports
facing the channels. The model's loop registers lie at the west end of the
lower channel, under bank 2's read port (x 50 to 683 µm on placement 32), and
take the data of banks 0 and 1 through the west edge channel and the gap
between slices 0 and 1. Both reverse buffers turn their write port's
side pins (address, select and write enable) to the east column, where the
return unpacker writes them. With one lane the bottom row holds banks 2 and 3
only.

With the slices at the bottom (placements 9 to 29) lane 0 read port 0 from
across the die, and the buffer trees of those 32 nets were the largest single
part of the cells' growth. Lane fences were tried in both arrangements and
failed (runs/floorplan_study.rst), so no cell is fenced. The scan swap keeps a
flop in its unit's fence should a fence be set.

Core size
---------

Starting utilization is the standard-cell area of the synthesized netlist over
the area of the placer's rows. Every macro has a keep-out of 40 µm on its east
and west sides and 35 µm on its north and south sides. The keep-outs carry no
placer rows, only the pin rows below, so the 80 µm gaps between macros in a row
serve as routing channels to the macros' side pins. The core is sized from the
macro rows, the channels and the east column, and the rows are then cut to the
target utilization: each channel keeps a band of rows in its middle, and each
east gap keeps rows at the east edge for the units beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - standard-cell area of the synthesized netlist
     - 201,730 µm² (33,872 cells)
   * - with every flop as its scan twin
     - 218,570 µm²
   * - width that the top and bottom rows need
     - 3 x 683.1 µm, two gaps and the west edge channel, 2,301.2 µm once the
       macros snap to the strap grid
   * - core
     - 2,301.2 µm and the 170 µm east column: 2,441.2 x 1,661.9 µm
   * - die
     - 2,501.9 x 1,721.8 µm, 4,307,740 µm², 1.45:1
   * - placer's rows
     - 419,434 µm²
   * - starting utilization
     - 48.10% (0.10 points above the target)
   * - average density of the placer's rows at the start, with the scan twins
     - 218,570 / 418,526 = 0.522 (the rows before taps)

The height is the three macro rows, two channels of 150 µm from macro edge to
macro edge and the 35 µm edge channels. The die adds a 30 µm ring for the power
straps. The outline's bound of 4,400,000 µm² leaves 92,000 µm² of it unused.
The flow prints each figure in its floorplan log.

Pin rows and pin cells
----------------------

An SRAM input has a gate of 0.06 µm², so its wire must be short. A met4 pin (a
north or south pin) reaches its driver's diffusion on met4 whatever the route,
since no signal runs above met4, and with that diffusion on the wire it
tolerates about 110 µm of met4. A met3 pin (an east or west pin) may be reached
through met4, which leaves its met3 stub without the driver's diffusion, and
such a stub tolerates about 15 µm. The keep-outs put most SRAM inputs far
beyond that from any row: each 512x32 macro of the top and bottom rows turns
its 40 port-0 inputs (``din0``, ``wmask0``, ``addr0[1:0]``, and port 1's
address bits 7 and 8) to the die edge, 465 µm from the nearest row, and the
side pins face the 80 µm gaps, which are keep-out from wall to wall.

Every SRAM signal input therefore gets a cell of its own: a ``buf_8`` with a
``diode_2`` on its input, which protects the long wire from the logic, within
30 µm of a met3 pin or 60 µm of a met4 pin. A pin tied to a constant gets a tie
cell within 12 µm, since a tie cell's output brings no diffusion, or where no
site is that close a buffer fed by a tie cell of its own. The clock pins are
left to the clock tree. The buffer is a ``buf_8`` because the wire from the
channels to a die-edge pin runs 450 µm or more: with a ``buf_4`` (an input gate
of 0.25 µm²) and one diode, 77 such inputs stood over the ratio on a trial's
global route, the worst at 5,986 against 3,308, and a ``buf_8`` has three
times the gate. The flow's pin step places these cells before global
placement and fixes them. Where no placer row lies within reach of a pin, it
uses rows cut into the keep-out beside the pins (pin rows).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Pin rows
     - Size
     - Serve
   * - band along a north or south edge
     - two rows (5.44 µm), from 8 µm before the first pin of a run to 8 µm
       past its last, at least one strap pitch (28.74 µm) long
     - the port-0 inputs and port 1's address bits 7 and 8 on the die-edge
       side of the top and bottom rows
   * - column beside an east or west edge
     - 6.44 µm wide (a tap and a ``buf_8``, with the ``diode_2`` in the next
       row), as tall as the run of pins and 8 µm more at each end
     - the side pins, in the gaps and at the row ends

A run is a group of pins on one macro edge with no more than 30 µm between
neighbours. Each band and column stands 5 µm from its macro and carries a tap
every 14 µm. The pins that face a channel lie 46.5 µm from its band of rows
(the 35 µm keep-out and the band's routing margin), within a met4 pin's reach,
so their cells stand in the band and they need no pin row. The grid brings its
met4 straps to within 2 µm of every macro, so that both supplies reach every
pin row, and each band spans a strap pitch so that straps of both nets cross
it. A hard placement blockage covers each pin row during global placement.
After it, fixed filler cells take every free site of the pin rows, because the
legalizer counts no site under a blockage as part of a row, and the clock tree
leaves the pin rows out. Only the pin step fills them.

With the netlist of this revision the pin step gives each of the 470 SRAM
signal inputs a cell of its own: 442 buffers, 72 of them in the channels'
bands, and 28 tie cells, with 4 more tie cells feeding the buffers of tied pins
that face a channel. No pin cell stands farther than 53.8 µm from its pin. The
pin rows take 18,903 µm² in 616 rows, sized from those pins and not as spare
room.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - standard-cell area of the synthesized netlist
     - 201,730 µm² (33,872 cells)
   * - placer's rows
     - 419,434 µm²
   * - starting utilization over the placer's rows (the target's measure)
     - 48.10%
   * - pin rows
     - 18,903 µm² in 616 rows
   * - starting utilization over all rows
     - 46.02%

Port registers
--------------

Every stream port should have a register within 100 µm of its pin, on both
sides of every handshake. A port's registers are those that every path from
the port reaches within two gates (buffers and hold delay cells not counted),
or that drive the port alone through as many. ``make check-ports`` measures
each such port on the final database. Of the 251 stream ports, 218 have
registers by that rule. The 33 without are the 18 record bits tied low by the
record format, and the ports that feed logic running on beyond two gates: the
ready inputs ``m_rec_tready`` and ``m_code_tready``, which stall their
pipelines, and the symbol controls ``s_sym_tvalid``, ``s_sym_tlast``,
``s_sym_tkeep`` and ``s_sym_tuser``, which the symbol input decodes before it
registers them.

The flow can fix one register of each port beside its pin before global
placement (``fix_port_registers`` in flow/settings.tcl), but leaves them to the
placer. Fixed there, they drew the stream units and the lanes' ends to the die
edges: the clock tree came out 0.3 to 0.45 ns later at ss and the west end of
the upper channel took twice its overflow (runs/pin_row_trials.rst). The rule is
therefore open. The symbol pins face the upper channel's band of rows and
25 µm past each end of it, every second met3 track, which keeps that option
open.

Every input port other than the two clocks gets a buf_8 of its own from the
pin step, in the nearest row within 100 µm of its pin, with a diode at its
input, and the net from the pin to the buffer is kept from repair. A port
brings no diffusion to its wire, and without that rule hold repair put a delay
cell straight on each symbol port, 34 to 63 µm from its pin, where 26 of those
gates stayed over the antenna ratio (runs/ninth_pass.rst). Placed later, at
global placement, the diodes landed up to 40 µm from their buffers and 11 of
them stayed over (runs/tenth_pass.rst). Hold and setup repair now work behind
the port buffer. The three ports on the south edge (``rst_n``, ``scan_en``,
``test_mode``) have no row that near and keep global placement's buffer and
diode. A clock input whose pin wire is over the slew limit after routing gets a
clkbuf_16 beside its pin (the ring clock on the eleventh pass).

Channels, bands and the east column
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Band, north to south
     - Height (µm)
     - Rows and contents
   * - top row
     - 416.54
     - The east gap keeps 95 µm of rows at the east edge for the register bank
       and the ring node, under the ring pins.
   * - upper channel
     - 150
     - A band of 21 rows (57 µm) in the middle: the symbol input at the west
       end, lane 1 along its length from slice 0's port 1 to its buffer's
       read port. Between the band and each keep-out lie 11.5 µm without
       rows, so each macro edge has 46 µm of routing beside it.
   * - middle row
     - 446.46
     - The east gap keeps 95 µm of rows at the east edge for the word merger
       and the return unpacker, beside the ``s_ret`` and ``m_code`` pins.
   * - lower channel
     - 150
     - A band of 21 rows: the model at the west end, under bank 2's read
       port, and lane 0 from the slices' port 0 to its buffer.
   * - bottom row
     - 416.54
     - The east gap keeps 64 µm of rows at the east edge for the record
       packer, beside the ``m_rec`` pins.

Each band is a whole number of rows, rounded down, so the rows stay within the
target. The east column is 170 µm wide beyond the macros' east edges. It
carries the 173 stream pins, both reverse buffers' write ports and the lanes'
words from north to south; at 62 µm it overflowed global routing in every
placement up to placement 26. Each gap between two macros gets a soft placement
blockage 15 µm deep beyond the keep-outs at both ends, where it opens into a
channel, so that the placer leaves the mouths for routing.

Channel widths
--------------

Each channel must carry the nets that cross it. ``make report-channels`` counts
them on a placed or routed database: a net crosses a cut line of a channel or
gap when it has pins on both sides, and takes one track there. Against that
stand the routing tracks that cross the cut on met1 to met4, less those beside
the rails and straps and less the global router's layer adjustments. On
placement 32's global route the fullest cut of each region gives:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Region
     - Nets crossing
     - Tracks
     - Use
     - Width for 50% (µm)
   * - upper channel (150 µm)
     - 304
     - 435
     - 70%
     - 218
   * - lower channel (150 µm)
     - 331
     - 428
     - 77%
     - 238
   * - east column (170 µm)
     - 293
     - 376
     - 78%
     - 266
   * - gap between slices 0 and 1 (88 µm)
     - 145
     - 206
     - 70%
     - 123
   * - west edge channel (41 µm)
     - 55
     - 90
     - 61%
     - 50
   * - every other gap and edge channel
     - 17 to 75
     - 102 to 329
     - under 35%
     - under 67

Lane 1 gives 214 of the upper channel's 304 nets and lane 0 228 of the lower
channel's 331, since each lane reads all four slices along its channel. The
model's read data of banks 0 and 1 gives 111 of the 145 nets in the gap between
slices 0 and 1, and the word merger and repair buffers most of the east
column's. Widening the two channels and the east column to half their tracks
would add about 156 µm of height and 96 µm of width, a die of about
4.88 mm², over the outline's bound, so the widths stand at 70% to 78% of their
tracks and the global route decides: placement 32 routes globally with 136 of
overflow, all of it where the banks' read data leaves the macros. The record in
runs/channel_widths.rst gives every region and what the count leaves out.

Cell growth and final density
-----------------------------

The rows start at a density of 0.523 with the scan twins. Taps, the clock tree,
repair and antenna diodes add to that. On met1 to met4, rows that end about 65%
full route, and rows at 71% to 85% did not (the second full pass), so the
growth from the synthesized netlist must stay near 35%. Signal wires are
estimated on met3 before global routing, because global routing gave 1.84 times
the capacitance that met2 estimated, and repair sized for met2 then left weak
gates on long wires. Placement 32 grew 34.5% to global route (267,516 µm²,
65.9% of the rows). The antenna diodes go in at the end of global routing,
one or two beside each gate that the global routes leave over the ratio and
none farther than 50 µm from its gate, so that they cost no placement change.
Placement 37 takes 1,046 of them, where repair_antennas wanted 2,706 and
placement 35's 3,910 had slowed the detailed route. What the routed wires still
break gets two more such rounds after the two rounds of repair on the routed
database, so that the nets that repair reroutes are covered too. ``make
report-growth`` gives the growth of any stage by kind and unit.

The macros' address and mask pins carry a 40 ps slew limit that no cell meets
at the slow corner. They are listed as macro pins with a reason and held to the
SDC's design limit of 1.5 ns, the cell library's own, at sign-off. The flow
reads the SRAM Liberty without the 40 ps lines, so during repair those pins
fall to the SRAM library's default limit of 0.5 ns and get buffers at the
pins. A design limit of 0.75 ns made repair after placement insert about 4,700
buffers and left the rows 72% full.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Side
     - Ports
     - Pins
     - Position
   * - west
     - ``s_sym_*``
     - 78
     - facing the upper channel's band of rows and 25 µm past each end of it,
       every second track
   * - east
     - ``m_rec_*`` (67), ``s_ret_*`` (67), ``m_code_*`` (39)
     - 173
     - ``s_ret`` and ``m_code`` beside the middle row, ``m_rec`` beside the
       bottom row
   * - north
     - ``ring_*``
     - 20
     - above the top row's east gap and the ring node
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20
     - in the gap of the bottom row nearest the middle of the edge, between
       bank 3 and lane 0's buffer

Pins on the east and west sides are on met3, and pins on the north and south
sides on met2.


Clocking
========

The core clock tree has one root, the ``clk`` pin near the middle of the south
edge. It climbs through the gaps of the bottom row into the two channels and
branches into the gaps of the macro rows. Four clock gates sit at the roots of
their branches, one for each lane, one for the filler and one for the counters.
They stand beside the root buffer, so that gated and free registers lie the same
number of buffers below it.
Each is a ``clock_gate`` with its test enable on ``scan_en``. The model, the
banks and the stream ports are clocked without a gate. The registers at the
ports are clocked near the mean arrival of their clock.

Each gate and the head buffer drive spokes, and each spoke drives the leaves
of one band. A spoke stands a quarter of the way from the root towards its
leaves, at most 60 µm from it, within the root's band, so that the forty-odd
spokes do not pile up on the root's spot, where the legalizer would pack lane
0's logic too tightly to route. The free spokes that would arrive after every gated spoke hang on
the root buffer's net instead, so that they do not set the arrival that the
other spokes are padded to. Padding stands at the spokes' inputs beside the
root, never at the far end of a spoke, and it is tuned on the global routes
that the detailed router follows.

The four banks' clock pins are clocked 0.90 ns before the registers' mean
arrival at ss, which is 0.32 ns at ff (useful skew), and each may stand
0.15 ns (0.06 ns at ff) from that plan, early or late. The amounts are
``bank_clock_advance`` and ``bank_clock_tolerance`` in flow/settings.tcl, and
the choice is made in the base because the ECO freezes the tree. The other six
SRAMs are clocked at the registers' mean arrival. The layouts handed off are
release 1.1's, whose tree was built to an advance of 0.60 ns, so their bank
pins stand as the table below gives and the project's clock check lists them
against this plan.

A bank sits inside the model's one-cycle loop. Its read address is captured at
the rising edge of ``clk1``, and its read data follows the falling edge of the
same clock, so an advance takes time from the issue-to-address path and gives
the same time to the read-to-update path. The sum of the two is set by their
logic and wires. The write port is captured at ``clk0``, which arrived 0.11 to
0.15 ns after the same bank's ``clk1`` on release 1.1. The table gives the
worst slack of each path through each bank on release 1.1 (the clean build of
commit 3215d77), setup at ss and hold at ff, with the ``clk1`` advance that
each bank had there, as ``make report-banks`` gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 19 19 12 13 13

   * - Bank
     - ``clk1`` advance
     - Address setup, base and revision 2
     - Read to update, base and revision 2
     - Write setup, base
     - Hold into the bank
     - Hold of the read data
   * - 0
     - 0.683 ns
     - 1.145, 1.096 ns
     - 1.093, 0.210 ns
     - 3.674 ns
     - 0.852 ns
     - 7.053 ns
   * - 1
     - 0.742 ns
     - 0.343, 0.299 ns
     - 0.869, 0.010 ns
     - 3.861 ns
     - 0.908 ns
     - 7.182 ns
   * - 2
     - 1.148 ns
     - 0.882, 0.830 ns
     - 2.075, 1.242 ns
     - 4.138 ns
     - 0.935 ns
     - 6.680 ns
   * - 3
     - 1.214 ns
     - 0.122, 0.380 ns
     - 1.186, 0.428 ns
     - 3.992 ns
     - 0.961 ns
     - 6.968 ns

Without any advance the address paths would keep 1.04 to 2.03 ns (each slack
plus its bank's advance) and the read-to-update paths -0.79 to +0.93 ns (each
slack less its bank's advance). The worst of each are bank 1's address path and
bank 3's read-to-update path, both in revision 2, at 1.04 and -0.79 ns, so an
advance of 0.91 ns leaves 0.13 ns on both. Bank 1 alone keeps both paths
positive in both revisions from 0.73 to 1.04 ns. The plan takes 0.90 ns, and the
tolerance of 0.15 ns keeps bank 1 inside that window. On release 1.1's logic
and wires, every address path would keep 0.14 ns and every read-to-update path
0.11 ns at the plan, the write paths at least 3.2 ns, and hold at ff at
least 0.79 ns into the banks and 6.5 ns out of them (ff values are the same
cells' delays, 0.35 times those at ss). Release 1.1 planned 0.60 ns on the
estimate that the address paths had several nanoseconds to spare, which holds
for the write port only. Its banks 2 and 3 ended 0.55 and 0.61 ns before that
plan: their pins were already 0.13 to 0.30 ns early on the tree's global route,
under the 0.175 ns at which a spoke is padded, and the routed wires moved them
0.31 ns further.

Each bank pin is therefore padded at its own clock buffer on the tree's global
routes, and tuned again with the spokes on the final global route. A pin that
the routed wires leave late cannot be corrected after routing. After the second
repair on the routed database the tree is trimmed on its extracted wires. A
leaf whose earliest register is more than 0.4 ns before the latest register
gets a clock buffer or delay cell between it and its registers, the one of
``clkbuf_2`` to ``clkbuf_16`` and ``clkdlybuf4s15_2`` to ``clkdlybuf4s50_2``
that brings its latest register nearest to 0.15 ns before the latest without
passing it. A bank pin more than 0.075 ns before its plan gets
one behind its own clock buffer in the same way, aimed at 0.10 ns before the
plan. Both nets that change are timed on placement estimates, because a net's
extracted parasitics no longer hold once its driver changes, and on release
1.1's database the routed wires put the trimmed bank pins 0.07 to 0.19 ns
later than those estimates, which the aim takes in. One buffer adds 0.17 to
0.21 ns and a delay cell up to about 0.95 ns. On
release 1.1 three spokes that the global route left early put 145 registers
0.37 to 0.52 ns before the latest, and the skew was 0.516 ns. A trial of the
trim on that database's second repair gave 0.399 ns.

``ring_clk`` has its own small tree from its pin on the north edge to the ring
node and the ring side of the crossing.

The tree must meet these targets at each corner and in each mode, measured from
the clock pin over every register and every SRAM clock pin with the wires of the
final layout. They are checked by ``make check-clocks``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Limit
   * - skew over the registers of one clock
     - 0.5 ns
   * - insertion delay at any register or SRAM clock pin
     - 3.0 ns
   * - SRAM clock pin other than a bank's from the registers' mean
       arrival, early or late
     - 0.5 ns
   * - bank clock pin from the registers' mean arrival less the bank
       advance, early or late
     - 0.15 ns at ss, 0.06 ns at ff

The insertion limit protects the stream interfaces at the chip level. The DMA's
registers sit on another branch of the chip's tree, which must be delayed by the
block's insertion to stay balanced with the block's port registers, and every
stream path then pays the 5% derate on both unshared branches. At 3.0 ns that
is 0.15 ns on each side, 0.3 ns a path, on top of the port budgets. A later
tree costs the chip's tree the same delay again on the DMA's branch and the
stream paths more derate.

The SDC sets no slew limit on clock paths, so the clock-pin slew is held only by
sign-off's own clock check.


Power grid
==========

The supplies ``VDD`` and ``VSS``, which the SRAMs' ``vccd1`` and ``vssd1``
join, run on a grid of three layers.

- Met1 rails follow every standard-cell row.
- Met4 straps run upright, 1.6 µm wide, a pair every 27.14 µm, in the
  channels and gaps. They stop at the macro keep-outs, because the macros
  obstruct met4.
- Met5 straps run across the whole block, 1.6 µm wide, a pair every 27.2 µm,
  over the macros as well, and join the met4 supply stripes of each macro.

Met5 carries power only, as it is the chip's power layer, and signals use met1
to met4. The met5 mesh of the chip feeds the grid at the block edge, at the
west and east ends of the met5 straps of the block, and not over every strap.
Each strap end carries a 4 µm supply pin, and the centres of those pins are the
feed points that the sign-off configuration gives as its power sources: 122 a
rail (61 straps, both ends). ``make power-sources`` writes them from the grid
database into signoff/power_sources.toml, which must be renewed after any
change of the floorplan.

The limit is 2% static drop per rail, which is 32 mV at 1.60 V, the supply of
the slow corner. The macros take 6 mW for each 512x32 and 3 mW for each 1024x8,
48 mW in all before the logic's own power, which the power check measures on
the workload. A met5 strap across the block is 2,502 µm long and 1.6 µm wide,
which is 45 ohm at 0.0285 ohm per square, and each rail has 61 of them. Fed
from both ends, a strap drops at most *I R* / 4, when its whole current *I*
enters at its middle. Keeping met5 within half the limit allows 4 x 61 x
16 mV / 45 ohm = 87 mA a rail, about 139 mW, nearly three times the macros'
share. The other half covers the met4 straps, the vias and the met1 rails,
which carry current over half a strap pitch at most. The IR check at the power
of the workload confirms the figure.


Timing budgets at the slow corner
=================================

The slow corner is ss, 1.60 V, 100 C with 5% derate on cells and wires, 10% on
the SRAMs, whose Liberty view is typical only, and 400 ps of setup uncertainty
on ``core_clk``. Hold is also signed off at ff. Every captured path pays about
0.18 ns for the scan mux. The SRAM figures rest on the typical model and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Budget
   * - bank read to update register
     - The read data arrives about 7.25 ns after the edge, which leaves
       13.333 - 7.25 - 0.4 = 5.68 ns. After the 5% derate and the scan mux,
       about 5.2 ns remain for logic and setup. The one-hot select among four
       banks and two bypass registers takes about 1.5 ns, one carry chain
       2.5 ns and setup 0.3 ns, 4.3 ns in all. The bank clock advance of
       section `Clocking`_ adds 0.9 ns, and 0.8 ns of what is left is kept
       for the shift select of revision 2.
   * - issue to bank address
     - A whole cycle from the registered window and issue count to the
       address pins, about 12.3 ns after clock-to-output, uncertainty and the
       macro's setup. It carries the window shift, the five-symbol XOR, the
       bank compare and the address select for four banks, and up to 1.4 mm of
       wire to the farthest bank. It ends at the bank's ``clk1``, so the
       bank clock advance of section `Clocking`_ is taken from it. It kept
       0.12 to 1.15 ns on release 1.1.
   * - lane state loop
     - Three cycles, one a stage. Each stage has 13.333 - 0.5 - 0.3 - 0.4 -
       0.18 = 11.95 ns, about 11.4 ns of logic after the derate. The
       reciprocal multiply is the longest stage. The RTL may split it across
       stage boundaries in carry-save form, as long as each state returns in
       three cycles.
   * - ports
     - A register within 100 µm of each stream pin, on both sides of every
       handshake. A backpressure input takes its interface's budget and feeds
       only the enables of the port registers. The budgets are listed in
       *rans_enc integration notes*, section Port timing.

If the placed timing of a path misses by more than 5% of the period, the RTL
changes before the flow does.


ECO readiness
=============

Revision 2 of the archive format adds warm-up to the update, as *rans_enc
interface*, section Revision 2, defines. Both revisions ship. The change enters
after netlist freeze as a functional ECO inside the one-cycle loop. It keeps
the frequency range of revision 1, so the reciprocal table, its fill and the
lanes stay as they are.

The base is built for it. The spare bits already travel through the bank words,
both bypass sources and the write-back, and the clear sweep writes them 0. The
ECO therefore changes combinational logic only: the increment of the count, the
shifted operand and correction bit chosen by the count for the three counts of
both update paths, and the ``REVISION`` constant. That is on the order of 100
cells. Because the rewrite of section `The update in one carry chain`_ holds
for every shift, each count stays one carry chain with a select in front of it.
The select costs about one mux level, 0.8 to 1.2 ns at the slow corner, against
the 0.8 ns reserve that the base keeps on the update registers and the bank
clock advance of section `Clocking`_. The lower channel's band around the model has free sites
for the new cells.

Written that way, the patch costs about 1,000 cells, because synthesis maps
the shift-2 and shift-3 cones afresh and no base net carries any part of them
(first ECO attempt, *Revision-2 ECO trial*). The patch therefore forms the
warm-up from the values that a count can hold while it warms up. In the functional
mode only the clear sweep and the update write a word, so a word read with u = 0 still holds the
uniform counts (256, 512, 768), and one read with u = 1 holds one of the two
results of a single shift-2 update from them, which bit 1 of the count tells
apart (193 or 447, 385 or 639, 577 or 831). The warm-up result is computed from
this rebuilt count, u[0] and the direction of each count, and u[1] selects
between it and the revision-1 result, whose adders stay untouched. The ECO's
synthesis maps that select as one 2:1 multiplexer per bit, apart from the rest,
and each base net that feeds two or more new cells gets a buffer of its own at
its driver, so that u[1] adds one multiplexer to the update path. Once the new
cells are placed, and again on their routed wires, the ECO stage replaces each
multiplexer on a path under 0.1 ns of slack by two levels of NAND2 gates (a
NAND2 of the revision-1 bit and u[1], a NAND2B of the warm-up bit and u[1],
and a NAND2 of the two), worst path first. The multiplexer took 0.62 ns into
0.042 pF at the slow corner, and the two levels take about 0.3 ns. Each split
costs two cells, so the split stops where sign-off's count of added and moved
cells (antenna diodes aside) reaches 282, which leaves 18 of the limit of 300
for the buffers and the moved resized cells of later repairs. Where the
routed wires still fail after the second routed repair, up to two more rounds
run while that count stays at 296 or below. Repair takes slew and
capacitance to 80% of their limits, because each split puts two loads a bit on
the select net and the placement estimate of that net fell short of its routed
wires. The same repair may also size up the base gates on a
failing path, since the ECO's wires load some of them more than the base did. The records
equal those of the rule in *rans_enc interface*, section Revision 2, for every
word that the block can write. A word written any other way would be updated
wrongly. Neither revision has such a write in the functional mode (a scan capture
can leave one, and the core reset that must follow a scan test clears it), and the patched model asserts in
every bench run that each word read during warm-up holds a count that can be
rebuilt (the assertion fails on all twelve runs when the clear sweep writes the
uniform counts less one). Note that this ties revision 2 to the clear sweep's
word, so a later change of the reset distribution must change the patch too.

The ECO keeps the floorplan, macros, pins, grid and clock tree, adds or moves at
most 300 cells, and joins any new flop to an existing clock leaf and scan chain.
It is a script on the signed-off base database, and its RTL change is a patch
that the build applies to a copy, so the base RTL and scripts stay as they are.
