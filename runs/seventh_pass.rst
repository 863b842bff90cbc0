Seventh pass: the clock root beside its pin, dropped
====================================================

The sixth pass missed the specification's clock insertion of 3.0 ns at ss by
0.106 ns, and 0.37 ns of its tree went into the 533 µm wire from the ``clk`` pin
up the gap between bank 3 and lane 0's reverse buffer, which the port's
``buf_4`` drives, to the root in the lower channel. This pass put the root
beside the pin. It ran as ``make signoff THREADS=4 ROUTE_THREADS=6`` from a
clean clone of commit 3db9dc7 and was stopped in the routed repair, after two
changes to that stage had been tried. The flow returns to that of the sixth pass
(commit 8fda0f3), so no sign-off of this pass exists.

.. image:: images/route_seventh.png
   :width: 100%

The clock island
----------------

The gap under the clock pin keeps a free column of 10.4 µm between its two
40 µm keep-outs. Three rows of 10.12 µm there, just below the macro row, each
with a tap at its west end and a soft blockage over them, held the root
buffer. The grid's strap pattern leaves only a power strap in that column, so
one more ground strap ran through it. The gates, the head buffer and the spokes
stayed in the lower channel, at the hub nearest the root::

    floorplan: clock island of 3 rows of 10.12 um from 1567.68 57.12 to 1577.80 65.28
    floorplan: starting utilization 48.97% (198940 um2 of cells over 406235 um2 of rows)
    cts: root buffer at 1572.7 59.8 um
    cts: hub at 1572.7 530.4 um
    cts: slow core_clk registers 2.354 to 2.776 ns, mean 2.575 ns at 2609 registers

The sixth pass's tree stage gave ``2.549 to 3.239 ns, mean 2.900 ns``. On the
routed wires the port's wire now takes 0.078 ns and the root's output is at
0.489 ns, against 0.309 ns and 0.729 ns on the sixth pass. The root's 470 µm
output net gives the hub 0.278 ns of slew, and lane 1's clock gate then takes
0.632 ns (0.498 ns on the sixth pass), so about half of the gain reaches the
gates.

Padding on the global route
---------------------------

The tree stage padded the spokes towards 2.690 ns. The global routing stage
tunes the padding once more on its last route, towards the latest spoke that
has no padding, and that spoke had moved::

    global_route: 34 padding cells swapped towards 2.954 ns at ss
    global_route: slow setup WNS -0.186 ns TNS -0.576 ns, hold WNS 0.070 ns TNS 0.000 ns
    global_route: fast setup WNS 3.196 ns TNS 0.000 ns, hold WNS -0.121 ns TNS -1.806 ns

Two previews of the same flow gave targets of 2.682 ns (without the island's
taps) and 2.996 ns (with the root fixed in the island). The detailed route
converged to 0 violations after 29 iterations (13,304 after the first). The
project's clock check on that database, with extracted wires::

    clocks: func slow core_clk flops 2609 2.448 3.296 2.846 0.848
    clocks: func slow core_clk macros 20 1.939 3.248 2.552 1.308

The latest register hangs on a head spoke padded with a
``clkdlybuf4s50_1`` (0.854 ns), whose net came out at 0.502 pF with 0.761 ns
of slew at its leaves. The latest spoke without padding, which sets the target,
is lane 1's spoke for the leaves at the west end of the upper channel (x 196
to 725 µm), 1,500 to 2,000 µm from the hub, at 2.969 ns.

Re-tuning on the routed wires
-----------------------------

The routed repair then tuned the padding on the extracted wires before its
repair. Swaps in place for cells no wider (commit 2886a9c) changed six cells
and left, at the start of the second round::

    repair_route: registers' clock at ss 2.426 to 3.092 ns, mean 2.808 ns, on the routed wires

