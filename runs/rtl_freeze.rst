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
