Clock figures of the second full pass
=====================================

On the routed database of the second full pass, ``make check-clocks`` gave
0.574 ns of core_clk skew at ss over 2,609 registers (1.459 to 2.032 ns),
while sign-off clocked the port register
``u_symbol_input/entry_symbols[0][58]_reg`` at 4.646 ns against a mean of
3.471 ns. No offset joins the two, because the project's check timed the
routed clock tree without its wires. Every figure is from route/rans_enc.odb
of that pass in the functional mode, with the ss_100C_1v60 cells and the
maximum extraction rules unless the text says otherwise.

Cause
-----

checks/clocks.tcl ran ``extract_parasitics`` on the routed database and then
read arrivals. OpenRCX writes its results into the database only, and the
timer sees them once they are written as SPEF and read back, which the flow's
detailed route, repair and view stages do and the check did not. The
annotation report of the check's session shows it::

   Found 36744 unannotated drivers.
   Found 0 partially unannotated drivers.

Every clock net was therefore timed with its pin loads alone. The path to the
late port register shows the loads and slews that the check saw, first in the
check's session and then with sign-off's SPEF (early arrivals)::

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.009    0.067    0.037    0.037 ^ clk (in)
       12    0.030    0.084    0.261    1.279 ^ clock_spoke6885/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.008    0.088    0.196    1.475 ^ clock_pad7187/X (sky130_fd_sc_hd__clkbuf_2)

        2    0.139    0.599    0.423    0.423 ^ clk (in)
       12    0.720    1.077    0.806    2.619 ^ clock_spoke6885/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.090    0.745    1.248    3.867 ^ clock_pad7187/X (sky130_fd_sc_hd__clkbuf_2)

Nothing else differs in the way the two time the tree. Both measurements
use the ss Liberty with the maximum rules, the functional SDC, propagated
clocks, no source latency, the ``buf_4`` driver on ``clk`` and the same
2,609 core_clk registers. Clock gates are sinks in neither.
Clock reconvergence pessimism changes slack but not arrivals.

What remains after the fix is how each figure is defined:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Project's check
     - Sign-off's port-register skew
   * - arrival at a register
     - late arrival (5% derate on cells and wires)
     - midpoint of early and late arrival
   * - via resistance in extraction
     - none (the platform's technology LEF gives the cut layers none)
     - set per cut layer before extraction
   * - reference
     - earliest register of the clock
     - mean arrival of every register of the clock
   * - registers judged
     - every register of the clock, and each SRAM pin against its plan
     - registers on port paths only (335 at ss in func)

At the port register, the late arrival is 4.865 ns with the check's own
extraction and 4.878 ns with sign-off's SPEF, so the via resistance adds
13 ps. The midpoint with sign-off's SPEF is (4.414 + 4.878) / 2 = 4.646 ns,
and the mean of the midpoints is 3.471 ns, which gives sign-off's 1.175 ns.
At tt the same session gives (2.413 + 2.667) / 2 = 2.540 ns against a mean of
1.899 ns, which is sign-off's 0.640 ns. On the check's own figures the
register is 4.865 - 3.629 = 1.236 ns after the mean, which is 1.05 times
1.175 ns. The check's skew over all registers, 1.672 ns, is 1.05 times
the range of sign-off's midpoints, 3.043 to 4.646 ns (its clock skew figure
of 1.603 ns), within 11 ps.

Fix
---

checks/clocks.tcl now writes the extracted wires to a SPEF file in its report
folder, reads it back, and stops when any routed net is left without
parasitics. Drivers of nets without wires (242 here, tie cells and unused
SRAM outputs) are left out. Its settings (``CHECK_DB``, ``MODE``,
``CORNER``) and its failure on a miss are as before. It still judges late
arrivals and still counts insertion from the clock edge at the ``clk`` port's
driver, which holds 0.466 ns at ss, so the check stays the stricter of the two.

