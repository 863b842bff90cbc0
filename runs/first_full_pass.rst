First full pass
===============

Placement 9 (commit dee93d5 and its successors up to the back end) was taken
through global routing, one pass of detailed routing, fill and GDS, and then
through the whole of ``signoff run`` in func and shift at the slow, typical and
fast corners. The aim was a complete first verdict, so the route was bounded
and its violations were not worked down. This record gives what the run found.

.. image:: images/route9.png
   :width: 100%

The picture is the finished layout. The east end of the block, where the
record, return and coded streams meet both lanes, carries most of the wiring.

Route
-----

Global routing (ten rounds of rip-up and reroute) left an overflow of 11,122 at
51.3% of the met1 to met4 capacity, at the east end as described in the record
of placements 7 to 10::

   Total          1022755        524457           51.28%            15 / 11 / 11122
   global_route: slow setup WNS -5.965 ns TNS -1351.293 ns, hold WNS -0.109 ns TNS -0.432 ns

Two rounds of antenna repair put in 8,897 diodes; a third could not legalize its
diodes (DPL-0036), so the stage stops at two. An unbounded detailed route was
started first with eight threads and reached 104,026, 93,928 and 87,455
violations after iterations 0, 1 and 2 (ten to twenty minutes each). It would
not have converged in this session, so the route was run again bounded to its
first iteration (``DETAIL_ROUTE_ITERATIONS=0``, fourteen threads, eight
minutes), and antenna repair on the routed wires was left out of that trial::

   detail_route: ROUTER VIOLATIONS 110055, antenna nets 342
   detail_route: slow setup WNS -8.837 ns TNS -2681.954 ns, hold WNS -0.363 ns TNS -1.366 ns
   detail_route: fast setup WNS 2.612 ns TNS 0.000 ns, hold WNS -0.094 ns TNS -0.555 ns

Fill added decap and filler cells, and the GDS streamed with 140 cell masters,
none empty.

Sign-off
--------

The first run gave ``SIGNOFF FAIL`` with 20 checks passed and structure,
crossings, routing, antenna, drc, lvs, slack, clocks, electrical and record
failed. Three of those were gaps in the configuration, not in the design:
record bits 31:23 are 0 by the record format, ``s_sym_tkeep[0]`` is always 1,
the ring crossing had no ``[[crossing]]`` entries, and the macro-pin names did
not match the flat instance names. With those written, the recorded run (``signoff run --record``)
gave:

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - function
     - lock, design, bench, coverage, mutants, gatesim (24 items), size
     - none
   * - logic
     - equiv, rtl, structure, crossings
     - none
   * - timing
     - corners, parasitics, constrained, exceptions, sdc
     - slack, clocks, electrical
   * - layout
     - placement, macros, grid, power, ir
     - routing, antenna
   * - decks
     - none
     - drc, lvs

The misses, each listed in signoff/pending:

* slack: setup -8.84 ns at ss (1,071 of 5,820 endpoints, in lane 1's divider
  rows among others); hold -0.370 ns at ss, -0.233 ns at tt and -0.097 ns at
  ff, on paths from the model's record register into lane 1's scan inputs.
* electrical: 7,433 pins over their slew limit at ss, the worst the banks'
  ``web0`` pins at 23.6 ns, and 781 drivers over their capacitance limit. No
  repair ran after global routing, and the shorts of the unfinished route join
  nets.
* clocks: port-register skew 1.23 ns against 0.5 ns at ss, and clock-pin slew
  up to 1.88 ns at tt against 150 ps (126 of 2,690 pins, in the filler's
  branch).
* routing: the router's checker finds the unfinished route's violations (met1
  to met3 spacing, cut shorts).
* antenna: 342 nets over the ratio, as no repair ran on the routed wires.
* drc: the kit's deck finds the same spacing faults in the GDS (7,039 m1.2 and
  4,606 m2.2 among others).
* lvs: 1,204 shorts, and wires touching the SRAMs' inner met1 at their edges
  (27,205 places at the 512x32 macros).

With those rows in signoff/pending, a third full run of the same database gave
``SIGNOFF OPEN rans_enc (not signed off): 23 passed; open: routing, antenna,
drc, lvs, slack, clocks, electrical``, the record check now passing against
runs/signoff.csv.

Power came to 133.8 mW on the workload and the static IR drop check passed with
the 118 feed points a rail; both rest on the SRAMs' stated 6 mW and 3 mW and are
estimates.

The project's own checks (``make own-checks``) on the finished database: the
four-state reset check, starting utilization (50.28%) and the scan shift
simulation through all eight chains pass; the clock check fails in every mode
and corner (core_clk skew 1.283 ns at ss and 0.518 ns at ff against 0.5 ns,
insertion 3.12 ns at the flops and 3.70 ns at the macros at ss against 3.0 ns).

What follows
------------

The route must first be made to converge: the east end needs less demand or
more room before detailed routing (review F4), then the route runs to its end
with antenna repair, and a repair stage on the routed database fixes slew,
capacitance, setup and hold on extracted parasitics. That stage is not written
yet.