Adding padding ahead of early spokes and swapping cells of any width ahead of
late ones (commits 58eb1c6 and 53e51b4) changed 26 cells, which the legalizer
could only place away from the crowded hub::

    repair_route: after routing: fast setup WNS 3.460 ns TNS 0.000 ns, hold WNS -0.502 ns TNS -18.219 ns
    repair_route: after routing, 44 slew, 2 capacitance and 0 fanout violations
    repair_route: registers' clock at ss 2.777 to 5.158 ns, mean 3.293 ns, on the routed wires

The run was stopped there.

Relays
------

A relay buffer at the near end of each leaf group more than 1,000 µm from the
hub was tried on the tree stage of the same placement and not committed. It
put 25 relays on 39 spokes and made the tree later::

    cts: slow core_clk registers 2.543 to 3.383 ns, mean 2.835 ns at 2609 registers

against ``2.242 to 2.884 ns, mean 2.597 ns`` without them, since each relay adds
a stage to most spokes while the far spoke's wire sets the same load.

Review
------

The island was reviewed before the run (doc/design_review.rst, K1 to K4).
Four minor faults were found: the preview figures came from an island without
taps, the soft blockage did not keep the island for the root, the island's
power rails reached a power strap only by the strap pattern, and the
specification's tables were stale. The run above had the taps, and its root
stood in the island. The other three go with the island.

Antennas: what the SRAM inputs need
-----------------------------------

The antenna residue was read again from the sixth pass's sign-off report
while this pass ran. The sign-off LEF gives each SRAM input 0.06 µm² of gate.
On met3 and met4 a micron of route adds about 27 to the side-area ratio of such
a gate (``addr0[2]`` of lane 0's reverse buffer: 53 µm of met4, ratio 1,428),
so with the diffusion of its driver's output (a limit of 2,956 for a
``buf_4``) a gate tolerates about 110 µm of either layer, and without it
(a met3 stub that reaches the driver only through met4, limit 400) about
15 µm. Of the 147 SRAM pins in the report, 64 fail on met4 alone with ratios of
2,860 to 29,952, whose drivers stand 108 to 1,144 µm away, and 52 on such met3
stubs. They lie on the edges that face no row: each 512x32 macro of the top
and bottom rows has its 40 port-0 inputs (``din0``, ``wmask0``, ``addr0[1:0]``)
on the edge that faces the die edge, 465 µm from the nearest row, and the side
pins face the 80 µm gaps, which are keep-out from wall to wall.

A buffer within about 40 µm of each such pin would clear them. Rows there, as
an estimate from the floorplan's sizes, would be two rows along the outer
edges of the top and bottom macro rows (about 24,000 µm²) and a 16 µm column,
wide enough for a pair of supply straps, in each of the seven gaps (about
48,000 µm²), and columns at the west and east ends of the rows for the side
pins there (about 42,000 µm²). That is 70,000 to 115,000 µm², 17% to 28% of the
406,152 µm² of rows. At 48% starting utilization they must come out of the
channels' bands, whose starting density would rise from 0.52 to between 0.63 and
0.72, against the final density of about 65% that routed clean. This was
estimated, not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Sixth pass
     - Seventh pass
   * - registers' clock at the tree stage (ns)
     - 2.549 to 3.239
     - 2.354 to 2.776
   * - padding target on the last global route (ns)
     - 2.924
     - 2.954
   * - registers' clock, routed (ns)
     - 2.786 to 3.106 (final database)
     - 2.448 to 3.296 (detailed route)
   * - skew, routed (ns, limit 0.5)
     - 0.320
     - 0.848
   * - latest spoke without padding, routed (ns)
     - not measured
     - 2.969

The island takes about 0.24 ns off every register, but the latest spoke
without padding stays within 0.03 ns of the limit, and the padding chosen on
a global route left the routed registers up to 0.34 ns after its target and 0.51 ns before it. Clock
insertion stays open with the sixth pass's figure of 3.106 ns. Sign-off,
antennas and the ECO were not run on this pass.
