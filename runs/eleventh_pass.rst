Eleventh pass: port cells from the pin step, and a closure stage
=================================================================

This pass is release 1.1's base. It ran in a clone of main under
/var/cache (trial p11) from the pin step on, since synthesis, floorplan, scan
and grid kept their stamps from the tenth pass (runs/tenth_pass.rst): ``make
finish THREADS=4 ROUTE_THREADS=8`` at commit 5d8a4e8, restarted from the
routed repair at 5d795c0 (the repair stopped on ``repair_route: no pin
ring_clk``, a port over the slew limit) and at d963f33, and from the closure
stage at 1e28bce and 0b6a9b8. Every restart began at the first stage whose
inputs had changed, and no earlier stage ran again.

.. image:: images/route_eleventh.png
   :width: 100%

What changed against the tenth pass
-----------------------------------

- The pin step gives every input port but the two clocks a buf_8 and a diode
  of its own in the nearest row to its pin, within 100 µm, while the rows are
  still empty, and keeps the port net from repair. 154 ports have them;
  ``rst_n``, ``scan_en`` and ``test_mode`` have no row that near and keep
  global placement's buffer and diode::

      pin_cells: 154 input ports have a buffer and a diode of their own
      pin_cells: 3 input ports have no row within 100.0 um: rst_n scan_en test_mode

- The third routed repair round buffers a clock input over the slew limit
  beside its pin. Here the ring clock's pin drove 0.48 pF of wire to three
  branch buffers, one 1,500 µm away at the east edge::

      repair_route: clock input ring_clk at 2.03 ns of slew buffered beside its pin
      repair_route: 0 clock leaves trimmed, registers' mean 3.099 ns, latest 3.255 ns at ss

- The antenna stage sizes gates only after its two diode rounds.
- A closure stage between the antenna stage and fill sizes up each driver
  still over a slew or capacitance limit, gives the gates still over the
  antenna ratio two more diode rounds, and then a buf_6 of their own::

      closure: u_registers/_4517_ sized from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_1, 0 cells moved round it
      closure: u_word_merger/entry_word[55]_reg/SCD fed through antenna_buffer_013104
      closure: u_registers/u_counter_gate.u_cell/SCE fed through u_registers/antenna_buffer_113105
      closure: ROUTER VIOLATIONS 0, antenna nets 0 (reports build/closure/drc.rpt and build/closure/antennas.rpt)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ninth pass
     - Tenth pass, first base
     - Eleventh pass
   * - tree stage, registers' clock at ss
     - 2.769 to 3.323 ns, mean 3.079
     - 2.481 to 3.486 ns, mean 3.029
     - 2.502 to 3.147 ns, mean 2.955
   * - global route, final
     - -0.753 ns, overflow 760
     - -1.074 ns, overflow 798
     - -0.811 ns, overflow 380
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations (15 min), extracted setup -1.529 ns
   * - routed repair rounds, after each reroute
     - -0.602, -0.234 ns
     - -0.147, +0.204 ns
     - +0.006, +0.029, +0.017 ns; 11, 7 and 0 slew pins
   * - antenna nets, stage and closure
     - 176 to 51
     - 154 to 18
     - 123 to 14 to 3 (4 gates sized), then 0
   * - before fill
     - -0.234 ns, hold +0.262 / +0.058 ns
     - +0.208 ns, hold +0.209 / +0.055 ns
     - +0.069 ns, hold +0.371 / +0.045 ns

The port cells took the crowding out of the west end of the upper channel.
Every diode of the antenna stage found a site within 50 µm (the tenth pass left
13 gates without one, all at the west end), and the global route's overflow
halved. Sign-off's antenna, timing, electrical and routing groups on the
finished database before the closure stage (``--out build/signoff/trial11``)
passed slack (+0.116 ns, hold +0.040 ns), clocks and routing, and left three
antenna nets and one driver 0.3 fF over its capacitance limit, which the
closure stage was written for.

Sign-off of the base
--------------------

``make -k signoff-run own-checks SIGNOFF_FLAGS="--record -j 6"`` at commit
be90018, whose pending list no longer held the antenna, slack and electrical
rows (with them in place the first start failed on ``nothing fails under the
pending row rans_enc:antenna: remove the row`` and was stopped)::

    PASS  antenna      1 of 1 items passed, 43 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  slack        48 of 48 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 204 s
    PASS  drc          3 of 3 items passed, 495 s
    figures: ... cell_area_um2=2.8429e+05 wire_length_um=2.6916e+06 power_mw=127.65 period_ns=13.333 setup_slack_ns=0.11621 hold_slack_ns=0.039652 ...
    SIGNOFF PASS rans_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.116 ns at ss, hold +0.367 ns at ss, +0.109 ns at tt and +0.040 ns
