Ring node mend (release 1.1.1)
==============================

The ring node accepted a request for itself whose header was on ``ring_in`` four
ring cycles after its own reply header, against the interface's rule that a
packet arriving during a reply is dropped whole. Its state returns to IDLE at
the edge that launches the last reply byte, one cycle before ``reply_active``
falls, and the node judged its own requests on ``state == IDLE`` alone. The
mend adds ``!reply_active`` to ``accept_packet`` and to the capture of
``request_write`` (commit ecece55). The bench's twelfth run now ends with the
``reply_window`` test, which puts a write of ``SCRATCH`` at each offset from one
cycle before to five after a read's reply header. It fails on the old RTL::

    BENCH FAIL [registers,reply_window] at 470179000 ps, core cycle 35262, ring cycle 9403: offset 4: a write with its header 4 cycles after the reply header was not dropped: SCRATCH reads 0647f255, was a7470da5, write data 0647f255; further packets on ring_out: (8a 02 55 f2 47 06) from ring cycle 9329

and passes on the mended RTL in both revisions, with the eleven other runs'
checksums unchanged.

How the layouts were made
-------------------------

The mend goes onto release 1.1's signed-off layouts of both revisions by the
ECO stage, not by a new run. The tree's own flow (release 1.2's) does not close
the base (runs/release_1_2.rst), and a new placement of the changed netlist would
start that closure again for six cells in the ring domain. ``make`` rebuilds
release 1.1 from commit 3215d77 in build/base_3215d77 with that release's
settings, and then runs flow/eco.tcl on the base's final database and on the ECO
revision's, with this tree's synthesized netlist and its revision-2 netlist
(``LAYOUT_BASE``, flow/handoff.mk). The record packer went back to its release
1.1 form for this (runs/rtl_freeze.rst).

The rebuilt base is release 1.1's: before the mend, sign-off's slack group on it
gives exactly release 1.1's figures::

    figures: period_ns=13.333 setup_slack_ns=0.11621 hold_slack_ns=0.039652

The cone takeover compares every register input and output of the two netlists
on 4,096 random patterns. None of the 6,614 differed, since the changed cones
need a request for this node during a reply, so the stage now proves every sink
of the units named in ``ECO_PROVE`` with z3 (here ``u_ring_node``)::

    eco_cones: 6614 sinks compared, 0 differ in simulation
    eco_cones: 188 other sinks of ['u_ring_node'] proved, 2 of them differ
    eco_cones: changed u_ring_node/accept_packet_reg/D
    eco_cones: changed u_ring_node/request_write_reg/D
    eco_cones: 2 registers change, 6 cells copied, 0 inverters and 0 taps added, 5 base cells dead

The mend on the base copies six cells and removes five. Legalization moves no
other cell. The router routes the six new nets and changes 21 others beside
them (in the ring node, a ring clock leaf and the crossing into the register
bank, by a comparison of the two DEF files), leaving no violation, and no net
breaks the antenna rule::

    mend: ECO CELLS added 6, removed 5, resized 0, moved 0, resized and moved 0, added or moved 6, 6 by sign-off's count
    mend: after the second repair, slow setup WNS 0.092 ns, 0 slew and 0 capacitance violations
    mend: ROUTER VIOLATIONS 0, antenna nets 0
    mend: done (23.6 min)

On the ECO revision the mend first took its cones from the revision-2
synthesis, which maps the ring node under other cell names, and copied seven
cells that sign-off would have counted as added on top of revision 2's. That
run was stopped, and the ECO revision's mend now takes the base netlist's ring
node (eco/mend_netlist.py). It then copies the same six cells, which legalization
puts at the same places and orientations as on the base, and one net needed an
antenna diode::

    mend: ECO CELLS added 6, removed 5, resized 0, moved 0, resized and moved 0, added or moved 6, 6 by sign-off's count
    mend: ECO routed, antenna round 1: 1 diodes inserted on 1 nets, their wires destroyed
    mend: after the second repair, slow setup WNS 0.025 ns, 0 slew and 0 capacitance violations
    mend: ROUTER VIOLATIONS 0, antenna nets 0
    mend: done (28.2 min)

Release run
-----------

