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

What was not run
----------------

The quick route trial of placement 5's global placement stopped in the
router with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed``
(usage 65,535 at one edge on bank 3's south side) after five congestion
iterations, so placement 5 has no routing figures from that trial. Its
results are in the table of runs.
