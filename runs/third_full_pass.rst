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

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, placement 35 (diodes placed)
     - 15,769
     - 8,600
     - 8,982
     - 3,453
     - 1,920
     - 1,470
     - 1,464
   * - Violations, placement 34 (no diodes)
     - 13,869
     - 7,775
     - 7,147
     - 1,932
     - 606
     -
     -

After iteration 6, met1 shorts (800) and spacing faults (260) lead, then met2
shorts (229). The 3,910 diodes of global routing's antenna repair make the
rows denser than placement 34's, and the route converges more slowly.