A clean clone of main under /var/cache, with a copy of the locked limits beside
it, ran ``THREADS=4 ROUTE_THREADS=8 make signoff SIGNOFF_FLAGS="--record -j 6"``
at commit 906570e. It rebuilt release 1.1's base (its final database equal by
md5 to the working build's), mended it and wrote the base's views. It was
stopped by hand during release 1.1's ECO stage, because commit 4d170d9 changed
the ECO revision's mend netlist, and stopping the top-level make also ended
that stage. The clone was moved to 4d170d9 and ``make signoff`` ran again with
the same settings. It found every earlier stage up to date by its input hashes,
ran release 1.1's ECO stage again (+0.048 ns after a third routed repair, 63
min), the ECO revision's mend (6 cells by sign-off's count, one antenna diode,
27.5 min), that revision's views, both sign-off runs with ``--record``, the
project's own checks and the scan shift through the ECO database. The base's
DEF is equal (md5) to the working build's. The make ends with an error because
the clock and port-register checks fail, as on release 1.1. Then
``signoff run signoff/rans_enc.toml --release`` and the same with ``-D
revision=eco -D eco_build=build/eco`` ran on that build.

Base revision::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=33872 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8429e+05 wire_length_um=2.6919e+06 power_mw=127.65 period_ns=13.333 setup_slack_ns=0.1218 hold_slack_ns=0.045243 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333
    SIGNOFF PASS rans_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision::

    figures: bench_symbols_per_lane_cycle=0.7294 synth_cells=32730 die_area_um2=4.3077e+06 core_area_um2=4.0571e+06 cell_area_um2=2.8621e+05 wire_length_um=2.7131e+06 power_mw=128.09 period_ns=13.333 setup_slack_ns=0.048436 hold_slack_ns=0.045307 timed_endpoints=13064 exceptions=12 excepted_endpoints=1296 max_delays_ns=63.333 eco_cells_added_moved=292 eco_cells_resized=18 eco_cells_removed=67
    SIGNOFF PASS rans_enc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rans_enc-eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO revision's worst setup paths run from bank 1's read port into the
bypass words (+0.048 ns at ``u_model/bypass_word[0][2]_reg``). Sign-off's rtl
check on both revisions again notes::

    not a full proof: 6 of 8857 compare points rest on 20000 random cycles (u_record_packer.pending_record[22], u_record_packer.queue[0][22], u_record_packer.queue[1][22] and 3 more)

The project's own checks in the same make: four-state reset, starting
utilization and scan shift (on both revisions) pass; ports and clocks fail::

    CHECK ports FAIL: 176 stream ports have no register within 100 um, the farthest 894.4 um (s_ret_tdata[43])
    CHECK clocks FAIL: func slow: core_clk skew 0.516 ns over 2609 registers, limit 0.500; core_clk insertion 3.251 ns at flops, limit 3.000; core_clk insertion 3.213 ns at macros, limit 3.000; core_clk u_model/u_bank0.u_macro/clk0 -0.565 ns from the registers' mean 3.087, planned -0.900, limit 0.150; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, base
     - Release 1.1.1, base
     - Release 1.1, ECO revision
     - Release 1.1.1, ECO revision
   * - Setup slack at ss (ns)
     - +0.116
     - +0.122
     - +0.010
     - +0.048
   * - Hold slack at ff (ns)
     - +0.040
     - +0.045
     - +0.045
     - +0.045
   * - Synthesized cells
     - 33,862
     - 33,872
     - 32,707
     - 32,730
   * - Cell area (µm²)
     - 284,288
     - 284,293
     - 286,196
     - 286,215
   * - Wire length (µm)
     - 2,691,640
     - 2,691,890
     - 2,713,100
     - 2,713,140
   * - Cells added or moved by sign-off's count
     - n/a
     - n/a
     - 291
     - 292

The ECO revision's figures come from a new run of release 1.1's ECO stage,
which does not repeat, so they differ from release 1.1's beyond the mend.

What was not checked
--------------------

- The ECO stage of commit 3215d77, which makes the ECO revision before its
  mend, does not repeat from identical databases (runs/eco_repeat.rst). Its
  rebuild in the working build ended at +0.025 ns after a third routed repair
  and 289 cells by its count of sign-off's rule; the release run's rebuild ended
  at +0.048 ns (stage timing) after a third. Each rebuild of the hand-off can
  therefore land at a slightly different margin on the ECO revision.
- Sign-off's rtl check leaves the record packer's six bit-22 registers to random
  cycles on both revisions, as on release 1.1.
- The mend's sign-off figures of the base moved by about +6 ps against release
  1.1's (setup +0.1162 to +0.1218 ns, hold at ff +0.0397 to +0.0452 ns) on the
  same worst paths. The mend changed no cell or wire on those paths; in
  sign-off's reports the delays of the core clock's head and bank buffers moved
  by a few picoseconds (``clock_head12239`` output slew 0.2191 to 0.2180 ns).
  The cause inside the extraction was not traced.
- The project's clock check judges release 1.1's bank pins against the present
  plan of 0.90 ns, which that tree was not built to, and fails; so does the
  port-register check. Both stay in signoff/pending.
