Tenth pass: port diodes at global placement, repair before antennas
=====================================================================

This pass took the ninth pass's causes (runs/ninth_pass.rst) into the flow and
ran it in the ninth pass's clean clone, once from synthesis and once again from
the routed repair. It decided the order of the routed stages and the third
repair round, and showed that the port diodes had to come from the pin step,
which the eleventh pass (runs/eleventh_pass.rst) then ran.

First base (commit 198606e)
---------------------------

``make finish THREADS=4 ROUTE_THREADS=8`` from synthesis (12:54 to 13:46), with
three changes against the ninth pass:

- every input port's buffer from ``buffer_ports`` gets a diode beside it at
  global placement, and the port net is kept from repair, so that hold repair
  works behind the buffer (the ninth pass had 26 hold cells straight on the
  symbol ports over the ratio);
- the antenna stage follows the two routed repair rounds, which read the
  parasitics extracted by detail_route from now on, and takes two rounds;
- routed repair works to a setup margin of 0.3 ns and to slew and capacitance
  margins of 5%.

Two starts stopped first: global routing stopped on ``ODB-0372 Attempt to
disconnect iterm gate_diode_505/DIODE of dont_touch net s_sym_tdata[5]`` when
the diode round took a diode without a site off a kept net (fixed in 8c5fbea),
and the second start was stopped by hand after global routing, since its round
printed a wrong diode count (a kept-net flag had taken the counter's name,
fixed in 198606e).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ninth pass
     - Tenth pass, first base
   * - global route, final
     - -0.753 ns, overflow 760
     - -1.074 ns, overflow 798
   * - detailed route
     - 0 violations
     - 0 violations, extracted setup -1.374 ns
   * - routed repair round 1, after its reroute
     - -0.602 ns
     - -0.147 ns, 16 slew and 1 capacitance violations
   * - routed repair round 2, after its reroute
     - -0.234 ns
     - +0.204 ns, 33 slew and 1 capacitance violations
   * - antenna stage (now last)
     - 176 to 51 nets, one round
     - 154 to 18 nets, two rounds, router 0 violations, +0.208 ns

Sign-off's antenna, timing, electrical and routing groups on the finished
database (``--only antenna,timing,electrical,routing --out
build/signoff/trial10``)::

    OPEN  antenna      0 of 1 items passed, 39 s
            fail nets: 18 nets break an antenna rule: net12201 on met1 at u_return_unpacker/buffer_write_record0[27]_reg/SCD (ratio 3617.86, at most 400.00), ...
    OPEN  electrical   15 of 19 items passed, 68 s
            fail slew/func/ss_100C_1v60: 52 pins over; worst u_word_merger/_2656_/B 1.582 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_word_merger/place10465/X 205.6 fF (at most 198.7)
    FAIL  slack        48 of 49 items passed, 68 s
            fail pending/*: nothing fails under the pending row rans_enc:slack: remove the row
    FAIL  clocks       15 of 16 items passed, 111 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.50738 ns (at most 0.5), u_symbol_input/block_open_reg/CLK at 2.433, mean 2.94; 1 of 338 port registers over
    figures: ... setup_slack_ns=0.20936 hold_slack_ns=0.047964 ...

Setup and hold were met (+0.209 ns and +0.048 ns). Of the 18 antenna nets, 11
were symbol-port buffers: their diodes had been legalized up to 40 µm from the
buffers into rows that the placer had filled, joined the net only above met3,
and the check counted no diffusion (``s_sym_tdata[4]``: buffer at x 41.4 µm,
diode at x 70.4 µm, one row apart). Five more were repair buffers and one an
o21ai_0, all with a larger cell of the same kind, and two were flop inputs.
The 52 slew pins were the loads of two nets that the second round had changed
and rerouted (a word-merger select and lane 0's scan enable), and the
port-skew miss was a leaf of three symbol-input registers with no padding.

The ECO stage ran on this base (``make eco``) and finished: 227 cells added
or moved, the router 0 violations, 19 antenna nets, the update paths +0.163 ns
on extracted parasitics. No new diode took a removed base diode's name in this
run, so the renaming of 268866b was not exercised.

Second base (commit f0973f1)
----------------------------

A third routed repair round, which first pads each clock leaf whose earliest
register is more than 0.4 ns before the registers' mean, and an antenna stage
that sized gates up before its diode rounds, from the same detailed route::

    repair_route: 13 clock leaves trimmed, registers' mean 3.083 ns, latest 3.319 ns at ss
    repair_route: after routing: slow setup WNS 0.292 ns TNS 0.000 ns, hold WNS 0.324 ns TNS 0.000 ns
    repair_route: after routing, 0 slew, 0 capacitance and 0 fanout violations
    antenna: 102 gates sized up, 12 left for want of room, 198 cells moved round them
    antenna: wires of 698 nets of the changed cells destroyed
    antenna: ROUTER VIOLATIONS 0, antenna nets 17 (reports build/antenna/drc.rpt and build/antenna/antennas.rpt)
    antenna: slow setup WNS 0.058 ns TNS 0.000 ns, hold WNS 0.263 ns TNS 0.000 ns

The third round cleared every slew and capacitance violation. Sizing ahead of
the diodes changed far more than it saved: the 698 reopened nets came back
with 92 nets over the ratio, the router took 20 iterations to clear them, 17
nets were left, and setup fell from +0.292 to +0.058 ns. The twelve gates
without room were the symbol-port buffers at the west end. So sizing now
follows the diode rounds and takes only what they leave (be4aecb).

The finish stage then stopped::

    [WARNING PSM-0039] Unconnected instance u_symbol_input/_1839_/VPWR at location (42.320um, 1183.200um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``_1839_`` was a logic cell freed round a sized gate at the west end. When the
gate found no room, the step put its neighbours back at their old places but
not in their old orientations, so one stood flipped in its row. This base was
not taken further. The eleventh pass never put a cell back (``0 left for want
of room``); the orientation is restored since the commit after release 1.1.
