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
