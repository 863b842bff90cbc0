Proofs for the surviving mutants
================================

``signoff run --only mutants`` (seed 0) passes its bars with three survivors.
No bench run can catch any of them. This record proves that two of them change
no output that the block can reach, and that the third changes the read value of
``STALL_CYCLES`` only after 2^30 stall cycles.

How sign-off judges a mutant
----------------------------

Sign-off reads the RTL with ``read_slang`` (assertions ignored) and flattens it.
It writes one netlist that holds every mutant of the draw, each switched on by
``+signoff_mutant=N``, and builds the bench once with Verilator. A mutant is
caught when a bench run fails or hangs. An uncaught mutant then goes to ABC's
``dprove`` against the original, starting from zeros, with latches and
instances cut out. The proof is bounded at eight frames. A mutant whose proof
does not finish is a survivor. The note in the report and ``mutants.csv`` give
each survivor:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Number
     - Change
   * - 14
     - rtl/lane_product_sum.sv:14: ``u_lane0.u_product_sum.rows[66]``
       (``rows[1][2]``) stuck at 1 in ``rows[0] & rows[1]``, in the logic of
       ``level4``
   * - 16
     - rtl/register_counter.sv:14: ``u_registers.u_stall_cycles.count[30]``
       stuck at 0 at the flop's output
   * - 109
     - rtl/register_bank.sv:187: ``u_registers.record_out_step[1]`` stuck at 1
       in the counter clock gate's enable ``count_enable``

Mutants 10 and 17, a port select of a reverse buffer and of a slice, are set
aside by sign-off's SRAM rule and redrawn.

Run
---

All figures come from::

   make check-proofs          # or tests/formal/run.sh, with OUT for the results folder

It takes about 2.5 minutes. ``tests/formal/mutate.py`` writes each mutant as a
copy of the RTL module with the suffix ``_mutant``, changing exactly the text
that the mutant changes. The proofs run in SymbiYosys with ``read_slang``, which
lets a harness name signals inside the design. Every proof of a 64-bit sum runs
on z3 through smtbmc, or on ABC's ``pdr`` with z3 for traces. None uses Yices.
The clock gate cell is modelled as its Liberty statetable gives it, a latch
open while ``CLK`` is low, in tests/formal/cells.sv. The sequential proofs run
with ``multiclock on``, so the clock, the reset and every input may change in
any step.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Task
     - Result
     - Seconds
     - What it shows
   * - ``counter_gate.sby prove``
     - pass
     - 1
     - mutant 109: every flop of register_bank agrees with the original
   * - ``counter_gate.sby cover``
     - pass
     - 13
     - the mutant's gate gives edges the original's does not, and counters step,
       are read and are cleared
   * - ``counter_gate.sby control``
     - fail, as it must
     - 1
     - the same operand stuck at 0 loses record steps, and the harness finds it
   * - ``stall_counter.sby prove``
     - pass
     - 1
     - mutant 16: the counts modulo 2^32 and 2^30, and the reads that return them
   * - ``stall_counter.sby cover``
     - pass
     - 9
     - stall cycles are counted and a read returns a count above 0
   * - ``product.sby booth``, ``level1`` to ``level4``
     - pass
     - 3 to 9
     - mutant 14: lane_product_rows computes state x (2^32 + reciprocal)
       modulo 2^64
   * - ``product.sby sum``
     - pass
     - 27
     - mutant 14 changes the quotient only where the product lies within 8
       below a multiple of 2^(32+s)
   * - ``lane_operands.sby prove``
     - pass
     - 8
     - the lane multiplies only operands of the two kinds below
   * - ``lane_operands.sby cover``
     - pass
     - 60
     - real records reach the multiply with a word out, and a reciprocal is held
       across a stall
   * - ``product_margin.py``
     - pass
     - 1
     - for both kinds the product stays at least 25,169,925 below a multiple
       of 2^(32+s)

Every harness has covers, so its assumptions leave the behaviour that matters
reachable. A false form of each arithmetic step fails: the ``sum`` bound with 7
instead of 8, a Booth row with the sign correction added instead of taken
back, and the lane's state bound at f·2^21 instead of f·2^22.

Mutant 109: equivalent
----------------------

The enable of the counter clock gate is
``!rst_n || counter_clear || (!freeze && (any step))``. Bit 0 of
``record_out_step`` is always 0, so the mutant's enable is
``!rst_n || counter_clear || !freeze``, and the gate also opens in cycles where
no counter steps. On those extra edges every counter adds a step of 0, so the
counters do not change. The power cost is the only difference.

``counter_gate.sv`` drives the original and the mutant ``register_bank`` from
the same free inputs, after a first reset over two clock edges. Both copies
start with the same read snapshot, which has no reset. The proof is by
k-induction. Its assertions say that every one of the bank's 22 flops agrees
between the copies in every step, and that bit 0 of both record steps stays 0.
Without that last invariant the induction fails, on a state that no reset
reaches. The outputs ``acknowledge``, ``read_data`` and ``ready`` are flops of
the bank, so they agree too. Since the bank drives the rest of the block only
through these outputs, the mutant changes no port. ``scan_en`` is free as well.

Mutant 16: observable after 2^30 stall cycles
---------------------------------------------

