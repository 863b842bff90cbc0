Release 1.1
===========

Release 1.1 hands over both revisions from the databases of the eleventh pass
(runs/eleventh_pass.rst). The base was built in a clone of main under
/var/cache with the flow of commit 1f0830c. It was first declared at commit
2d70fd2 with an ECO revision that missed setup by 0.208 ns and left two
antenna nets. The ECO revision handed over now was rebuilt on the same base by
the ECO stage of commit cbad46f (runs/eco_selects.rst). Sign-off passes on both
revisions, in the full run and in the release run. The project's own clock
check and port-register check fail on both, so the design is not yet signed
off by the specification's rule, and each miss stays in signoff/pending.

Runs
----

In a second clone of main under /var/cache, with ``../shared/lock`` in place
so that the lock check compares the limits. ``make finish THREADS=4
ROUTE_THREADS=8`` at commit 2d70fd2 reran the antenna and closure stages (their
scripts' stamps had changed by 2aa17af) and wrote a closure database identical
to the first build's, so the finish stage's stamp matched and nothing after it
ran again. Then:

- ``make -k signoff-run own-checks SIGNOFF_FLAGS="--record -j 6"`` for the
  base at 2d70fd2;
- ``make eco`` at cbad46f, then ``make eco-views`` and ``make -k
  eco-signoff-run eco-check-scan SIGNOFF_FLAGS="--record -j 8"``, which renewed
  the ECO revision's rows of runs/signoff.csv;
- at commit 717211b, ``signoff run signoff/rans_enc.toml --release -j 6 --out
  build/signoff/release`` and ``signoff run signoff/rans_enc.toml --release -j 6
  -D revision=eco -D eco_build=build/eco --out build/signoff/release-eco``.

The release's databases came from stages whose input hashes match the
committed files, not from a clean checkout. A ``make signoff THREADS=4
ROUTE_THREADS=8`` from a clean clone of commit 37b30ca then ran beside this
record. It wrote databases identical byte for byte (md5) to the release
build's through the third routed repair. The antenna stage's database differed
in its bytes, and the closure stage printed the same figures::

    closure: ROUTER VIOLATIONS 0, antenna nets 0 (reports build/closure/drc.rpt and build/closure/antennas.rpt)
    closure: slow setup WNS 0.069 ns TNS 0.000 ns, hold WNS 0.371 ns TNS 0.000 ns
    closure: fast setup WNS 3.263 ns TNS 0.000 ns, hold WNS 0.045 ns TNS 0.000 ns

On that clean build the base's release run and the project's own checks gave
the same results as below::

    SIGNOFF PASS rans_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 2 failed

Its ECO stage was stopped for the end of the session before the ECO
revision's views and sign-off, so the ECO revision has not been signed off
from a clean checkout. Its ECO stage read
-0.040 ns after the second repair and was in its third round, at 298 cells by
its own count, when it was stopped::

    eco: after the second repair, slow setup WNS -0.040 ns
    eco: ECO CELLS added 282, removed 67, resized 22, moved 0, resized and moved 16, added or moved 298

Base revision
~~~~~~~~~~~~~

Both the full run and the release run pass every group; the release run also
compares the lock (2 of 2) and the recorded figures::

    SIGNOFF PASS rans_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=33862 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8429e+05 wire_length_um=2.6916e+06 power_mw=127.65 period_ns=13.333 setup_slack_ns=0.11621 hold_slack_ns=0.039652 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333

Setup is +0.116 ns at ss, hold +0.367, +0.109 and +0.040 ns at ss, tt and ff,
no net over the antenna ratio, static drop 0.34% (6.2 mV), and the
port-register skew 0.242 ns, as on the first build.

The project's own checks on the same databases: four-state reset, starting
utilization (48.10% over the placer's rows, 46.02% over all rows) and scan
shift pass; the clock check (skew 0.516 ns, insertion 3.251 ns at ss) and the
port-register check (176 of 218 ports) fail::

    CHECK ports FAIL: 176 stream ports have no register within 100 um, the farthest 894.4 um (s_ret_tdata[43])
    CHECK clocks FAIL: func slow: core_clk skew 0.516 ns over 2609 registers, limit 0.500; core_clk insertion 3.251 ns at flops, limit 3.000; core_clk insertion 3.213 ns at macros, limit 3.000; core_clk u_model/u_bank2.u_macro/clk1 -1.148 ns from the registers' mean 3.087, planned -0.600, limit 0.500; core_clk u_model/u_bank3.u_macro/clk1 -1.214 ns from the registers' mean 3.087, planned -0.600, limit 0.500

ECO revision
~~~~~~~~~~~~

The full run passes every group, equivalence to the patched netlist by a full
proof among them::

    SIGNOFF PASS rans_enc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.008 ns at ss on the bank-read-to-update paths, hold +0.371,
+0.114 and +0.045 ns at ss, tt and ff, 275 cells added or moved by sign-off's
count, no net over the antenna ratio, and static drop 0.34% (6.2 mV). The
release run:

The release run passes every group, and compares the lock and the recorded
figures too::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=32707 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8605e+05 wire_length_um=2.7128e+06 power_mw=128.07 period_ns=13.333 setup_slack_ns=0.007793 hold_slack_ns=0.045307 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333 eco_cells_added_moved=275 eco_cells_resized=18 eco_cells_removed=67
    SIGNOFF PASS rans_enc-eco: 31 passed; not applicable: rebuilt, levels, faults

The scan shift check passes through the ECO database.

The first build of the ECO revision (1f0830c) gave ``SIGNOFF OPEN
rans_enc-eco (not signed off): 28 passed; open: antenna, slack``, and its
release run failed on both (runs/eleventh_pass.rst).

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

- The ECO revision's setup margin is +0.008 ns, and the ECO stage's detailed
  routing is not exactly repeatable (runs/eco_selects.rst).
- Clock insertion and skew at ss (3.251 ns and 0.516 ns) in the project's own
  clock check, on both revisions, since the ECO keeps the base's tree.
- Port registers: 176 of 218 stream ports have none within 100 µm.
