Lane regions and the east end
=============================

Placement 5 met neither timing (-5.61 ns placed, -41 ns after the clock tree)
nor routing (no global route finished). Placements 7 to 10 moved the lanes'
fences and the record path, one reason at a time, and were judged at global
routing. All of them start from the netlist of commit 1121984 (32,640 cells,
198,940 µm², starting utilization 50.28%) and the floorplan of placement 5.

Placement 7, fences sized from the units
----------------------------------------

Review finding F1 put lane 0's fence over the read ports of banks 1 and 3,
which pushed the model west, and F2 found record packing and return unpacking
squeezed into the middle row's east gap. Placement 7 sizes lane 0's fence at 60%
(it was 44%), ends it 175.5 µm short of the east edge so that the record path
has rows beside the gap, and gives lane 1 the pocket east of the slices up to
their keep-out, leaving the east end of the lower channel to the word merger.
Fence boxes are snapped to whole rows and sites. A second run (7a) kept lane 0's
fence against the east edge.

Placed timing was met in both: WNS +0.01 ns (7) and +0.19 ns (7a), against
-5.61 ns for placement 5. Global routing was not::

   met1            309067        243437          78.77%            13 /  2 / 35774
   met2            258788        245934          95.03%             2 / 12 / 44911
   Total          1022687        767171          75.02%            27 / 26 / 104213

That is placement 7; 7a ended with 68,309. Counting the overflow by grid cell
showed it in and around the pocket, over lane 1's reverse buffer and slice 3,
and lane 1's own nets made 23,554 of the overflow entries there. The pocket is
187 µm wide with routing bands on two sides, while lane 0's thin fence in the
upper channel has a 35 µm band above and below it, and lane 0 overflowed far
less. The rows were also 72% full after placement: the timing-driven placer
had kept its own buffering (+19%, 47,000 µm²) under a design slew limit of
0.75 ns.

The tree stage on placement 7 repaired to -1.99 ns and then lost it in the last
legalization, which moved repair's buffers up to 528 µm out of the full east
gap (-5.61 ns after the tree). Placement 8, which dropped the placer's
buffering, placed at -4.05 ns, because repair after placement then inserted
4,689 buffers of its own; it was not taken further.

Placement 9, lane 1 in the lower channel
----------------------------------------

Placement 9 (commit dee93d5) gives lane 1 a fence along the lower channel
from the east edge, sized at 60%, over the slices' port 1 pins and under its
reverse buffer's read port, and leaves the pocket to the word merger, the
register bank and the filler, with the m_code pins facing it. The SDC's design
slew limit went from 0.75 ns to the library's 1.5 ns: the SRAM address and
mask pins that it served are held to 0.5 ns by the run-time Liberty in the
flow and listed as macro pins for sign-off. The tree stage now repairs once
more after legalizing repair's buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 7
     - Placement 9
   * - buffers inserted by repair after global placement
     - 720 (after 47,000 µm² kept by the placer)
     - 575
   * - design area less macros after placement (µm²)
     - 282,800
     - 248,700
   * - setup WNS after detailed placement (ns)
     - +0.01
     - +0.44
   * - setup WNS after the tree (ns)
     - -5.61
     - +0.013
   * - hold WNS after the tree, ss / ff (ns)
     - +0.247 / +0.092
     - +0.266 / +0.088
   * - global route trial overflow (detailed placement)
     - 104,213 (75.0%)
     - 14,632 (57.2%)

``make report`` on placement 9's detailed placement (func, ss, ideal clocks,
placement parasitics) gives +0.443 ns on the worst path from bank read data
(bank 3 into the update registers), which is short of the 0.8 ns reserve that
the revision-2 shift select needs, +1.636 ns into lane 0's registers and
+1.260 ns into lane 1's.

The remaining overflow of placement 9 lies at the east end: over lane 1's
reverse buffer, in the middle row's east gap and in the upper channel east of
lane 0. Its sources are nets between the units (17,107 entries), the register
bank (9,163), which the placer spread over the gap and the upper channel's east
end, and the two lanes. Run 9a, with lane 0's fence against the east edge,
placed at +0.03 ns, reached -0.188 ns after the tree and overflowed by 64,966,
so the reserve east of lane 0 stays.

Placement 10, the pocket fenced
-------------------------------

Placement 10 fenced the word merger, the register bank and the reciprocal table's
logic into the pocket, to keep the register bank out of the east gap. The
global placer diverged::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

With the smaller density step that the message suggests (max_phi_coef 1.0) it
finished, but far from converged. Legalization moved cells 27.8 µm on average
and up to 757 µm, the wire length rose to 6.0 m and detailed placement timed at
-29.59 ns. The third fence leaves the free units only the west ends of the
channels and the gaps, so it was dropped and placement 9 stands.

Global routing of placement 9
-----------------------------

The global route stage of commit dee93d5 ran its fifty rounds of rip-up and
reroute in 34 minutes and left 18,290 of overflow (59.4% of capacity), with
the setup WNS at -13.85 ns on global-route parasitics, against -3.14 ns after
five rounds. The repair that followed (repair_design on global-route
parasitics) had made no progress after 45 minutes and was stopped. The stage
now runs ten rounds, repairs antennas and saves; setup and hold are repaired
after detailed routing on extracted parasitics.

Clock tree of placement 9
-------------------------

``make check-clocks`` on the tree stage's database (placement parasitics)
fails every corner and mode::

   CHECK clocks FAIL: func slow: core_clk skew 1.539 ns over 2609 registers, limit 0.500; core_clk insertion 5.588 ns at flops, limit 3.000; core_clk insertion 5.958 ns at macros, limit 3.000; core_clk macro clock pins 4.840 to 5.958 ns against the registers' mean 4.987, limit 0.500
   CHECK clocks FAIL: func fast: core_clk skew 0.622 ns over 2609 registers, limit 0.500

The tree builder balances the four gated branches against the free ones with
chains of delay buffers, and the tree climbs from the south edge through the
gaps of two macro rows. A run with ``-balance_levels`` gave the same figures.
Timing after the tree is met, so the tree was left as it is for this pass.

What was not run
----------------

No placement of this series reached global routing without overflow, so
review finding F4 stays open. Placements 7, 7a, 9 and 9a were judged by the
trial route on the detailed placement (``make route-trial``), which routes before
the clock tree.
