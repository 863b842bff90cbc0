Ninth pass: the pin-row floorplan, routed
=========================================

This pass took the floorplan revision of runs/pin_row_trials.rst through
routing and sign-off. It ran in a clean clone of commit 79e5dc5 as ``make
finish THREADS=4 ROUTE_THREADS=8`` (09:13 to 10:15), then sign-off's
placement, routing, antenna, timing and rtl groups on the finished database
(``signoff run ... --only placement,routing,antenna,timing,rtl --out
build/signoff/trial``), and then ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_FLAGS=--record`` in the same clone. The ECO stage stopped on its
placement check (below), so the clone was brought to commit e5e6c39, which
changes flow/eco.tcl alone, and ``make signoff`` was run again; every base
stage kept its stamp and ran no more.

.. image:: images/route_ninth.png
   :width: 100%

Floorplan and pin cells
-----------------------

::

    floorplan: 616 pin rows of 18903 um2
    floorplan: starting utilization 48.10% (201730 um2 of cells over 419434 um2 of the placer's rows)
    floorplan: 46.02% over all 438337 um2 of rows, pin rows included
    pin_cells: the farthest pin cell stands 53.8 um from its pin
    pin_cells: 442 SRAM inputs have buffers of their own and 32 tie cells of their own

The outline is unchanged (2,501.9 x 1,721.8 µm). The netlist has 33,872
cells, since synthesis no longer maps the lanes' quotient-by-gap product to a
Booth multiplier (review V7).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Eighth pass
     - Ninth pass
   * - tree stage, registers' clock at ss
     - 2.549 to 3.239 ns, mean 2.900
     - 2.769 to 3.323 ns, mean 3.079
   * - global route, last repair round
     - -0.440 ns
     - -0.452 ns
   * - global route, after the padding swap
     - -0.231 ns (towards 2.924 ns)
     - -0.753 ns (33 cells towards 3.285 ns)
   * - global route overflow
     - 194
     - 760
   * - detailed route
     - 0 violations after 22 iterations
     - 0 violations after 14 iterations (16,347 after the first)
   * - antenna nets on the routed wires, before and after one round
     - 298 and 181
     - 176 and 51
   * - extracted setup before repair
     - -0.460 ns, 225 slew misses
     - -1.224 ns, 548 slew misses
   * - after the first and second routed repair
     - +0.001 and +0.061 ns
     - -0.602 and -0.234 ns (one endpoint), 0 slew misses

Three quarters of the overflow lies where the upper channel meets the east
column (x 2,200 to 2,500 µm, y 1,100 to 1,200 µm). ``make report-channels``
counts 425 nets across the east column's cut at y 1,145.4 µm against 332
tracks, 217 of them the word merger's, where the eighth pass counted 316 (161)
at y 1,138.5 µm. The lower channel's fullest cut holds 388 nets against 343
tracks (335 on the eighth pass). The router cleared both.

Antennas
--------

No SRAM pin is over the ratio on the routed wires, before or after the
antenna round. By kind, against sign-off's report of the sixth and eighth
passes:

.. list-table::
   :header-rows: 1

   * - Pins over the ratio at sign-off
     - Sixth and eighth passes
     - Ninth pass
   * - SRAM inputs
     - 147
     - 0
   * - hold delay cells
     - 21
     - 26
   * - flops
     - 13
     - 18
   * - buffers (pin buffers among them)
     - 6
     - 12 (2)
   * - other gates
     - 19
     - 8
   * - nets in all
     - 187
     - 63

The 26 hold cells are the symbol input's: hold repair put a delay cell straight
on each of those ports, and each stands 34 to 63 µm from its pin at the west
end of the upper channel::

    hold13373/A   34  1166  <- port s_sym_tdata[39]
    hold13442/A   63  1183  <- port s_sym_tdata[7]

A port brings no diffusion to its wire, so a gate there tolerates about 15 µm,
and the diode rounds found no free site within 50 µm in those rows. The next
step is a diode of its own at every input port, placed by the pin step. A
second antenna round on this pass's routed database (``ANTENNA_ROUNDS=2`` on a
copy of its detailed route, outside the flow) placed 29 more diodes on 18
nets, left 33 gates without a site, and routed to 0 violations with 36 nets
over the ratio::

    antenna: ROUTER VIOLATIONS 0, antenna nets 36 (reports .../antenna/drc.rpt and .../antenna/antennas.rpt)

Sign-off of the finished base
-----------------------------

::

    PASS  placement    4 of 4 items passed, 16 s
    OPEN  antenna      0 of 1 items passed, 37 s
    FAIL  electrical   15 of 19 items passed, 44 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst pin_buffer_356/A 1.5 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane0/_13400_/Y 40.59 fF (at most 40.29)
    FAIL  slack        47 of 48 items passed, 45 s
            fail setup/func/ss_100C_1v60: -0.25097 ns (at least 0), u_symbol_input/window_history[5]_reg/Q to u_model/u_bank3.u_macro/csb1; 2 of 5820 endpoints miss, by 0.3342 ns in all
    PASS  routing      6 of 6 items passed, 67 s
    PASS  rtl          7 of 7 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 87 s
    SIGNOFF FAIL rans_enc (not signed off): 9 passed; failed: slack, electrical; open: antenna; not run: ...

