Third full pass
===============

The third full pass is ``make signoff THREADS=4 ROUTE_THREADS=8`` on a clean
clone of commit 18e5dd1, the floorplan that stands the slices between the lanes
(placement 35 of runs/floorplan_study.rst). Synthesis, the floorplan, scan, the
grid, placement and the clock tree reran exactly the figures of placements 33
and 34, and global routing exactly those of placement 35, so the flow repeats at
four threads from a clean checkout.

Global route
------------

::

    global_route: repair round 2: slow setup WNS -0.221 ns TNS -1.013 ns, hold WNS 0.051 ns TNS 0.000 ns
    [INFO GRT-0015] Inserted 3910 diodes.
    [INFO ANT-0002] Found 208 net violations.
    global_route: slow setup WNS -0.485 ns TNS -10.544 ns, hold WNS 0.206 ns TNS 0.000 ns
    global_route: fast setup WNS 3.402 ns TNS 0.000 ns, hold WNS -0.082 ns TNS -0.159 ns

The overflow is 217 at 37.2% of the capacity, and the cells have grown to
279,922 µm² with the diodes, 40.7% over the synthesized netlist and 68.9% of
the rows.

Detailed route
--------------

Iterations 7 onward took 3 to 9 minutes each, most tiles being clean.

.. list-table::
   :header-rows: 1

   * - Router iterations
     - 0 to 4
     - 5 to 9
     - 10 to 14
     - 15 to 19
   * - Violations, placement 35 (diodes placed)
     - 15,769, 8,600, 8,982, 3,453, 1,920
     - 1,470, 1,464, 1,285, 1,152, 1,036
     - 859, 779, 649, 424, 369
     - 338, 338, 1,411, 703, 501
   * - Violations, placement 34 (no diodes)
     - 13,869, 7,775, 7,147, 1,932, 606
     - 454, 353, 304, 299, 189
     - 70, 57, 57, 8, 8
     - 8, 3, 3, 3, 3

Placement 34's route kept 3 met1 faults until the router's 35th iteration
and then had none.

The 3,910 diodes of global routing's antenna repair make the rows denser than
placement 34's, and the route converges more slowly: 501 violations after
iteration 19 (276 met1 shorts, 111 met2 shorts, 88 met1 and 26 met2 spacing
faults), where placement 34 had 3.

The run was stopped there, 106 minutes into detailed routing, when the session
that ran it was landed. Antenna rounds on the routed wires, repair on the
routed database, fill, the GDS, the views, sign-off and the project's own
checks did not run, so no sign-off figure of this floorplan exists. The
second full pass's figures stay in signoff/pending and runs/signoff.csv until
one does.
