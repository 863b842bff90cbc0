ECO revision on the eleventh pass's base: split selects
=======================================================

Release 1.1's ECO revision missed setup by 0.208 ns on the bank-read-to-update
paths and left two nets over the antenna ratio (runs/eleventh_pass.rst). This
record covers the ECO stage's changes that closed both, on the unchanged base
of the eleventh pass. Every run below used the same base database and SPEF
(build/route and build/closure of the eleventh pass, rebuilt by ``make finish
THREADS=4 ROUTE_THREADS=8`` at commit 2d70fd2 into a database identical to the
release's, so that no stage after it ran again) and ran ``make eco THREADS=4``
in a clone of main under /var/cache.

.. image:: images/eco_selects.png
   :width: 100%

Cause
-----

On the release's ECO database the worst path leaves bank 1's ``dout1[2]``,
crosses the block to the west end of the lower channel through four repair
buffers and a buf_16 (1.32 ns), runs through the base's update cone, and ends
in the revision-2 cells (fanout, capacitance, slew, delay and time, from
``report_checks`` on its SPEF)::

         1    0.011    0.065    0.361   14.193 v u_model/_4970_/X (sky130_fd_sc_hd__and2_4)
         3    0.042    0.171    0.624   14.818 v u_model/eco_3204_/X (sky130_fd_sc_hd__mux2_4)
         1    0.016    0.302    0.403   15.225 ^ u_model/eco_2348_/Y (sky130_fd_sc_hd__a22oi_4)
         1    0.005    0.130    0.211   15.437 v u_model/eco_2349_/Y (sky130_fd_sc_hd__nand3_2)
                                        -0.208   slack (VIOLATED)

The multiplexer on u[1], which the ECO's synthesis maps apart so that u[1]
adds one level, takes 0.62 ns into 0.042 pF. Three trials on that database, in
scripts outside the flow, judged the repairs at hand. Sizing up every cell on
the paths under 0.3 ns, base cells included, resized 28 cells and left the
worst slack at -0.208 ns. The resizer's unbuffer move stopped with a crash
(``Signal 11`` in ``rsz::Resizer::stitchTrees``). Splitting the four
multiplexers on the failing paths into two levels of NAND2 gates took the
worst slack to +0.013 ns on placement estimates of the changed nets.

The two antenna nets were base nets of the model that the router rerouted
beside the ECO's nets. The stage's diode rounds took only the nets that it had
routed, so its second round found ``0 diodes for 2 gates``, and its last
repair rerouted nets after the last round.

Changes
-------

- Each repair of the ECO stage first splits the new multiplexers on paths under
  0.1 ns, worst first, into NAND2(A1, S), NAND2B(S, A0) and a NAND2 of the two,
  until the ECO has 262 new cells (the specification, section ECO readiness).
- Base cells on failing paths are freed for sizing, since the ECO's wires load
  some base gates more than the base did (a nand3_2 into 0.032 pF took
  0.40 ns on the first run below, and the and2_4 behind it 0.46 ns).
- The diode rounds take every net over the ratio, and they follow each of the
  routed repairs.
- A third routed repair runs when the second leaves a failing path. The wires
  are timed for that decision in a session of their own (flow/eco_check.tcl).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it had
     - Before the first routed repair (ns)
     - Final WNS in the stage (ns)
     - Cells added or moved (stage's count, diodes included)
     - Antenna nets
   * - release 1.1
     - 1f0830c
     - size-up of new cells only, diodes on the ECO's nets
     - -1.161
     - -0.208
     - 236
     - 2
   * - e1
     - working tree
     - split with an inverter per select, nets named as their gates
     - -0.788, not valid
     - -0.118, not valid
     - 284 before the last diodes
     - 0
   * - e2
     - working tree
     - e1 with the nets named apart, base cells on failing paths sized
     - -1.606
     - -0.004 (1 endpoint)
     - 281 before the last diodes
     - 0
   * - e3
     - fc040a2
     - NAND2B in place of the inverter, third round on a failing path
     - -1.370
     - +0.025
     - 296
     - 0
   * - e3b
     - working tree
     - e3 with a budget of 268 new cells
     - -1.096
     - stopped at 302 cells
     - n/a
     - n/a
   * - e4
     - cbad46f
     - e3 with the decision on the third round timed apart
     - -1.185
     - +0.008 (no third round)
     - 291
     - 0
   * - e4b
     - cbad46f
     - e4 again, in a second clone
     - -1.202
     - +0.016 after a third round (-0.020 after the second)
     - 299 before the last diodes
     - 0

In e1 the split nets had the names of their gates (``u_model/eco_3205__low``),
so every SPEF node of such a net (``u_model/eco_3205__low:18``) read as a pin of
the gate, and timing dropped those parasitics::

    [WARNING STA-1652] build/eco/slow.spef line 828546, pin u_model/eco_3205__low:18 not found.

Its final figure is therefore not a valid one, and the nets are now named
``..._high_y`` and ``..._low_y``.

E3 and e3b ran the same stage from the same databases and printed the same
lines up to the first detailed route of the changed nets, where they parted
(-1.370 and -1.096 ns before the first routed repair), although both ran at
four threads. The router's result on the same input is therefore not exactly
repeatable here, and a rebuild of the ECO revision can end some tens of
picoseconds apart from the figures below.

E3's database passed setup in sign-off (+0.0248 ns) but failed its routing and
DRC checks on 1,743 met3 areas under the minimum (``m3.6 : min. m3 area``),
since the extraction that decided the third round dropped the router's
patches, with no routing after it::

    fail rules/Min_Area/met3: 1743 in build/signoff/rans_enc-eco/routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Commit cbad46f times that decision on a copy of the database in a session of
its own. E4 and e4b ran that commit side by side from the same databases, and
parted at the first detailed route again (-1.185 and -1.202 ns). E4 is the
ECO revision of the release build (runs/release_1_1.rst).

Sign-off of e4
--------------

``make eco-views`` and ``make -k eco-signoff-run eco-check-scan
SIGNOFF_FLAGS="--record -j 8"`` in the release clone::

    PASS  antenna      1 of 1 items passed, 67 s
    PASS  frozen       5 of 5 items passed, 114 s
    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=32707 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8605e+05 wire_length_um=2.7128e+06 power_mw=128.07 period_ns=13.333 setup_slack_ns=0.007793 hold_slack_ns=0.045307 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333 eco_cells_added_moved=275 eco_cells_resized=18 eco_cells_removed=67
    SIGNOFF PASS rans_enc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    CHECK scan PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 as first built (1f0830c)
     - E4 (cbad46f)
   * - setup at ss, sign-off (ns)
     - -0.208
     - +0.008
   * - hold at ff, sign-off (ns)
     - +0.045
     - +0.045
   * - antenna nets
     - 2
     - 0
   * - cells added or moved, sign-off's count (diodes not counted)
     - 222
     - 275
   * - cells resized in place, removed
     - 11, 67
     - 18, 67
   * - cell area (µm²)
     - 285,813
     - 286,046

Sign-off's count leaves the antenna diodes out: e4 placed 16 diodes, and the
stage's own count, with them, is 291. The split budget holds that count under
300. Setup passes by
8 ps, so the margin is thin, and the router's spread above is of the same
order: a rebuild may land on either side of zero.