.. list-table::
   :header-rows: 1

   * - Figure, func (shift is the same)
     - Before the fix
     - After the fix
   * - core_clk registers at ss (ns)
     - 1.459 to 2.032, mean 1.648
     - 3.193 to 4.865, mean 3.629
   * - core_clk skew at ss / ff (ns)
     - 0.574 / 0.267
     - 1.672 / 0.595
   * - core_clk insertion at ss, registers / SRAM pins (ns)
     - 2.032 / 1.850
     - 4.865 / 4.099
   * - core_clk insertion at ff, registers (ns)
     - 0.798
     - 1.687
   * - bank pins from the registers' mean at ss (ns), planned -0.60
     - -0.83 to -0.30
     - -0.62 to +0.32
   * - ring_clk skew at ss (ns)
     - 0.013
     - 0.018
   * - verdict at ss / ff
     - fail / pass
     - fail / fail

``make check-clocks`` on the routed database, one session per mode and
corner, two threads, 1 min 52 s::

   clocks: parasitics extracted from the routed wires and read back, 242 drivers without wires
   clocks: func slow core_clk flops 2609 3.193 4.865 3.629 1.672
   clocks: func slow core_clk macros 20 3.010 4.099 3.598 1.089
   CHECK clocks FAIL: func slow: core_clk skew 1.672 ns over 2609 registers, limit 0.500; core_clk insertion 4.865 ns at flops, limit 3.000; core_clk insertion 4.099 ns at macros, limit 3.000; core_clk u_lane0/u_reverse_buffer.u_macro/clk1 -0.530 ns from the registers' mean 3.629, planned +0.000, limit 0.500; core_clk u_model/u_bank2.u_macro/clk0 +0.323 ns from the registers' mean 3.629, planned -0.600, limit 0.500
   clocks: func fast core_clk flops 2609 1.092 1.687 1.270 0.595
   CHECK clocks FAIL: func fast: core_clk skew 0.595 ns over 2609 registers, limit 0.500

To see the new guard fail, the check was run once with the line that reads
the SPEF back removed::

   CHECK clocks FAIL: 36502 routed nets without parasitics (first clk) and 0 with part of them

On the unrouted tree-stage database of the same pass, the check takes its
placement estimate as before and still passes, with the figures of the
clock tree record::

   clocks: func slow core_clk flops 2609 2.715 2.965 2.832 0.251
   CHECK clocks PASS

Early and late sinks at ss
--------------------------

The root buffer stands in the lower channel at (1,096, 549) µm. The gates and
the head buffer beside it drive 37 register spokes, each spoke drives leaves of one
band, and a leaf drives up to 14 registers. Grouped by region, the late
registers lie at the far west ends of both channels and in the middle row's
east gap. The early ones lie in the pocket and along the lower channel near the
root.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Late arrival (ns)
     - Mean (ns)
     - Main units
   * - lower channel, centre
     - 24
     - 3.19 to 4.06
     - 3.47
     - lane 1, reciprocal table
   * - pocket east of the slices
     - 960
     - 3.20 to 3.85
     - 3.51
     - word merger, record packer, lane 1
   * - top row's east gap
     - 126
     - 3.27 to 3.89
     - 3.52
     - register bank
   * - upper channel, centre
     - 179
     - 3.29 to 3.74
     - 3.52
     - lane 0
   * - upper channel, east
     - 322
     - 3.26 to 3.96
     - 3.58
     - lane 0
   * - lower channel, east
     - 196
     - 3.21 to 4.03
     - 3.66
     - lane 1
   * - upper channel, west
     - 423
     - 3.31 to 4.18
     - 3.77
     - model, symbol input
   * - lower channel, west
     - 192
     - 3.47 to 4.86
     - 3.83
     - lane 1, reciprocal table, model
   * - middle row's east gap
     - 187
     - 3.73 to 4.01
     - 3.95
     - register bank, return unpacker

By branch, the free registers under the head buffer span 3.27 to 4.86 ns
(1,420 registers), lane 1's gate 3.19 to 4.30 ns (454), lane 0's gate 3.27
to 3.96 ns (454), the filler's gate 3.20 to 4.09 ns (58) and the counters'
gate 3.61 to 4.01 ns (223). The earliest spoke is lane 1's ``clock_spoke7106``
(27 registers at x = 1,304 to 1,869 µm in the lower channel, 3.19 to
3.23 ns). The latest are the head's ``clock_spoke6885`` (the west end of the
lower channel, 4.01 to 4.86 ns, the port register among them), lane 1's
``clock_spoke7104`` (its west rows, up to 4.30 ns) and the head's
``clock_spoke6881`` (the model at the west end of the upper channel, 4.12 to
4.18 ns).

