Release 1.1
===========

Release 1.1 hands over both revisions from the databases of the eleventh pass
(runs/eleventh_pass.rst), built in a clone of main under /var/cache with the
flow of commit 1f0830c (commit 2aa17af after it changes only the antenna stage's put-back path,
which this build never took). Sign-off passes on the base. The ECO revision misses
setup on four bank-read-to-update endpoints and passes every other group. The
project's own clock check and port-register check fail on both, so the design
is not yet signed off by the specification's rule, and each miss stays in
signoff/pending.

Runs
----

On the eleventh pass's databases, in the clone, with ``../shared/lock`` in
place so that the lock check compares the limits:

- ``make -k signoff-run own-checks SIGNOFF_FLAGS="--record -j 6"`` for the
  base, and ``make eco eco-views`` followed by ``make -k eco-signoff-run
  eco-check-scan SIGNOFF_FLAGS="--record -j 6"`` for the ECO revision, which
  renewed runs/signoff.csv;
- ``signoff run signoff/rans_enc.toml --release --out build/signoff/release``
  and ``signoff run signoff/rans_enc.toml --release -D revision=eco -D
  eco_build=build/eco --out build/signoff/release-eco``.

Base revision
~~~~~~~~~~~~~

Both the full run and the release run pass every group; the release run also
compares the lock (2 of 2) and the recorded figures::

    SIGNOFF PASS rans_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=33862 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8429e+05 wire_length_um=2.6916e+06 power_mw=127.65 period_ns=13.333 setup_slack_ns=0.11621 hold_slack_ns=0.039652 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333

The project's own checks on the same databases: four-state reset, starting
utilization (48.10% over the placer's rows, 46.02% over all rows) and scan
shift pass; the clock check (skew 0.516 ns, insertion 3.251 ns at ss) and the
port-register check (176 of 218 ports) fail.

ECO revision
~~~~~~~~~~~~

The full run, with the pending list of commit 38c3eca, leaves setup and
antennas open and passes every other group, equivalence to the patched
netlist by a full proof among them::

    SIGNOFF OPEN rans_enc-eco (not signed off): 28 passed; open: antenna, slack; not applicable: rebuilt, levels, faults, record

Setup is -0.208 ns at ss on the bank-read-to-update paths, hold +0.371,
+0.114 and +0.045 ns at ss, tt and ff, 222 cells added or moved, two nets over
the antenna ratio (runs/eleventh_pass.rst). The release run allows nothing
open, so it fails on both:

::

    FAIL  antenna      0 of 1 items passed, 77 s
    FAIL  slack        47 of 48 items passed, 82 s
    SIGNOFF FAIL rans_enc-eco (not signed off): 29 passed; failed: antenna, slack; not applicable: rebuilt, levels, faults

The lock and the recorded figures compare equal there too.

The scan shift check passes through the ECO database.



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

- The ECO revision's setup (-0.208 ns) and two antenna nets (above).
- Clock insertion and skew at ss (3.251 ns and 0.516 ns) in the project's own
  clock check, on both revisions, since the ECO keeps the base's tree.
- Port registers: 176 of 218 stream ports have none within 100 µm.