The one setup miss is bank 3's read select: ``csb1`` stands on the bank's east
side, about 1,000 µm from the model's issue logic, and now passes a pin buffer.
The rtl check proves 2,836 of 2,842 registers' next states; the six left to
its 64 random runs of 20,000 cycles are the record packer's bit-22 registers
(``pending_record[22]`` and ``queue[0..4][22]``), which load only zeros. Both
lanes' registers are proved, where release 1.0 left eleven of them.

Full sign-off of the base
-------------------------

``make -k signoff-run own-checks SIGNOFF_FLAGS=--record`` on the same
databases::

    PASS  lvs          11 of 11 items passed, 346 s
    PASS  drc          3 of 3 items passed, 518 s
    SIGNOFF FAIL rans_enc (not signed off): 25 passed; failed: slack, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The run read the pending list of commit 79e5dc5, which had no rows for slack
and electrical; signoff/pending now lists both. DRC and LVS are clean with the
kit's decks, the static drop is 0.36% (6.57 mV) on VDD at the workload's
129.1 mW (0.79% on release 1.0, whose grid kept its straps out of the
keep-outs), and the bench, coverage, mutants, gate-level runs, equivalence,
crossings, placement and routing checks pass. The run renewed the base's rows
of runs/signoff.csv; the ECO revision's rows are still release 1.0's. The
project's own checks in the same run::

    CHECK xreset PASS
    CHECK utilization PASS
    CHECK scan PASS
    CHECK ports FAIL: 156 stream ports have no register within 100 um, the farthest 975.5 um (s_ret_tdata[27])
    clocks: func slow core_clk flops 2609 2.883 3.440 3.192 0.558
    CHECK clocks FAIL: func slow: core_clk skew 0.558 ns over 2609 registers, limit 0.500; core_clk insertion 3.440 ns at flops, limit 3.000; core_clk insertion 3.320 ns at macros, limit 3.000; core_clk u_model/u_bank3.u_macro/clk1 -1.262 ns from the registers' mean 3.192, planned -0.600, limit 0.500

The clock check passes at ff in both modes. The tree is later and wider than
release 1.0's (3.106 ns, skew 0.320 ns): the tree stage's mean arrival rose
from 2.911 ns on trial s9b to 3.079 ns here, where the spokes stand up to
60 µm from the root, and the global routing stage's padding swap aimed at
3.285 ns.

The ECO stage
-------------

The first ``make signoff`` stopped in the ECO stage after its placement and
repair::

    eco: ECO CELLS added 211, removed 69, resized 4, moved 0, resized and moved 2, added or moved 213
    [WARNING DPL-0011] Padding check failed (1).
     u_model/_5553__12022
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer had left a new tie cell flush against a locked diode in the east
column, where the tie's padding of one site could not be kept. Fill may abut
tie cells, as the finish stage already lets it, so the ECO now checks its
placement without that padding (commit e5e6c39).

The second ``make signoff`` got through the ECO's placement, first routed
repair and antenna round, and stopped in its last repair::

    eco: ECO CELLS added 211, removed 69, resized 10, moved 0, resized and moved 8, added or moved 219
    eco: ECO CELLS added 213, removed 68, resized 10, moved 1, resized and moved 9, added or moved 223
    Error: eco.tcl, 691 eco: legalization moved 1 unchanged cells

A cell that the stage had not changed was moved by the legalization after that
repair, which the stage refuses, since the frozen items must hold. A count that
took a cell resized by the first repair and restored by the second for a
changed one (commit 8f4d28e) stopped the stage the same way, so that was not the
cause; the stage now names the cells that it finds moved (commit 371c711). A
third run of the stage named it::

    Error: eco.tcl, 694 eco: legalization moved 1 unchanged cells: gate_diode_518 from 2403.04 1574.88 to 291.64 584.80

A diode of the base's global-route round in the top row's east gap was carried
2,112 µm west and 990 µm south to the lower channel, so it cannot have been
locked with the other unchanged cells before that legalization. The likely cause, read from
the antenna round of flow/antennas.tcl and not yet confirmed on a database: a
round names each new diode after the first free index, so if the ECO removed
the base's ``gate_diode_518`` with its cone, the round's new diode on one of the
ECO's nets in the model's rows took that name, and the count took it for the
base cell moved. The stage now
renames such a diode (commit 268866b). That change has not been run. The ECO
revision has therefore no routed database and no sign-off on this floorplan
yet. The base's full sign-off ran on its own (``make -k signoff-run
own-checks SIGNOFF_FLAGS=--record``).
