Second full pass
================

Placement 13, with the flow's own clock tree and one round of repair on
global-route parasitics, was taken from a clean clone of commit 462d04f through
``make signoff`` with ``DETAIL_ROUTE_ITERATIONS=2`` (eight threads, about 80
minutes to the end of the project's own checks). The unbounded route of the same
placement did not converge (runs/compact_lanes.rst), so this run bounds the
router to three iterations, as the first full pass bounded it to one, to give a
verdict on every check with the current flow. The route is unfinished.

.. image:: images/route13.png
   :width: 100%

Route
-----

Global routing gave the figures of the east end's record again. The bounded
router and the repair stage after it::

   detail_route: ROUTER VIOLATIONS 48398, antenna nets 376
   detail_route: slow setup WNS -6.646 ns TNS -1091.820 ns, hold WNS -0.107 ns TNS -0.107 ns
   repair_route: after repair, before routing: slow setup WNS -1.758 ns TNS -18.458 ns, hold WNS 0.236 ns TNS 0.000 ns
   repair_route: wires of 1846 nets destroyed (21 clock nets), 1987 nets to route (1.6 min)
   repair_route: ROUTER VIOLATIONS 69294, antenna nets 350
   repair_route: after routing: slow setup WNS -10.501 ns TNS -1650.096 ns, hold WNS 0.217 ns TNS 0.000 ns

As on the first full pass, repair on the routed database looks good on its
estimate and loses it once the changed nets are routed again through a route
that still has tens of thousands of violations. Fill placed 10,202 decap and
11,338 filler cells, and the GDS and every hand-off view were written.

Sign-off
--------

``signoff run`` in func and shift at ss, tt and ff gave ``SIGNOFF FAIL`` with
21 checks passed, routing, antenna, drc, lvs, slack, clocks and electrical open
on their pending rows, and record failed because runs/signoff.csv still held
the first full pass's figures. The run was repeated with ``--record``, which
renews that file, and gave ``SIGNOFF OPEN`` with the same 21 checks passed and
the same seven open. signoff/pending now gives each open check the figure of
this pass.

.. list-table::
   :header-rows: 1

   * - Check
     - First full pass (placement 9)
     - Second full pass (placement 13)
   * - setup at ss
     - -8.84 ns, 1,071 of 5,820 endpoints
     - -10.55 ns, 469 of 5,820 endpoints
   * - hold at ss, tt and ff
     - -0.370, -0.233 and -0.097 ns
     - +0.217, +0.113 and +0.041 ns (met)
   * - port-register skew at ss
     - 1.23 ns
     - 1.175 ns, 1 of 335 registers
   * - clock-pin slew
     - up to 1.88 ns on 126 pins
     - met
   * - slew and capacitance at ss
     - 7,433 and 781 pins over
     - 2,085 and 121 pins over
   * - antenna
     - 342 nets
     - 350 nets
   * - kit deck, m1.2 and m2.2
     - 7,039 and 4,606
     - 7,431 and 3,847
   * - LVS shorts
     - 1,204
     - 1,299

The worst setup path runs from ``renorm_frequency[7]`` to
``divide_rows[222]`` in lane 1, whose fence is 1,982 µm long (review finding
F6). The one port register over the skew bar is
``u_symbol_input/entry_symbols[0][58]``, clocked at 4.646 ns against a mean of
3.471 ns. Hold now passes at every corner, which it did not on the first pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, RTL and synthesized netlist
     - pass, 18,500 core cycles without an unknown control output
   * - starting utilization
     - pass, 50.11%
   * - scan shift through all eight chains, routed netlist
     - pass, with the protocol check (capture 49 ns after ``scan_en`` falls)
   * - clock skew and insertion, func and shift at ss and ff
     - fail at ss: core_clk skew 0.574 ns over 2,609 registers (1.459 to
       2.032 ns); pass at ff (0.267 ns)

The clock check of this pass timed the routed tree without its wires, so the
figures above are too low. Measured again with them (runs/clock_figures.rst),
the skew is 1.672 ns at ss and 0.595 ns at ff, and the check fails at both
corners, mostly because the long spoke wires detour on the unfinished route
(review finding F5). ``make signoff``
therefore failed, as it must while any of these misses stands. Not run on this
database: an unbounded route with antenna rounds, and the check-proofs target,
which runs on the RTL.
