RTL freeze
==========

The RTL is frozen at commit 1121984. Its last change reset symbol_input's entry
flags (``entry_end``, ``entry_first``, ``entry_last`` and ``entry_tag``), which
the four-state check called for: the synthesized netlist showed ``m_rec_tvalid``
unknown from the seventh cycle after reset, because the fetch select compared
with the unreset ``entry_end``. After the change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only bench``
     - 16 of 16 items pass, every run's port checksums equal to the stored
       ones, ``bench_symbols_per_lane_cycle`` 0.7294
   * - ``signoff run --only coverage,mutants``
     - both pass, with the same three survivors as before
   * - ``make check-xreset`` on the synthesized netlist
     - passes, 18,500 core cycles without an unknown control output
   * - first synthesis
     - 32,640 cells, 198,940 µm² of standard cells (33,077 before)

The units' ports and the top level's ports are unchanged. From this commit on,
a change to rtl/ needs a reason from a report, a review finding or a failing
test, written in its commit message, and must keep the stored port checksums
unless the change of cycle behaviour is itself the reason.

Change after freeze: the lower record's pad bit
-----------------------------------------------

Sign-off's rtl check on release 1.1 proved 2,836 of 2,842 registers of each
revision and left six to random cycles::

    not a full proof: 6 of 8857 compare points rest on 20000 random cycles (u_record_packer.pending_record[22], u_record_packer.queue[0][22], u_record_packer.queue[1][22] and 3 more)

Bit 22 of a record is the pad flag, which only the packer sets, and only in the
upper record of a beat. The packer still took bit 22 of both incoming records
into ``pending_record`` and into the lower half of each queue entry, so those
six registers only ever loaded 0. They have no reset, synthesis removed them,
and the check could not decide their next state from an unknown start. The
packer now takes records as 22 bits and writes a constant 0 as the lower
record's bit 22, so a queue entry is 45 bits. The port behaviour is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - all pass, every run's port checksums equal to the stored ones,
       ``bench_symbols_per_lane_cycle`` 0.7294, the same three survivors
   * - ``signoff run -D revision=eco --only bench`` after ``make eco-synth``
     - 16 of 16 items pass, eco/rtl.patch applies unchanged
   * - ``make check-xreset`` on the synthesized netlist
     - passes, 18,500 core cycles without an unknown control output
   * - ``signoff run --only rtl`` on the new netlist after the scan stage
     - 6 of 6 items pass, with no register left to random cycles
   * - synthesis
     - 33,945 cells, 2,721,840 µm² with the macros (33,872 cells and
       2,722,054 µm² before)

The record packer is back at its release 1.1 form
-------------------------------------------------

The hand-off after the ring node's mend is release 1.1's layout of both
revisions with that mend added by the ECO stage (runs/ring_mend.rst), so the
RTL of the tree must be the RTL of those layouts. The packer change above was
never in a signed-off layout, and the ECO stage's cone takeover cannot remove
the six registers from the scan chains or tie an output port. The packer is
therefore back at commit 3215d77's, and sign-off's rtl check leaves the six
bit-22 registers to random cycles again, as on release 1.1. The constant
output that the change made (``m_rec_tdata[22]``) is no longer listed.

Change after freeze: a request during the node's own reply
----------------------------------------------------------

The ring node accepted a request for itself whose header was on ``ring_in``
four cycles after its own reply header, because its state is back at IDLE while
the last reply byte is still on the output. The bench's ``reply_window`` run
shows the fault on the old RTL and passes on the mended one. The stored port
checksums of the twelve earlier runs are unchanged in both revisions.
