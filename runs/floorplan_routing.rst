Floorplan for routing
=====================

Placement 3 timed within the target, but a global route trial of it
(``make route-trial``, layer adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to
met4) needed far more than the routing capacity:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, placement 3
     - Usage, fenced placement (placement 4)
   * - met1
     - 151.8%
     - 93.2%
   * - met2
     - 186.8%
     - 105.6%
   * - met3
     - 103.8%
     - 71.5%
   * - met4
     - 101.2%
     - 57.7%
   * - all
     - 138.7%
     - 83.8%
   * - wire length
     - 10.0 m
     - 5.9 m
   * - total overflow
     - 147,284
     - 113,558

Diagnosis
---------

The half-perimeter wire length of placement 3 was 2.1 m, while the router
needed 10.0 m. Of the overflow, 80,829 lay in grid cells of no capacity, that
is over the macros, where the router had been pushed out of the full
channels. The placement showed why. The netlist was flat, and the placer
spread each lane over both channels and the east gaps (lane 1's registers
stood between x = 170 and 2,291 µm and y = 477 and 1,494 µm), so hundreds of
a lane's nets crossed between the channels through the 60 µm gaps between
macros. The two lanes are 108,000 of the 200,000 µm² of logic.

Fixes
-----

* Synthesis keeps each unit of the top level as a module
  (``read_slang --keep-hierarchy`` and ``keep_hierarchy`` on the units), so
  the floorplan finds a unit's cells by its instance name. The count rises
  from 31,664 to 33,077 cells, because equal registers are no longer merged
  across units.
* Each lane gets an exclusive fence for global placement: lane 0 the east end
  of the upper channel, under its reverse buffer's read port, and lane 1 the
  pocket east of the slices, under its buffer. The hard blockages in the
  keep-outs were dropped, because the global placer charged them against
  every fence as fixed area and diverged (GPL-0305); its own dummy cells
  already keep all but 241 of 33,067 cells out of the areas without rows.

Placement 4 is that flow with the keep-outs of placement 3 (30 by 20 µm).
The quick route trial above ran 30 congestion iterations on its global
placement, before legalization. Usage fell from 139% to 84% and the wire
length by 41%, but met2 stayed over its capacity beside the lanes and in the
lower channel, which the placer had filled to the last row, and detailed
placement then failed on 306 cells that the lanes' fences could not take::

   [INFO DPL-0034] Detailed placement failed on the following 306 instances:
   [ERROR DPL-0036] Detailed placement failed.

Placement 5 widens every keep-out to 40 by 35 µm with 80 µm gaps, so that
each channel keeps a band of routing tracks without cell pins along each
macro edge, gives the lower channel 45% of the spare height, and sizes lane
0's fence for 44% starting utilization. The starting utilization as defined
stays above the target (50.7%), and the die grows from 2,337.3 x 1,577.6 µm
to 2,411.8 x 1,672.8 µm (9%).

Two further faults were found on the way. An L-shaped fence for lane 1,
whose bounding box took in slice 3, made the global placer diverge, so each
fence is one rectangle. The legalizer then failed to place lane 0's cells
inside its fence (DPL-0017) although the fence's rows were only 59% full, and
the global placer had left 1,870 fenced cells outside their fences, so the
fences now guide global placement only and are removed before the first
legalization.

.. image:: images/fenced_placement.png
   :width: 100%

The picture is placement 4's global placement: lane 0 in the east part of the
upper channel, lane 1 in the pocket at the lower right, and the lower channel
full along its length.

Placement 5 through the clock tree
----------------------------------

Placement 5 (the flow of commit 9659011) placed with a setup WNS of -5.61 ns
and TNS of -138.8 ns, against -0.062 ns for placement 3. The failing paths run
into the word merger and the register bank's counters, which now stand in the
lower channel between the two fenced lanes, and from the ring node at the north
edge down to the register bank. The tree stage (``make cts``) printed::

   cts: before repair: slow setup WNS -19.641 ns TNS -2719.631 ns, hold WNS -0.665 ns TNS -57.153 ns
   cts: slow core_clk mean arrival at 2609 registers 4.707 ns
   cts: slow second_lane.u_lane1/u_reverse_buffer.u_macro/clk1  5.799 ns, +1.092 ns from the mean
   cts: slow setup WNS -40.975 ns TNS -3442.463 ns, hold WNS 0.221 ns TNS 0.000 ns
   cts: fast setup WNS -4.616 ns TNS -33.492 ns, hold WNS 0.062 ns TNS 0.000 ns

.. image:: images/placement5.png
   :width: 100%

The picture is placement 5 after detailed placement. Repair after the tree reached -3.07 ns, and the legalization after it moved
repair's buffers out of the full lower channel and middle east gap, up to
1,260 µm, which left -40.98 ns. The review of this floorplan (F1 to F5 in the
design review) traces the causes: the lanes' fences were undone by
legalization, the lower channel and the middle east gap are over 90% full,
and lane 0's fence covers banks 1 and 3's read ports.

Placement 6, fences kept through legalization
----------------------------------------------

Following review finding F3, two runs kept the fences through detailed
placement, with each fence box shrunk to whole rows and sites, every new cell
of a lane's hierarchy joined to its fence and every fenced cell moved inside it
before each legalization. Lane 0's fence was sized at 55% and then at 50%
starting utilization (F1). Snapping the boxes to rows cured DPL-0017: the
first legalization passed in both runs. Global placement reached a WNS of
-0.02 ns at 55% and -1.29 ns at 50%, and repair after legalization ended at
-0.188 ns and -0.706 ns. Both runs then failed the placement check after the
second legalization, with lane cells left outside their fences::

   [WARNING DPL-0008] Region placement check failed (351).
   [ERROR DPL-0033] detailed placement checks failed.

Of the 351, 200 were lane 0's own logic cells and 71 buffers that the global
placer had added inside lane 0. The second run left 319. These changes are
not in the committed flow, which still releases the fences before the first
legalization (placement 5).

What was not run
----------------

The quick route trial of placement 5's global placement stopped in the
router with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed``
(usage 65,535 at one edge on bank 3's south side) after five congestion
iterations, so placement 5 has no routing figures from that trial. The global
route stage of the flow (``make global_route``, after the clock tree) was
started on placement 5 as well and was still in its congestion iterations
(past 15 of 50, about a minute each) when this record was written, so it gave
no figures either.
