Pin rows and pin cells: trials
==============================

Release 1.0 left 187 nets over the antenna ratio, and 147 of the 206 pins over
it were SRAM inputs that stood 50 to 465 µm from any row. This series put a
cell of its own beside every SRAM signal input, in rows cut into the keep-outs
where no placer row lies within reach (the specification, section Pin rows and
pin cells), and tried the port registers beside their pins. Each trial ran the
flow from synthesis to global routing at ``THREADS=4``, in a build folder of
its own, from the working tree of the commits named. The table gives the
figures that decided each step.

.. image:: images/global_route_s9b.png
   :width: 100%

Trial s9b's global route: the two-row bands along the die edges of the top and
bottom macro rows and the narrow columns beside the side pins hold the pin
cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Placed WNS (ns)
     - Registers' clock at ss, tree stage (ns)
     - Global route WNS (ns)
     - Overflow
     - Antenna nets on the guides
   * - eighth pass (reference)
     - release 1.0
     - -0.62
     - 2.549 to 3.239
     - -0.231
     - 194
     - 254 (126 SRAM pins)
   * - s9a
     - pin rows at every edge whose pins no row serves within 30 µm; grid halo
       2 µm at every macro edge; port registers fixed beside their pins; no
       Booth encoding in synthesis
     - -0.27
     - 2.838 to 3.619
     - -0.938
     - 493
     - 234
   * - vA
     - s9a without the port registers fixed
     - -1.40
     - 2.708 to 3.383
     - -0.269
     - 391
     - 227
   * - vB
     - s9a with the upper channel's full height of rows at its west end
     - -0.86
     - 3.026 to 3.838
     - -1.185
     - 1,381
     - 197
   * - s9b
     - vA with a met4 pin's cell allowed within 60 µm, so that the pins facing
       a channel need no pin row
     - -0.52
     - 2.592 to 3.305
     - -0.597
     - 409
     - 206 (0 SRAM pins)
   * - s9c
     - s9b with the grid's halo at the keep-out on the edges without pin rows
     - -0.52
     - 2.561 to 3.216
     - -1.128
     - 340
     - 203
   * - vD
     - s9c with Booth encoding restored
     - -0.49
     - 2.441 to 3.436
     - -0.718
     - 1,145
     - 196
   * - s9e
     - s9c with the clock hub's stretch of the band filled to half
     - -0.55
     - 2.772 to 3.469
     - -0.567
     - 709
     - 230

Placement and legality
----------------------

The first trial stopped at detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (1913).
    [WARNING DPL-0011] Padding check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer counts no site under a hard blockage as part of a row, so the
1,848 pin-row cells failed, and 65 port registers that repair had widened in
place (sdfxtp_1 to sdfxtp_4) stood past the core edge. An exclusive region in
place of the blockages made the global placer diverge (``GPL-0304 RePlAce
diverged at initial iteration``) and ``check_placement`` stop on a range
error. The flow now keeps the blockages for global placement only and fills
the pin rows' free sites with fixed fillers after it. A cell kept from repair
stops repair_design from buffering the net that feeds it (``RSZ-3006 Failed to
insert buffer before loads``), so the pin cells are fixed but not kept from
repair, and the port registers are released after global placement.

pdngen read each macro's halo in the macro's own frame, so the halos of the
mirrored top row put the straps on the channel side instead of the die edge
(``PDN-0179 Unable to repair all channels``). Turned to the master's frame
they built, but trial s9c gave no better route than s9b with a 2 µm halo on
every edge, and the flow keeps the simpler grid.

Port registers
--------------

Fixed beside their pins (s9a), the 216 port registers drew their units to the
die edges. The tree came out 0.3 ns later, with the latest registers on the
global route lane 1's in the top row's east gap (x 2,376 to 2,409 µm), and
the west end of the upper channel took 147 of the 355 overflow that the
congestion report lists (10 of 124 on the eighth pass). A taller west end of the upper channel (vB) did not help: lane 0's
registers moved to the east column and the tree stood at 3.026 to 3.838 ns.
Without them (vA) the tree and the west end returned close to the eighth
pass. The flow therefore leaves the port registers to the placer, and ``make
check-ports`` reports the rule as open.

Antennas on the global routes
-----------------------------

On s9b's global route no SRAM pin is over the ratio, against 126 on the
eighth pass. 77 of the 224 gates still over it were the pin buffers' inputs:
the wire from the channels to a die-edge pin runs 450 µm or more, and a
``buf_4`` input (0.25 µm² of gate) with one diode stood at up to 5,986 against
3,308. The pin rows have no free site for more diodes, so the pin buffer is now
a ``buf_8`` (0.74 µm²).

Detailed routing of s9b
-----------------------

s9b went on to detailed routing at ``ROUTE_THREADS=8``. The violations fell
like the eighth pass's to iteration 12 and then stayed in one spot::

    14662 7788 7488 2085 766 475 369 322 319 292 176 174 126 126 126 126 125
    430 159 159 110 110 105 104 63 63 35 35 4 4 4 4 3 3 3 3 3 3 3

All 126 violations of the fifteenth iteration's report lay within
x 1,597 to 1,620 µm and y 540 to 560 µm, met1 shorts and spacing between lane
0's nets, beside the clock root, where the tree stage stands the root, four
gates, the head buffer and about 40 spokes at one point. The run was stopped at
iteration 39 with 3 violations left. Filling that stretch of the band to half
(s9e) made the tree 0.2 ns later and the overflow 709, so the tree stage now
stands each spoke a quarter of the way towards its leaves, at most 60 µm from
the root.

Not run
-------

None of these trials went through the antenna stage, repair on the routed
database or sign-off. The global-route WNS of every trial is below the eighth
pass's, after the last padding swap of the global routing stage (s9c went from
-0.493 to -1.128 ns at that swap), and the overflow above it; the spread from
one placement to the next (340 to 1,381 for small changes) is larger than the
effect of most changes tried.
