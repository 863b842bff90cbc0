Release 1.0
===========

Release 1.0 hands over both revisions from the databases of the sixth pass
(runs/sixth_pass.rst), which the eighth pass rebuilt without a stop and
figure for figure, the best routed databases so far, with the flow and
sign-off configuration of commit 8fda0f3, whose flow scripts are those on which
the sixth pass ended. The block is not signed off: both revisions fail
sign-off's antenna check, and the project's clock check misses insertion.

Release run
-----------

``signoff run signoff/rans_enc.toml --release`` was run at commit 8fda0f3 on the
sixth pass's build, once for each revision (the ECO revision with
``-D revision=eco -D eco_build=build/eco``), each with its own ``--out``. The
release bars allow nothing open, so the antenna row of signoff/pending no longer
holds the check open and it fails::

    FAIL  antenna      0 of 1 items passed, 58 s
    SIGNOFF FAIL rans_enc (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

    FAIL  antenna      0 of 1 items passed, 56 s
            fail nets: 187 nets break an antenna rule: buffer_write_address[2] on met3 at u_lane0/u_reverse_buffer.u_macro/addr0[2] (ratio 1227.47, at most 400.00), ...
    SIGNOFF FAIL rans_enc-eco (not signed off): 30 passed; failed: antenna; not applicable: rebuilt, levels, faults

The same two runs at commit 35300cb on the eighth pass's databases, built
without a stop (runs/eighth_pass.rst), gave the same verdicts, 29 and 30 groups
passed and antennas failed on each. Every other group passes on both revisions, the record check included (16 of
16 and 19 of 19 items against runs/signoff.csv). The figures that the base's run
reports::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=32630 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.6607e+05 wire_length_um=2.5615e+06 power_mw=125.55 period_ns=13.333 setup_slack_ns=0.055199 hold_slack_ns=0.051459 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333

and the ECO revision's add ``eco_cells_added_moved=209 eco_cells_resized=12
eco_cells_removed=55``.

Contents
--------

``make signoff`` builds every item below from a clean checkout, and
``make views`` and ``make eco-views`` build the views alone from the routed
databases. None of them is committed.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision (revision 2)
   * - routed database
     - build/route/rans_enc.odb
     - build/eco/rans_enc.odb
   * - GDS, LEF, netlist and power netlist
     - build/final/rans_enc.{gds,lef,v}, rans_enc_power.v
     - build/eco/final/, the same names
   * - Liberty and SPEF at ss, tt and ff
     - build/final/rans_enc_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.{lib,spef}
     - build/eco/final/, the same names
   * - SDC by mode
     - build/final/func.sdc, shift.sdc
     - build/eco/final/, the same names
   * - ECO script and patches
     - n/a
     - flow/eco.tcl, eco/
   * - run records
     - runs/sixth_pass.rst, runs/signoff.csv
     - runs/sixth_pass.rst, runs/eco_trial.rst

Open at release
---------------

- Antennas: 187 nets on each revision. 147 of the 206 pins over the ratio in
  sign-off's report are SRAM inputs on edges that face no row (runs/sixth_pass.rst, runs/seventh_pass.rst).
- Clock insertion: 3.106 ns at ss against the specification's 3.0 ns, in the
  project's own clock check (runs/seventh_pass.rst).
- The sixth pass was stopped twice between stages to take fixes. The eighth
  pass then ran ``make signoff`` at commit 1d8731b without a stop and gave the
  same figures, its record check passing on both revisions
  (runs/eighth_pass.rst).