``STALL_CYCLES`` grows by 1 in each cycle where ``m_rec`` or ``m_code`` is
stalled. With bit 30 of the flop's output held at 0, the mutant counts modulo
2^30, so its read value differs only once 2^30 stall cycles have been counted
since a reset or a clear. That takes 2^30 core cycles, 14.3 s of core time.
The bench runs last 0.3 to 2 ms of core time and simulate at most about
2.4 ms of it a second, so one such run would take about 100 minutes. Sign-off
allows 40 seconds for all runs together.

``stall_counter.sv`` drives both copies after a first reset, with reads but no
writes on the register request, so nothing clears or freezes the counters. The
harness counts the stall cycles at the handshake inputs itself. The k-induction
proof shows that in every step, for runs of any length:

- the original's ``stall_cycles`` equals the harness's count modulo 2^32, and
  the mutant's equals it modulo 2^30, with ``freeze`` low;
- a read served for address 0x16 returns, in both copies, the counter as it
  stood when it was served;
- every other flop agrees between the copies.

So 2^30 stall cycles after a reset, for example with ``m_rec_tready`` held low
while a record waits (the bench checks that ``m_rec`` holds its beat), a read
of ``STALL_CYCLES`` returns 2^30 from the original and 0 from the mutant. The
ring node returns ``read_data`` in its reply. The bench checks that path bit
for bit in every counter and ``SCRATCH`` read. The mutant is therefore
observable, and only a run of 2^30 cycles catches it.

Mutant 14: equivalent in every state the block reaches
------------------------------------------------------

The mutant turns the majority of bits 2 of rows 0, 1 and 2 into
``rows[0][2] | (rows[1][2] & rows[2][2])``. Where row 0's bit is 1 and the
others are 0, it adds 8 to the product. The quotient is
``22'(high >> s)``, bits 32+s and up of the product. It therefore changes only
where the product modulo N = 2^(32+s) is at least N − 8. The proof has four
parts:

1. ``product.sby`` tasks ``booth`` and ``level1`` to ``level4``, on
   lane_product_rows. The four rows add up to x·(2^32 + r_low) modulo 2^64.
   A solver cannot prove a 32x33 multiplier whole, so the proof checks each
   step for every input. Each of the 17 Booth rows, with its negation bit and
   less the 2^(33+2i) that its inverted top bit adds, is d_i·x·4^i. Row 17 is
   the sign correction with the negation bits in its free low bits. The digits
   d_i recode 2^32 + r_low. Each 3:2 compressor keeps the sum of its rows,
   proved with the level before it cut free. Adding these up, by
   distributivity, gives the product.
2. ``product.sby sum``, on lane_product_sum and its mutant with free rows and
   any shift from 0 to 15. The original gives bits 63:32 of the rows' sum, and
   the two quotients differ only where that sum modulo 2^(32+s) is at least
   2^(32+s) − 8. The bound is tight: with 7 in place of 8 the proof fails.
3. ``lane_operands.sby``, on coding_lane. The reset comes through the
   block's reset synchronizer with ``test_mode`` low, and ``scan_en`` is low.
   The reciprocal port returns, in the cycle after a read, the entry of the
   address read, from a table of any contents whose entry 0 is 0. Out of
   reset, the operands at the renormalize stage, from which the divide stage
   takes its rows and shift, are then of one of two kinds. Either the
   reciprocal is 0 (a bubble, a pad, frequency 0, or a power of two), or the
   frequency is 1 to 1023 with shift ceil(log2 f), the table's entry f and a
   state below f·2^22. The lookup stage and the reciprocal held across a stall
   carry the matching invariants.
4. ``product_margin.py``, with exact integers. With the specification's table,
   x·r modulo N stays at least 25,169,925 below N for every frequency and every
   x below f·2^22 (f = 1023 comes closest). With a reciprocal of 0 the product
   is x·2^32, which stays at least 2^32 below N. Its entries equal those of
   ``model/rans_model.py``.

So no operand that the lane multiplies after a reset lets the mutant change a
quotient. Both copies start every block from equal states, and the quotients
keep them equal. Three premises are not proved here:

- The slices hold the specification's table once ``fill_done`` is set. The
  filler's division matches r (runs/model_reciprocal.rst), and the bench
  decodes every block. ``s_ret_tready`` needs ``fill_done``, so no record
  reaches a lane before that.
- While the lane is in reset its gate is open, and the divide stage may take
  rows from the stale renormalize registers. return_unpacker starts after every
  reset with three fresh slots (``init_count``), which set each state to 2^16
  whatever it held. No word or flush leaves before them.
- The proof takes ``test_mode`` low. With it high, the reset pin reaches the
  lane directly. A reset of the specification's minimum length of three cycles
  still spans the clock edges that clear the renormalize stage.

Result
------

The sign-off mutant check judges only its bench runs and its own bounded proof,
so it still lists the same three survivors. Mutants 109 and 14 are equivalent.
Mutant 109 is equivalent under any inputs. Mutant 14 is equivalent in every
state reached after a reset in functional operation. Mutant 16 is observable,
but only after 2^30 stall cycles, beyond any bench run. The bench and its stored
port checksums are unchanged.
