Repair on the routed database
=============================

The first full pass had no repair after global routing, so its routed
database reached sign-off with 7,429 slew and 783 capacitance violations and
-8.84 ns of setup at ss. The stage ``repair_route`` (flow/repair_route.tcl)
now stands between detailed routing and fill. It is an ECO round on the
routed database:

1. Read the detailed route's SPEF of each corner.
2. Repair slew, capacitance and fanout, then setup, then hold with 0.05 ns of
   margin, with parasitics of changed nets estimated from placement and the
   others kept from the SPEF.
3. Legalize with every unchanged cell locked, so that only new and resized
   cells move. The stage stops if an unchanged cell moved.
4. Destroy the wires of every net whose pins changed or moved, close the
   incremental global route, and route with the detailed router, with the
   same antenna rounds as detailed routing.
5. Extract both corners again and report.

The parasitics are read, not extracted at the start, because extraction
rewrites every wire and dropped all 7,290 of the router's patch shapes on the
test database.

Test on the first full pass
---------------------------

The stage was run once on the database of the first full pass (placement 9,
one bounded router iteration, 110,055 router violations), with
``DETAIL_ROUTE_ITERATIONS=0`` so that the router also stopped after one
iteration. That route is unfinished, so the test shows the mechanism, not
a result for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair (estimated)
     - After rerouting (extracted)
   * - setup WNS / TNS at ss (ns)
     - -8.837 / -2,681.954
     - -0.020 / -0.032
     - -6.378 / -1,452.287
   * - hold WNS at ss / ff (ns)
     - -0.363 / -0.094
     - +0.068 / +0.050
     - +0.063 / -0.032
   * - slew / capacitance / fanout violations at ss
     - 7,429 / 783 / 10
     - 1,055 / 76 / 0
     - 3,801 / 241 / 0
   * - router violations
     - 110,055
     - n/a
     - 201,137

Repair inserted 243 cells (138 for slew and capacitance, 30 for setup, 73 for
hold, 2 clones) and resized 972. No unchanged cell moved, which a comparison of
the two databases confirmed. The wires of 2,553 nets were destroyed, 49 of
them clock nets, since resizing a register moves it. The stage took 26 minutes
with four threads, 20 of them in the detailed router.

What failed and what is not known
---------------------------------

- With incremental global routing opened without a bound on its rounds,
  closing it took 16 minutes and gave -21.4 ns of setup and -5.8 ns of hold;
  with ten rounds it took one minute.
- The estimate after repair (-0.02 ns) did not survive rerouting (-6.38 ns)
  on this unfinished route, whose shorts join nets. Whether the gap closes
  on a converged route is not known yet.
- With everything else locked, 265 resized cells moved more than 20 µm (up
  to 335 µm) and some inserted cells up to 496 µm.
- The recovery from DRT-1231 (a pin without access) destroys the wires of
  the nets that the message names and routes again, twice at most. It was
  tried only against a stand-in router, never on a real DRT-1231.