at ff, shift setup +19.20 ns, port-register skew 0.242 ns, static drop 0.34%
(6.18 mV) at 127.6 mW. The rtl check proves 2,836 of 2,842 registers' next
states, as on the ninth pass. The project's own checks on the same databases::

    CHECK xreset PASS
    CHECK utilization PASS
    CHECK scan PASS
    CHECK ports FAIL: 176 stream ports have no register within 100 um, the farthest 894.4 um (s_ret_tdata[43])
    CHECK clocks FAIL: func slow: core_clk skew 0.516 ns over 2609 registers, limit 0.500; core_clk insertion 3.251 ns at flops, limit 3.000; core_clk insertion 3.213 ns at macros, limit 3.000; ...

The clock check also finds banks 2 and 3's clk1 pins 1.148 and 1.214 ns before
the registers' mean of 3.087 ns, against their planned 0.600 ns. The tree is
earlier than on the ninth pass (3.251 against 3.440 ns, skew 0.516 against
0.558 ns) but still over both limits, and port registers are still left to the
placer (176 ports against 156 on the ninth pass).

The ECO revision
----------------

``make eco`` on the finished base (26.7 minutes)::

    eco: base on extracted parasitics, bank read to update setup slack 0.869 ns at u_model/bypass_word[0][39]_reg/D
    eco: ECO placed, after repair, bank read to update setup slack 0.029 ns at u_model/bypass_word[0][2]_reg/D
    eco: ECO routed, before its repair, bank read to update setup slack -1.361 ns at u_model/bypass_word[0][40]_reg/D
    eco: ECO routed, after repair, bank read to update setup slack -0.325 ns at u_model/bypass_word[0][36]_reg/D
    eco: ECO CELLS added 225, removed 66, resized 12, moved 0, resized and moved 10, added or moved 235
    eco: ROUTER VIOLATIONS 0, antenna nets 0
    eco: ECO on extracted parasitics, bank read to update setup slack -0.436 ns at u_model/bypass_word[0][36]_reg/D

The stage stays within the cell limit (235 of 300), routes clean and leaves no
antenna net, but misses setup on four bank-read-to-update endpoints (-0.436 to
-0.06 ns). The worst path leaves bank 1's ``dout1[2]`` through four repair
buffers that the base placed on its long wire (0.95 ns) and ends in the
revision-2 cells, a mux2_4 (0.61 ns), an a22oi_4 and a nand3_2 (1.22 ns in all),
against the base's 0.869 ns there. The stage's repair may only size up its own
cells, and they are at their sizes. On the tenth pass's first base, whose bank
read left 1.008 ns, the same stage ended at +0.163 ns. This is listed as
``rans_enc-eco:slack`` in signoff/pending; a repair of the base's read wire
ahead of the ECO, or buffering of the ECO's own nets, is the next attempt.

Sign-off's equivalence check of that first ECO database against the patched
netlist then left eight lane registers undecided (``8 of 2690 registers' next
states are undecided: second_lane.u_lane1.flush_state[6]_reg, ...``), since
the revision-2 synthesis still asked for Booth encoding, which the base's had
dropped (review V7). With eco/synth.tcl matching the base (commit 1f0830c) the
stage ran again::

    eco: ECO routed, after repair, bank read to update setup slack -0.041 ns at u_model/bypass_word[0][36]_reg/D
    eco: ECO routed again, after repair, bank read to update setup slack -0.207 ns at u_model/bypass_word[0][36]_reg/D
    eco: ROUTER VIOLATIONS 0, antenna nets 2
    eco: ECO on extracted parasitics, bank read to update setup slack -0.208 ns at u_model/bypass_word[0][36]_reg/D

and ``make -k eco-signoff-run eco-check-scan SIGNOFF_FLAGS="--record -j 10"``
on it, with the pending list of commit 38c3eca::

    OPEN  antenna      0 of 1 items passed, 68 s
    OPEN  slack        47 of 48 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 94 s
    figures: ... cell_area_um2=2.8581e+05 ... power_mw=128.03 period_ns=13.333 setup_slack_ns=-0.20771 hold_slack_ns=0.045371 ... eco_cells_added_moved=222 eco_cells_resized=11 eco_cells_removed=67
    SIGNOFF OPEN rans_enc-eco (not signed off): 28 passed; open: antenna, slack; not applicable: rebuilt, levels, faults, record
    CHECK scan PASS

The equivalence is now a full proof (2,690 of 2,690 registers), the frozen
items hold, and the scan shift passes through the ECO database. The two
antenna nets (``u_model/net9553`` at ``_4574_/B``, 671 against 400, and
``u_model/net11354``, 439) are base nets in the model's rows whose routes the
ECO changed; the stage's diode rounds take only the nets that it routed, so
its second round found nothing to change. Both misses stand in
signoff/pending under ``rans_enc-eco``.
