Release 1.1
===========

Release 1.1 hands over both revisions as one ``make signoff`` built them in a
clean clone of main under /var/cache, with a copy of the locked limits beside
the clone so that the lock check compares them. The base comes from the flow of the
eleventh pass (runs/eleventh_pass.rst) and the ECO revision from the ECO stage
of commit 3215d77 (runs/eco_margin.rst). Sign-off passes on both revisions, in
the full run and in the release run. The project's own clock check and
port-register check fail on both, so the design is not yet signed off by the
specification's rule, and each miss stays in signoff/pending.

Runs
----

- ``git clone`` of main at commit 8569281 and ``make views``, which built the
  base from synthesis to its hand-off views (``THREADS=4``,
  ``ROUTE_THREADS=8``, the defaults).
- ``git pull`` to commit 3215d77, which changes only flow/eco.tcl,
  flow/eco_check.tcl and documents, and ``make signoff SIGNOFF_FLAGS="--record
  -j 6"``. No base stage ran again, since their input hashes were unchanged.
  The run built the ECO tree, its synthesis, the ECO stage, the ECO revision's
  views, ran sign-off on both revisions with the project's own checks, and
  renewed runs/signoff.csv.
- ``signoff run signoff/rans_enc.toml --release -j 4 --out
  build/signoff/release`` and the same with ``-D revision=eco -D
  eco_build=build/eco --out build/signoff/release-eco``.

The base's netlist and stage databases are identical (md5) to those of the
clean build of commit 37b30ca from the last record, from synthesis through the
final database. The two GDS files differ only in the dates of their library
and cell headers: their records compare equal with those dates left out. The
earlier release build of the base (below) parted from both at the antenna
stage's database, with the same closure and sign-off figures.

Base revision
~~~~~~~~~~~~~

``make signoff`` and the release run, which also compares the lock and the
recorded figures::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=33862 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8429e+05 wire_length_um=2.6916e+06 power_mw=127.65 period_ns=13.333 setup_slack_ns=0.11621 hold_slack_ns=0.039652 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333
    SIGNOFF PASS rans_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.116 ns at ss, hold +0.367, +0.109 and +0.040 ns at ss, tt and ff,
shift setup +19.20 ns at ss, no net over the antenna ratio, static drop 0.34%
(6.18 mV) and the port-register skew 0.242 ns.

The project's own checks in the same run: four-state reset, starting
utilization (48.10% over the placer's rows, 46.02% over all rows) and scan
shift pass; the clock check (skew 0.516 ns, insertion 3.251 ns at ss) and the
port-register check (176 of 218 ports) fail, so ``make signoff`` ends with an
error::

    CHECK ports FAIL: 176 stream ports have no register within 100 um, the farthest 894.4 um (s_ret_tdata[43])
    CHECK clocks FAIL: func slow: core_clk skew 0.516 ns over 2609 registers, limit 0.500; core_clk insertion 3.251 ns at flops, limit 3.000; core_clk insertion 3.213 ns at macros, limit 3.000; core_clk u_model/u_bank2.u_macro/clk1 -1.148 ns from the registers' mean 3.087, planned -0.600, limit 0.500; core_clk u_model/u_bank3.u_macro/clk1 -1.214 ns from the registers' mean 3.087, planned -0.600, limit 0.500

The clock check passes at ff in both modes.

ECO revision
~~~~~~~~~~~~

The ECO stage split 32 multiplexers (6 on placement, 26 after the first
route), and its second routed repair left no failing path, so no third round
ran::

    eco: after the second repair, slow setup WNS 0.010 ns, 0 slew and 0 capacitance violations
    eco: ROUTER VIOLATIONS 0, antenna nets 0

``make signoff`` and the release run, equivalence to the patched netlist by a
full proof among the groups::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=32707 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.862e+05 wire_length_um=2.7131e+06 power_mw=128.09 period_ns=13.333 setup_slack_ns=0.00969 hold_slack_ns=0.045307 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333 eco_cells_added_moved=291 eco_cells_resized=17 eco_cells_removed=67
    SIGNOFF PASS rans_enc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc-eco: 31 passed; not applicable: rebuilt, levels, faults
    CHECK scan PASS

Setup is +0.010 ns at ss on the bank-read-to-update paths, hold +0.371,
+0.114 and +0.045 ns at ss, tt and ff, shift setup +18.34 ns at ss, 291 cells
added or moved by sign-off's count (16 antenna diodes beside them), no net
over the antenna ratio, and static drop 0.34% (6.2 mV).

Earlier builds of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Commit 2d70fd2 first declared release 1.1 with an ECO revision that missed
  setup by 0.208 ns and left two antenna nets (runs/eleventh_pass.rst).
- Commit 122e391 declared it with the ECO revision of run e4 (cbad46f,
  runs/eco_selects.rst), which passed sign-off and the release run at
  +0.008 ns on a base built from stages whose input hashes matched the
  committed files, but not from a clean clone.
- A ``make signoff`` from a clean clone of commit 37b30ca rebuilt the base
  that this build repeats and passed its release run. Its ECO stage read
  -0.040 ns after the second repair and was stopped in its third round at the
  end of that session.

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
   * - ECO script and patch
     - n/a
     - flow/eco.tcl, eco/rtl.patch and the other patches in eco/

Open at release
---------------

- The ECO revision's setup margin is +0.010 ns, and the ECO stage's detailed
  routing is not exactly repeatable (runs/eco_selects.rst,
  runs/eco_margin.rst).
- Clock insertion and skew at ss (3.251 ns and 0.516 ns) in the project's own
  clock check, on both revisions, since the ECO keeps the base's tree.
- Port registers: 176 of 218 stream ports have none within 100 µm.