The 1.672 ns between the earliest register (lane 1's ``divide_rows[38]``)
and the latest (the port register) splits by level of the tree as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Earliest (ns)
     - Latest (ns)
     - Share of the skew (ns)
     - Range over all registers, routed / placed (ns)
   * - clock pin's driver and root
     - 1.005
     - 1.005
     - 0
     - 0 / 0
   * - gate or head, with its padding
     - 1.135
     - 0.998
     - -0.137
     - 0.730 / 0.690
   * - spoke buffer
     - 0.575
     - 0.916
     - +0.341
     - 0.621 / 0.249
   * - spoke wire and any padding cell on it
     - 0.049
     - 1.352
     - +1.303
     - 1.335 / 0.559
   * - leaf buffer and its wire
     - 0.428
     - 0.595
     - +0.167
     - 0.540 / 0.343

The spoke wires carry most of it. The 37 spokes route 90.7 mm against
53.8 mm of half-perimeter (1.62 times at the median, up to 3.05 times on
``clock_spoke6942`` and 3.01 times on ``clock_spoke6885``). Their wires
hold 19.5 pF at ss against 11.1 pF in the placement estimate, and the worst
hold three times their estimate (0.81 against 0.25 pF on
``clock_spoke6942``, 0.69 against 0.24 pF on ``clock_spoke6885``). A spoke's
clkbuf_16 then drives up to 1.31 ns of slew. The padding cells that the tree
stage put between spokes and leaves make it worse. 77 clkbuf_2 cells sit at
the far ends of spoke wires, where the slow slew stretches them. The one ahead
of the port register's leaf (``clock_pad7187``) takes 1.08 ns at 1.18 ns of
input slew, where the tree stage counted 0.25 ns. The 487 registers behind
these cells span 3.27 to 4.86 ns, and the other 2,122 registers span 3.19 to
4.18 ns. With the spoke buffers and spoke wires
at their placed delays, the routed skew would still be 0.515 ns, because the
gate-level and leaf-level padding was chosen on the placement estimate.

The SRAM pins lose their plan on the same wires. The two bank spokes route
4.6 and 2.8 mm (half-perimeter 2.0 and 1.1 mm) with up to 1.94 ns of slew at
the bank buffers, so the banks arrive 0.62 ns early to 0.32 ns late against
the planned 0.60 ns early (bank 2's clk0 at 3.952 ns). The read-to-update
path's reserve rests on that advance.

The clock pin's own net routes 613 µm (526 µm on met4) from the south pin to
the root, carries 0.13 pF, and reaches the root 0.466 ns after the edge with
0.60 ns of slew. That costs insertion at every register, not skew.

What the next tree needs
------------------------

A tree that meets 0.5 ns of skew and 3.0 ns of insertion at ss on routed wires
needs these changes, in the order of their share above:

- A designed trunk instead of 37 star spokes from the root. Spokes of more
  than about 1 mm should become a trunk per channel with branch points at
  the band ends (the west ends of both channels, the east gaps and the
  pocket). The trunk should be routed before the signal nets, or with a
  non-default rule, so that it does not detour around the congested channels.
- No weak padding cells at the ends of long wires. Delay should be added
  at the source end of a branch, on a short net driven by a strong cell, so
  that the padding does not depend on the spoke's slew.
- Balance on routed parasitics, or at least on global-route parasitics, of the
  clock nets, not on the placement estimate, which gave 57% of the spokes'
  routed wire capacitance and a third on the worst spokes.
- Leaves for the port registers balanced to the mean, in particular the
  symbol input's registers at the west end of the lower channel and the
  stream registers in the pocket and the east gaps, because sign-off judges
  them against the mean (0.5 ns at every corner).
- A buffer at the ``clk`` pin, or the root moved to the pin, to take the
  0.6 ns slew and 0.47 ns off the pin's 613 µm net.
- Bank clock buffers driven from short branches, so that the 0.60 ns advance
  holds on the routed tree.

What was not checked
--------------------

The early and late analysis is at ss only. The check's extraction still has
no via resistance, which is 13 to 15 ps at ss here. The route under the tree
is the unfinished, bounded route of the second full pass (18,364 router
violations), so detours on a finished route can differ. The clock tree and
the flow were not changed, so no tree was built or routed again. The
one-lane build was not measured.
