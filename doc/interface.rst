==================
rans_enc interface
==================

The encoder takes two-bit symbols on one AXI4-Stream, sends one record per
symbol to DRAM on a second, takes the records back in descending chunks on a
third, and sends the coded 16-bit words on a fourth. Its configuration and
counters are reached over the chip's register ring. This document gives what
you can see at these ports and registers, fully enough to check the block from
outside: the formats, the arithmetic that links them, the behaviour at reset,
and the outcome wherever two requests can meet on one address or resource. How
the block computes all this is described in *rans_enc specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 75 MHz (13.333 ns).
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 20 MHz (50 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Low in normal operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for test. Low in normal operation.
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - Scan chain outputs. They carry no meaning in normal operation.
   * - ``s_sym_tdata``
     - in
     - 64
     - ``clk``
     - 32 symbols.
   * - ``s_sym_tkeep``
     - in
     - 8
     - ``clk``
     - Valid bytes of a block's last beat.
   * - ``s_sym_tuser``
     - in
     - 3
     - ``clk``
     - Bit 0 is the stream tag. Bits 2:1 give the symbols in the last valid
       byte of a block's last beat.
   * - ``s_sym_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a block.
   * - ``s_sym_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid.
   * - ``s_sym_tready``
     - out
     - 1
     - ``clk``
     - The block takes the beat.
   * - ``m_rec_tdata``
     - out
     - 64
     - ``clk``
     - Two records.
   * - ``m_rec_tlast``
     - out
     - 1
     - ``clk``
     - Beat that holds the block's last record.
   * - ``m_rec_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid.
   * - ``m_rec_tready``
     - in
     - 1
     - ``clk``
     - The DMA takes the beat.
   * - ``s_ret_tdata``
     - in
     - 64
     - ``clk``
     - Two returned records.
   * - ``s_ret_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a chunk.
   * - ``s_ret_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid.
   * - ``s_ret_tready``
     - out
     - 1
     - ``clk``
     - The block takes the beat.
   * - ``m_code_tdata``
     - out
     - 32
     - ``clk``
     - Two coded words.
   * - ``m_code_tkeep``
     - out
     - 4
     - ``clk``
     - ``1111``, or ``1100`` for a last beat that holds one word.
   * - ``m_code_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a block's coded stream.
   * - ``m_code_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid.
   * - ``m_code_tready``
     - in
     - 1
     - ``clk``
     - The DMA takes the beat.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring byte is present.
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring byte is present.
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Parameter
     - Default
     - Meaning
   * - ``LANES``
     - 2
     - Number of coding lanes, 1 or 2. It changes the throughput only. Every
       port carries the same values in the same order with either setting.
   * - ``RING_NODE_ID``
     - ``6'h0A``
     - The node id that this block answers on the register ring.

The four streams follow AXI4-Stream. A beat is transferred at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. Once the block raises
``tvalid``, the beat and ``tvalid`` hold until the transfer, and the sources of
``s_sym`` and ``s_ret`` must do the same. The streams run independently, so
their timing relative to each other is free and only the order within each
stream is defined. Every output is driven by a register. A data output carries
no meaning while its ``tvalid`` or ``ring_out_valid`` is low.


Symbol stream
=============

A symbol has two bits. Symbol *i* of a beat (*i* = 0 to 31) is
``s_sym_tdata[2i+1:2i]``, so byte 0 holds symbols 0 to 3 with symbol 0 in its
least significant pair.

Every beat of a block except the last carries 32 symbols, and the source must
drive ``s_sym_tkeep`` to ``8'hFF`` on it. The block takes all 32 symbols of
such a beat. On the last beat (``s_sym_tlast`` high), ``s_sym_tkeep`` is a run
of ones from bit 0 that marks 1 to 8 valid bytes, and ``s_sym_tuser[2:1]``
gives the number of valid symbols in the last valid byte, with 0 meaning four.
A block of *B* beats whose last beat has *K* valid bytes and the count *V*
therefore holds 32(*B* - 1) + 4(*K* - 1) + *V* symbols. Symbols past that count
are ignored. A block holds at least one symbol.

``s_sym_tuser[0]`` is the stream tag, which keeps the contexts of two kinds of
stream apart, such as bases and quality scores. The block takes it from the
first beat of each block and ignores it on later beats. ``s_sym_tuser[2:1]`` is
read on the last beat only.


Context model
=============

The model holds one 32-bit word for every context, 2048 in all. A word holds
three cumulative counts and two spare bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - ``C1``
   * - 19:10
     - ``C2``
   * - 29:20
     - ``C3``
   * - 31:30
     - spare, 0 in revision 1 and the update count *u* in revision 2

``C0`` = 0 and ``C4`` = 1024 are implied. After a core reset every word holds
``C1`` = 256, ``C2`` = 512, ``C3`` = 768 and spare 0.

The context of symbol *n* of a block is the block's tag and the five symbols
before it in the same block, *s[n-1]* to *s[n-5]*, where a symbol before
symbol 0 counts as 0. Blocks of the same tag share contexts, and the words are
carried from block to block until the next core reset.

For symbol *s* whose context word holds ``C1`` to ``C3``, the record carries
``cum`` = ``C[s]`` and ``freq`` = ``C[s+1] - C[s]``. In revision 1 the word is
then updated for k = 1, 2, 3 and the spare bits are kept, so they stay 0::

    if k <= s:  C[k] = C[k] - ((C[k] - k) >> 4)           falls toward k
    else:       C[k] = C[k] + ((1020 + k - C[k]) >> 4)    rises toward 1020 + k

The next symbol with the same context sees the updated word. The records are
therefore exactly those of taking the symbols one at a time, in stream order,
since the last core reset. Every frequency lies between 1 and 1006, and both
ends can occur.

Revision 2
----------

Revision 2 of the archive format adds warm-up to the update, so that a new
context moves quickly toward its first symbols. It is built as an ECO of the
revision-1 block and changes nothing else at the ports. Register ``REVISION``
reads 2 in a revision-2 block and 1 in a revision-1 block.

Bits 31:30 of each context word hold the update count *u*, the number of
updates of that context since the last core reset, saturated at 2. The clear
sweep after a core reset writes *u* = 0 together with the uniform counts, and
the value 3 never occurs. The record is formed from the word before its update,
as in revision 1, and *u* does not enter ``cum`` or ``freq``. The update uses
the two lines of section `Context model`_ with the shift of 4 replaced by the
shift that *u* selects, for all three counts and in both directions, and it
writes the new counts back together with the new count.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - *u* read
     - Shift
     - *u* written
   * - 0
     - 2
     - 1
   * - 1
     - 3
     - 2
   * - 2
     - 4
     - 2

A context's first update therefore shifts by 2, its second by 3 and every later
one by 4. The count is carried from block to block with the counts until the
next core reset. It travels through both bypass sources and the write-back
exactly as the counts do (section `A word and its own update`_), so a context
that comes up again one or two cycles after an update sees the incremented
count and the new counts together. The records are again exactly those of
taking the symbols one at a time.

For example, after a core reset a block of tag 0 that holds symbol 0 four times
uses the all-zero context for every symbol. Its banks conflict on every pair,
so each symbol reads the update of the one before it through the bypass.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 16 12 12

   * - Symbol
     - Word read (``C1``, ``C2``, ``C3``, *u*)
     - Word read (hex)
     - Record ``freq``
     - Shift
     - Revision 1 ``freq``
   * - 0
     - 256, 512, 768, 0
     - ``30080100``
     - 256
     - 2
     - 256
   * - 1
     - 447, 639, 831, 1
     - ``73F9FDBF``
     - 447
     - 3
     - 303
   * - 2
     - 518, 686, 855, 2
     - ``B57ABA06``
     - 518
     - 4
     - 347
   * - 3
     - 549, 707, 865, 2
     - ``B61B0E25``
     - 549
     - 4
     - 389

Every ``cum`` of that block is 0. Every frequency of revision 2 lies between 1
and 1006, as in revision 1, and both ends can occur. After a core reset, a
block of 66 symbols 0 carries ``freq`` = 1006 in its last record, and a block
of 59 symbols 0 followed by one symbol 2 carries ``freq`` = 1 in its last
record. Runs of symbol 3 reach the same ends after 71 symbols, or 64 symbols
followed by one symbol 1.

The coded stream does not say which revision made it. A decoder must apply the
update of that revision, which software can learn from ``REVISION``.


Record stream
=============

A record has 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - ``cum``
   * - 19:10
     - ``freq``
   * - 20
     - ``first``, set on symbol 0 of the block
   * - 21
     - ``last``, set on symbol *N*-1 of the block
   * - 22
     - ``pad``, set on a pad record
   * - 31:23
     - 0

A pad record is ``32'h0040_0000``. A block of *N* symbols gives *N* records in
symbol order, and one pad record after them when *N* is odd, so it has *Npad*
records with *Npad* = *N* rounded up to even. Beat *k* of ``m_rec`` carries
record 2\ *k* in ``m_rec_tdata[31:0]`` and record 2\ *k* + 1 in
``m_rec_tdata[63:32]``. ``m_rec_tlast`` marks the block's last beat, which
holds record *N*-1 and, for an odd block, the pad record in the upper half. A
block of one symbol gives one beat with both ``first`` and ``last`` set in the
lower record. Blocks leave in the order in which they arrived on ``s_sym``.


Record return
=============

The DMA returns each block's records on ``s_ret`` in the ``m_rec`` beat format,
with every flag as it was sent. It splits the *Npad* records of a block into
chunks of 256 records aligned to the block's start. Chunk *c* holds records
256\ *c* to min(256\ *c* + 255, *Npad* - 1). The chunks come highest *c* first,
and the beats within a chunk ascend. ``s_ret_tlast`` is high on the last beat
of every chunk. A block of 700 records, for example, comes back as records 512
to 699 (94 beats), then 256 to 511 and then 0 to 255 (128 beats each). The
blocks come back in the order in which they left on ``m_rec``, each block whole
before the next one starts.


Coding
======

Each block is coded with its own six rANS states *X0* to *X5*, each 32 bits and
each starting at 2\ :sup:`16`. Symbol *n* uses state *n* mod 6. The records are
coded from record *N*-1 down to record 0. For a record (``cum``, ``freq``) and
its state *x*::

    if x >= freq << 22:  emit the word x[15:0], then x = x >> 16
    x = x + cum + floor(x / freq) * (1024 - freq)

A pad record emits nothing and changes no state. Words are emitted in the order
in which their records are coded, so a word of record *n* always comes before
any word of record *n*-1. After record 0 the six states are flushed in the
order *X5*, *X4*, *X3*, *X2*, *X1*, *X0*, each as two words, ``x[15:0]`` first
and then ``x[31:16]``. A block's coded stream is the sequence *e0*, *e1*, ...
*e(W-1)* of its words in emission order, with *W* of at least 12.


Coded stream
============

Beat *j* of ``m_code`` carries *e(2j)* in ``m_code_tdata[31:16]`` and
*e(2j+1)* in ``m_code_tdata[15:0]``, with ``m_code_tkeep`` = ``1111``. When *W*
is odd, the block's last beat carries *e(W-1)* in ``m_code_tdata[31:16]``, 0 in
``m_code_tdata[15:0]`` and ``m_code_tkeep`` = ``1100``. ``m_code_tlast`` marks
the block's last beat. Blocks leave in the order in which they came back on
``s_ret``.

The DMA stores each block's beats downward, beat 0 at the highest address, and
writes only the bytes that ``m_code_tkeep`` marks. Read upward from its lowest
written byte, the block is then its words in reverse emission order, each a
little-endian 16-bit word. A decoder reads them forward from the uniform model::

    X0 .. X5 = the first 12 words, high half first: hi(X0), lo(X0), ... lo(X5)
    for n = 0 .. N-1:
        x = X[n mod 6];  slot = x & 1023
        s = the symbol with C[s] <= slot < C[s+1], giving cum and freq
        x = freq * (x >> 10) + slot - cum
        if x < 2^16:  x = (x << 16) | next word
        X[n mod 6] = x;  update the context word as the encoder does

The coded stream holds neither the symbol count nor the tag, and each block's
records depend on every block before it since the last core reset. A decoder
therefore needs each block's length and tag from elsewhere, and it decodes the
blocks in their ``s_sym`` order from the same reset.


Register ring
=============

The ring carries one byte per ``ring_clk`` cycle while ``ring_in_valid`` is
high. A packet is a run of bytes in consecutive cycles, and packets are
separated by at least one cycle with the valid signal low. The first byte is
the header, with the type in bits 7:6 and a node id in bits 5:0. The second is
the word address of a register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Packet
     - Type
     - Bytes
     - Contents
   * - write request
     - ``00``
     - 6
     - header (target id), address, d0, d1, d2, d3
   * - read request
     - ``01``
     - 2
     - header (target id), address
   * - reply
     - ``10``
     - 6
     - header (this node's id), address, d0, d1, d2, d3
   * - error reply
     - ``11``
     - 6
     - header (this node's id), address, four zero bytes

The data bytes go least significant first, so d0 is ``data[7:0]`` and d3 is
``data[31:24]``. A reply to a read carries the register's value. A reply to a
write carries the request's four data bytes unchanged, whatever the register
kept of them.

A request (type ``00`` or ``01``) whose id equals ``RING_NODE_ID`` is for this
node. The node absorbs it, so it does not appear on ``ring_out``. Every other
packet, replies of any id included, is forwarded byte for byte, and a byte on
``ring_in`` in cycle *t* leaves on ``ring_out`` in cycle *t* + 2. A request for
this node is served only when its length is exactly its type's. One of any
other length is dropped with no access and no reply. A packet for another node
is forwarded as it is, whatever its length.

A request for this node is pending from its last byte until the last byte of
its reply or error reply has left. The outcome of a request for this node
depends on what the node sees when its last byte arrives.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the request's last byte
     - Outcome
   * - no request pending, core seen out of reset
     - The register is read or written in the core, and a reply follows.
   * - no request pending, core seen in reset
     - No access. An error reply follows.
   * - another request pending
     - Discarded, with no access and no reply.

With the core out of reset, ``clk`` at 75 MHz and the ring idle, a request
whose last byte is on ``ring_in`` in cycle *t* has its reply's first byte on
``ring_out`` in cycle *t* + 11. The master keeps at most one request on the ring and waits for its
reply before it sends the next, so in normal operation a request never meets a
pending one. The node sees the core's reset through a synchronizer, which sets
the windows given in section `Where requests meet`_.


Registers
=========

Registers are 32 bits wide at word addresses. Reads of an address not listed
return 0. Writes to a read-only or unlisted address are ignored, and the reply
is still sent. Every reset value below is set by ``rst_n``. ``ring_rst_n``
changes no register.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``32'h52414E53``
     - The ASCII letters RANS.
   * - 0x01
     - ``REVISION``
     - RO
     - 1 or 2
     - Format revision, as section `Revision 2`_ gives.
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software.
   * - 0x03
     - ``COUNT_CONTROL``
     - RW
     - 0
     - Bit 0 ``clear``: a write of 1 sets every counter to 0 in the cycle of
       the access, and the bit reads 0. Bit 1 ``freeze``: while 1, every
       counter holds. Bits 31:2 read 0.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Bit 0: the clear sweep of the model is done. Bit 1: the reciprocal fill
       is done. Bits 31:2 read 0. Section `Resets at the ports`_ gives the
       edges at which bits 0 and 1 are set.
   * - 0x10
     - ``SYMBOLS_IN``
     - RO
     - 0
     - Symbols taken on ``s_sym``: 32 for a beat without ``s_sym_tlast``, the
       count of section `Symbol stream`_ for a last beat.
   * - 0x11
     - ``BLOCKS_IN``
     - RO
     - 0
     - Beats with ``s_sym_tlast`` taken on ``s_sym``.
   * - 0x12
     - ``CONFLICT_CYCLES``
     - RO
     - 0
     - Cycles in which the model had a pair available and issued one symbol
       because of a bank conflict (section `Bank conflicts`_).
   * - 0x13
     - ``RECORDS_OUT``
     - RO
     - 0
     - Records sent on ``m_rec``, two per beat with pad records included.
   * - 0x14
     - ``RECORDS_BACK``
     - RO
     - 0
     - Records taken on ``s_ret``, two per beat.
   * - 0x15
     - ``WORDS_OUT``
     - RO
     - 0
     - Words sent on ``m_code``: two per beat with ``m_code_tkeep`` =
       ``1111``, one per beat with ``1100``.
   * - 0x16
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles in which ``m_rec_tvalid`` or ``m_code_tvalid`` is high while
       its ``tready`` is low, counted once when both stall.

The counters are 32 bits and wrap. A read returns a snapshot of the register
taken in the core at the access.


Resets at the ports
===================

The two resets act on their own domains only. Their minimum lengths are given
in *rans_enc specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``s_sym_tready``, ``s_ret_tready``, ``m_rec_tvalid`` and
       ``m_code_tvalid`` are low, and so is every other core output. The ring
       node keeps forwarding packets and answers requests for this node as
       section `Where requests meet`_ says.
     - ``STATUS`` bit 0 is set at the 514th ``clk`` edge after ``rst_n``
       rises, and ``s_sym_tready`` rises at the 515th. ``STATUS`` bit 1 is set
       at the 17,394th edge, and ``s_ret_tready`` rises at the 17,395th. The
       reset synchronizer may add one edge to all four. The model starts from
       the uniform word, and the registers hold their reset values.
   * - ``ring_rst_n``
     - ``ring_out_valid`` and ``ring_out_data`` are low. The node takes no
       input and forwards nothing. The streams and registers go on unchanged.
     - The node ignores ``ring_in`` until ``ring_in_valid`` has been low for
       one cycle after the node's own release, which comes at the second
       ``ring_clk`` edge after ``ring_rst_n`` rises. A packet that is under way
       then is dropped whole, and not forwarded.

A core reset ends every transfer under way in the core. A block partly taken on
``s_sym``, records not yet sent, a block partly returned on ``s_ret`` and words
not yet sent are all lost. After the release the block takes the next beat on
``s_sym`` as the first beat of a new block, and the next beat on ``s_ret`` as
the first beat of a block's highest chunk. The source of ``s_sym`` and the
three DMA channels must therefore be reset with ``rst_n`` and start again at a
block boundary.


Where requests meet
===================

Bank conflicts
--------------

Symbol *n* of a block belongs to bank
*s[n-1]* ^ *s[n-2]* ^ *s[n-3]* ^ *s[n-4]* ^ *s[n-5]* (a two-bit XOR, with
zeros before symbol 0), and its word is at address
{tag, *s[n-1]*, *s[n-2]*, *s[n-3]*, *s[n-4]*} of that bank, with the tag in
bit 8 and *s[n-1]* in bits 7:6. The model issues the pair (*n*, *n* + 1) in
one cycle when both symbols are available, *n* is not the last symbol of its
block, and the two banks differ. Otherwise *n* issues alone, and *n* + 1 starts
the next pair a cycle later. A conflict (two available symbols with equal
banks) costs that one cycle and counts in ``CONFLICT_CYCLES``. The records and
their order are the same however the symbols pair. While the model never waits
for the next symbol, ``CONFLICT_CYCLES`` grows by the number of conflicts met
when you walk each block from symbol 0 with this rule.

A word and its own update
-------------------------

A context can come up again one or two cycles after the symbol that last
updated it, before that update has reached the bank. The model then takes the
word from the newer of its two pending updates, so the record is the one that
section `Context model`_ gives. A read never meets the write of the same word
in the same cycle, and the banks' wrappers assert this in simulation.

Ring request and core reset
---------------------------

The node sees the start of a core reset up to three ``ring_clk`` cycles after
``rst_n`` falls, and its end up to four ``ring_clk`` cycles after ``rst_n``
rises. A core reset of minimum length may pass unseen.

- A request that arrives while the node sees the core in reset gets an error
  reply and is not performed.
- A request that arrives within one of these windows gets either outcome.
- A request that is pending when the core reset begins, or that arrives while
  the node does not yet see the reset, is performed before the reset, after it,
  or both, and its reply follows the last access. A read's reply carries the
  value of that access. A write performed only before the reset is cleared by
  it.

Ring request and ring reset
---------------------------

A request that is pending when the ring reset begins is either performed in the
core or not performed at all, and it gets no reply. A reply that is being sent
when the ring reset begins is cut off. After the release, the node takes the
first packet that starts after ``ring_in_valid`` has been low for one cycle,
as the table in section `Resets at the ports`_ says.

Two requests for this node
--------------------------

A request for this node that arrives while an earlier one is pending is
discarded. It gets no reply, is not performed and is not forwarded. The
pending request completes normally.

Reply and forwarded packet
--------------------------

A forwarded packet always leaves with its fixed latency. A reply that is ready
while the node forwards, or while a packet comes in, waits until the input and
the output have each been idle for a cycle, and then leaves whole. Its start is
otherwise free, apart from the latency that section `Register ring`_ gives. If
a packet arrives while the node sends a reply, which the master's single
request rules out, that packet is dropped whole, a request for this node
included. A packet arrives during the reply when its first byte is on
``ring_in`` from the cycle before the reply's first byte is on ``ring_out`` to
the cycle before its last byte is.

Register write and counter event
--------------------------------

A write of ``clear`` sets every counter to 0 in the core cycle of the access,
and an event counted in that same cycle is lost, so the clear wins. A frozen
counter ignores its events. The access happens at a free point between the
request's last byte and the reply's first byte, so seen from the ports the
order is free inside that window. After a clear, a counter holds every event
after the reply started, none from before the request arrived, and any number
of the events in between. A read of a counter returns a value between the
counter's value when the request's last byte arrives and its value when the
reply's first byte leaves.

Words of one cycle and of one beat
----------------------------------

The two lanes can each emit a word in the same cycle. The word of the higher
symbol comes first, as the order rule of section `Coding`_ requires. In a beat
the earlier word is in bits 31:16, and an odd last beat holds its word in bits
31:16 with ``m_code_tkeep`` = ``1100``, as section `Coded stream`_ says.
