======================
rans_enc design review
======================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could be
shown with a failing case were kept. Findings R1 to R10 come from the first
review, S1 to S5 from a second review of the fixed plan, and F1 to F5 from a
review of the floorplan change that fenced the lanes and widened the keep-outs
(placement 5 in runs/), and F6 to F9 from a review of placements 9 to 13 (lane
1 along the lower channel, the reverse buffers turned half round, every macro
row ending in an east gap), and F10 from the trials of compact lane fences
(runs/compact_lanes.rst). C1 to C8 come from a review of the second full pass
and the closure work order, and P1 to P6 from a review of the floorplan that
stands the slices between the lanes (placement 32, runs/floorplan_study.rst),
by a reviewer who had no part in it. E1 comes from a review of the revision-2
ECO's form (the warm-up formed from the rebuilt count, *Revision-2 ECO trial*,
section Second attempt on placement 34) by a reviewer who had no part in it,
in which no other case worked through the patched RTL failed. K1 to K4 come
from a review of the clock island of the seventh pass (the root buffer in three
short rows above the clock pin) by a reviewer who had no part in it. V1 to V7
come from a review of release 1.0 (the sixth to eighth passes, the layout and
the pending list), and N1 to N9 from a review of the floorplan revision that
answers it (pin rows and pin cells at the SRAM pins, port registers beside
their pins, runs/pin_row_trials.rst) by a reviewer who had no part in it. W1 to W5
come from a review of release 1.1 (its records, the pending list, the layout and
one ``make signoff`` of commit fdd629a in a clean clone), and B1 to B6 from a
review of the bank clock plan that answers W2 (specification, sections Clocking
and Timing budgets at the slow corner) by a reviewer who had no part in it. F1 to F10 are
open unless their row says otherwise. Placements 9 and 13 carry part
of the fixes for F1, F2 and F4. The specification
carries every fix. The last column names the testbench run, check or flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a tag-0 block that repeats A C G T, symbols 5 and 9 share a context
       and issue two cycles apart. With a bypass from one cycle back only,
       symbol 9's read meets symbol 5's write-back in the same cycle and
       returns an undefined word. On the mixed workload this happens about
       once per 1,000 cycles.
     - serious
     - Two bypass sources, the update of cycle *t* - 1 ahead of *t* - 2, with
       the selected bypass word registered in the issue cycle. A read that would meet the
       write is not performed, and the bank wrapper asserts that none does.
     - ``test=tandem`` (repeats of period 3 and 4), and the wrapper assertion
       in every run
   * - R2
     - The pairing rule "*s[n]* equals *s[n-5]*" was applied across a block
       end. When a block's last symbol has bank 0, it was paired with the
       next block's first symbol, whose all-zero history also gives bank 0,
       and both reads hit one bank port.
     - serious
     - A pair never straddles a block end, and the banks are compared as
       computed from the actual contexts.
     - ``test=short``
   * - R3
     - Chunks of 256 beats instead of 256 records put records 768 to 1,022 and
       then 512 to 766 of a 1,024-record block into one buffer half, so the
       backward read coded record 766 before 1,022. With one lane a
       512-record chunk filled the whole buffer and the lane fell to 0.67
       symbols per cycle.
     - serious
     - Chunks of 256 records aligned to the block's start. Each buffer is
       split into regions of 256/``LANES`` records, one filling while another
       is read.
     - ``test=chunks`` (255, 256, 257, 511, 512, 513 and 1,028 records)
   * - R4
     - A 32-bit reciprocal cannot divide exactly. Frequency 1 needs
       2\ :sup:`32`, and at frequency 1005, state 4,215,275,519 and ``cum`` 3
       the largest 32-bit value gives a quotient one too large, so the new
       state overflows 32 bits. 98 frequencies from 741 up fail near
       *x_max*.
     - serious
     - The table holds the low 32 bits of the 33-bit reciprocal, and the
       multiply adds *x* 2\ :sup:`32`. The fill takes about 17,400 cycles.
     - exhaustive check of the quotient for every frequency at its worst
       states in the reference model, and ``test=extremes``
   * - R5
     - The read-to-update path did not close at the slow corner. A bank
       select, a bypass select, a 10-bit subtraction, a 10-bit addition and
       setup came to 7.4 ns against about 5.2 ns after the read.
     - serious
     - Each new count is one carry chain, with the shift rewritten as a shift
       of the count and a one-bit correction. The bypass and bank selects are
       one-hot and known a cycle ahead. About 4.3 ns, with the 0.8 ns reserve
       for the ECO kept.
     - placed timing in the trial-netlist run record
   * - R6
     - A ring reset shortly after a write request to ``SCRATCH`` cleared the
       crossing's address and data while the core already held the
       synchronized request, so the core wrote 0 to address 0 in place of the
       requested write. A core
       reset between acknowledge and capture tore a counter snapshot the
       same way.
     - serious
     - Only the request, the acknowledge and the two state machines are
       reset. A request in flight at either reset completes as sent or not
       at all.
     - ``test=ring_reset`` and ``test=core_reset`` (each reset in every
       cycle of a ring write and of a counter read)
   * - R7
     - A port checksum folded from the first cycle fails on a gate-level
       netlist, which starts from random states or all ones and reseeds
       ``$urandom``.
     - serious
     - The checksum is folded from reset release, every register that drives
       an output port is reset, and the testbench draws stimulus from its own
       seeded generator.
     - ``test=both_resets`` and the second ``test=registers`` run, both
       from random start states; gate-level simulation in sign-off, not yet
       run
   * - R8
     - With whole-byte blocks a block of 151 symbols could not be sent, so a
       pad record never occurred and its logic could not be tested.
     - minor
     - ``s_sym_tuser[2:1]`` gives the valid symbols in the last byte, so a
       block can have any length from one.
     - ``test=short`` (1 to 9 symbols, and odd lengths)
   * - R9
     - A test at frequency 1021 cannot be reached. With a shift of 4 a count
       stops 15 short of its bound, so every frequency lies between 1 and
       1006 in both revisions.
     - minor
     - The tests aim at the reachable ends, 1 and 1006.
     - ``test=extremes``
   * - R10
     - Port 1's address bits 7 and 8 of the 512x32 macro sit on its south
       side, not the north. The macros' address and mask pins carry a 40 ps
       slew limit that no cell meets at the slow corner.
     - minor
     - Pin sides corrected in the floorplan. The pins are listed as macro
       pins with a reason, held to the SDC's own limit, and driven by strong
       cells placed at the pins.
     - the electrical check of the first full sign-off run
   * - S1
     - The ECO's shift select costs about one mux level, which may exceed the
       0.8 ns reserve, and nothing in the base holds that reserve.
     - serious
     - Open. A trial ECO on the placed base is to be run, with useful skew on
       the bank clocks as the margin. The case stays listed until then.
     - trial ECO on the placed base, not yet run
   * - S2
     - The plan had no rule for a ring request that arrives while another is
       pending, or while the core is in reset.
     - serious
     - The master keeps one request on the ring and waits for its reply. A
       request that meets a pending one is discarded, and one that arrives
       while the core is seen in reset gets an error reply.
     - ``test=registers`` (two requests while the core is in reset, and a
       read with another node's packet behind it)
   * - S3
     - The order of the two words in a coded beat was not fixed. A DMA that
       stores beats downward and a decoder that reads forward could disagree
       on it, and an odd last word had no defined place.
     - serious
     - The earlier word is in bits 31:16. An odd last beat has
       ``m_code_tkeep`` = ``1100`` with its word in the upper half.
     - ``test=short`` (odd word counts)
   * - S4
     - A core reset in mid-block clears the block's state, but a source or
       DMA that is not reset goes on with the rest of the block, which the
       block then takes as a new block.
     - serious
     - The source and the three DMA channels must be reset with ``rst_n``
       and restart at a block boundary, as the integration notes require.
     - ``test=core_reset``
   * - S5
     - After a ring reset released in the middle of a packet, the node could
       take a data byte as a header.
     - serious
     - After the release the node ignores its input until
       ``ring_in_valid`` has been low for one cycle, so a cut packet is lost
       whole. Packets are separated by at least one idle cycle.
     - ``test=ring_reset`` (cut packets ending in a whole write)
   * - F1
     - Lane 0's fence is sized at 44% on 72.4 µm of rows, so it runs from
       x = 652 to 2,381 µm, over the read ports of banks 1 and 3
       (x = 845 to 1,528 µm). The model is pushed west (median x = 409 µm),
       and bank 1's read data crosses four repeaters to reach it, leaving
       0.22 ns on the read-to-update path against the 0.8 ns reserve.
     - serious
     - Partly fixed in placement 9. Lane 0's fence is sized at 60% and starts
       at x = 978 µm, and the model's cells lie between x = 293 and 881 µm
       (10th to 90th percentile). Starting the fence at 1,154 µm (run 9a)
       overflowed global routing by 64,966 against 14,632. The read-to-update
       path has +0.26 ns placed with ideal clocks on placement 13. The banks
       are now clocked 0.60 ns early, which gives it +1.20 ns after the tree
       (placement parasitics), above the 0.8 ns reserve. It is not yet
       measured on routed parasitics, and the fence still covers banks 1 and
       3's read data (F8), so the finding stays open.
     - ``make report`` through each bank's read data; the revision-2 trial
   * - F2
     - The middle row's east gap holds 19,376 µm² of rows, and record packing
       and return unpacking alone need 19,209 µm² at synthesis. After
       detailed placement the gap is 95% full and the lower channel 92%, and
       record packing spills along the lower channel.
     - serious
     - Partly fixed in placement 9. The fences are sized at 60%, 176 µm of
       the upper channel east of lane 0 is kept for the record path, and
       lane 1 moved out of the pocket into the lower channel. The per-band
       density check is not written.
     - a per-band density check on the placed database
   * - F3
     - Removing the fences before legalization, with a 2,000 x 600 µm
       displacement allowed, undoes them. Global placement stopped at 0.195
       overflow with 958 and 889 lane cells outside their fences, and
       legalization then moved cells up to 735 µm (wire length +23%). The
       -3.80 ns path into the word merger starts at a lane 0 register placed
       490 µm below its fence.
     - serious
     - Open. Keep the fences through detailed placement, snap the fence boxes
       to rows and sites, and bound the displacement to 100 to 200 µm.
     - a check of lane cells outside their fences and of displacement after
       detailed placement
   * - F4
     - The claim that the wider keep-outs make the block routable has no
       measurement. The only route trial of placement 5 stopped with
       GRT-0228 at bank 3's south edge, above the 92%-full lower channel.
     - serious
     - Partly fixed in placement 13. The reverse buffers face their write
       pins east, the top row ends in an east gap, and the ring node and
       register bank stand there. The global route stage left 1,586 of
       overflow (placement 9: 11,122), now in the lanes' fences rather than
       the east gap.
     - ``make global_route``
   * - F5
     - The first clock tree of placement 5 reaches 6.09 ns at lane 1's
       reverse buffer at the slow corner, and register skew is 2.6 to
       3.6 ns, against limits of 3.0 and 0.5 ns. The cause is not shown.
     - serious
     - Partly fixed. The tree is now built by the flow's own script: the
       clock gates stand beside one root and every register lies three cells
       below it, with the SRAM pins padded to the registers' mean and the
       banks 0.60 ns early. On placement 13 the tree stage has 0.25 ns of
       skew and 2.97 ns of insertion at ss, and ``make check-clocks``
       passes. On global-route parasitics the skew grows to 1.06 ns
       (placement 9), and on the routed tree of the second full pass it is
       1.672 ns at ss and 0.595 ns at ff, with 4.87 ns of insertion at ss,
       so the finding stays open until the routed tree passes.
     - ``make check-clocks``
   * - F6
     - Lane 1's fence runs 1,982 µm along the lower channel with 43.5 µm of
       rows, so its three-cycle loop spans the die. On placement 12 its 202
       divider-row registers lie between x = 37 and 2,374 µm (median 481 µm)
       and its state registers at x = 2,202 to 2,316 µm. The path from
       ``flush_state[26]`` to ``divide_rows[25]`` runs 1,960 µm through four
       repeaters (4.26 ns): +1.17 ns placed, -1.68 ns on global-route
       parasitics, with 170 of lane 1's endpoints failing.
     - serious
     - Open (P2). The loop needs a region about 1 mm long, which at 60% needs
       about 86 µm of rows, twice the lower channel's. Placement 21 fenced
       lane 1 in a 268 x 327 µm block in the widened pocket, which took its
       worst path on global-route parasitics from -3.65 to -0.93 ns, but
       routing overflow at the east end grew from 3,690 to 14,462
       (runs/compact_lanes.rst).
     - global-route timing of each lane's loop; the bounding box of each
       lane's loop registers
   * - F7
     - The record packer stands in the pocket east of the slices, so the
       path from the model's record registers (x = 365 µm in the upper
       channel) to the packer's queue runs 3,666 µm down the west edge and
       along the lower channel: -1.06 ns on global-route parasitics, 37
       endpoints, and more nets in the lower channel where the overflow sits.
     - serious
     - Closed at global route on placement 32: the packer keeps rows in the
       bottom row's east gap beside the ``m_rec`` pins, and the paths from the
       model to it have +0.222 ns (they had -1.06 ns).
     - model-to-packer timing on global-route parasitics
   * - F8
     - The reserve east of lane 0 does not hold the register bank. On
       placement 12 its box held 6,414 µm² of lane 0 and 440 µm² of the
       register bank, which spread from y = 475 to 1,342 µm over both east
       gaps and the pocket. The ring node also stands in the top row's east
       gap, which the reserve leaves out. Lane 0's fence still covers 95% of
       the read data pins of banks 1 and 3, and the read-to-update path has
       +0.30 ns placed and -1.19 ns on global-route parasitics, against the
       0.8 ns reserve.
     - serious
     - Partly closed on placement 32: the register bank and the ring node
       stand in the top row's east gap (x = 2,384 to 2,464 µm). The
       read-to-update reserve is held by the flow (P1).
     - ``make report`` on global-route parasitics; a per-band occupancy check
   * - F9
     - Several stream ports have no register within 100 µm. On placement 12
       ``s_ret_tready_reg`` is 437 µm from its pin, 26 of the 38 ``m_code``
       output registers are farther than 100 µm, and ``s_sym_tready_reg``
       stands in the lower channel 529 µm from its pin. The backpressure
       inputs ``m_code_tready`` and ``m_rec_tready`` also reach the counters
       of the register bank through logic.
     - serious
     - Open. Hold the port registers beside their pins through legalization
       and check the distance in the floorplan targets.
     - a port-distance check on the placed database
   * - F10
     - The scan swap builds every scan flop as a new instance, and the new
       instance is not in its lane's fence. On placement 13 about 509 flops
       of each lane were placed freely, which is why placement 12's divider
       registers spread from x = 37 to 2,374 µm. Kept in the fence
       (placement 25), they take the global placer's count of lane 0's
       movable area from 54,370 to 66,507 µm², and with the 14,385 µm² of
       fixed cells that the placer charges to each region the fences stand
       at 96% and 92%. Placement then failed (-26.84 ns).
     - serious
     - Closed. The swap keeps each flop's group (flow/scan.tcl), and the
       floorplan of placement 32 sets no fence (C2).
     - the fence membership of every lane flop after scan; the region
       utilization that global placement reports
   * - C1
     - The rows end too full to route on met1 to met4. Sign-off's cell area of
       the second full pass is 282,522 µm², 42% over the 198,940 µm²
       synthesized, so the rows end 71% full on average. By kind
       (runs/cell_growth.rst), repair buffers on wires longer than 300 µm
       are the largest part, then the scan twins, the placer's buffers,
       antenna diodes and the clock tree.
     - serious
     - Partly fixed. Placement 32 estimates wires on met3, so repair before
       routing sizes for the wires that global routing gives, and leaves
       antennas to the routed wires. It has grown 34.5% at global route
       (267,516 µm², 65.9% of its rows), against 43.1% for placement 13.
       Placement 35 inserts its antenna diodes at global route and stands at
       279,922 µm² (40.7%, 68.9% of the rows); its detailed route converges
       more slowly than placement 34's without them (1,464 against 606
       violations after the fifth iteration), so the flow now repairs
       antennas on the routed wires. The fourth pass (placement 34, routed)
       ends at 263,503 µm², 32.5% over the synthesized netlist and 68.8% of
       the rows, and routed to 0 violations; its antenna round stalls in the
       west end of the upper channel, where the cells cover 86% of the rows.
       The sixth pass puts one or two diodes beside each gate over the ratio
       at global routing (1,046 diodes, where repair_antennas wanted 2,706),
       routes to 0 violations after 22 iterations and ends at 266,069 µm²
       (33.7%); a second antenna round stalls in the same spot and beside the
       clock root, so only one runs. Still open there (runs/sixth_pass.rst).
     - ``make report-growth`` on each stage; runs/floorplan_study.rst
   * - C2
     - The fences neither hold the lanes nor match the placer's count (F10).
       A fence denser than its surroundings stopped global placement short of
       its overflow target.
     - serious
     - Fixed by removing the fences. The scan swap keeps each flop's group,
       and fences sized on the scan netlist at the rows' average density were
       tried twice: with the slices at the bottom (placement 27) the first
       global route overflowed by 16,514, and with the slices in the middle
       (placement 28) global placement never converged. Placement 32 has no
       fence and converged at iteration 462.
     - the global placement log (GPL-1001); runs/floorplan_study.rst
   * - C3
     - The macro rows leave room for one compact lane region, and the lanes
       need most of the rows. Placements 18, 19 and 21 overflowed the east end
       where the lanes shared rows with the stream units.
     - serious
     - Fixed in placement 32 by another arrangement: the slices stand in the
       middle row between the lanes, each lane's reverse buffer across its
       channel from the slices, both write ports and the stream units in a
       170 µm east column that holds rows only at its east edge. The lanes
       still run along their channels (lane 1's flops span 2,051 µm), since
       each reads all four slices, and their paths meet setup on global-route
       parasitics.
     - runs/floorplan_study.rst
   * - C4
     - No channel width was derived from the nets that cross it.
     - serious
     - Fixed. The specification's section Channel widths counts the nets
       crossing each channel and gap of placement 32 against its tracks: the
       channels and the east column stand at 70% to 78%, which the outline
       bound does not let widen to 50%, and global routing decides
       (runs/channel_widths.rst).
     - ``make report-channels``
   * - C5
     - The routed tree misses skew, and the project's clock check and
       sign-off's port-register skew disagreed (0.574 ns against 1.175 ns at
       one register).
     - serious
     - The disagreement is found: the clock check timed the routed tree
       without its wires (runs/clock_figures.rst), and now gives 1.672 ns at
       ss on the second full pass. On the fourth pass sign-off's
       port-register skew passes (0.325 ns at ss) and the project's check
       fails (0.642 ns of skew, 3.580 ns of insertion). With the tree
       balanced on global routes (runs/clock_tree_routed.rst) the fifth pass
       has 0.285 ns of skew at ss, which passes, and 3.139 ns of insertion,
       which still misses 3.0 ns. The sixth pass has 0.320 ns and 3.106 ns;
       the clock pin's wire to the root, 533 µm to the first row, took
       0.37 ns on the fifth pass (runs/sixth_pass.rst). Insertion is still
       open. The root beside the pin took 0.24 ns off every register, but
       the routed tree of the seventh pass had 0.848 ns of skew and 3.296 ns
       of insertion, and the island was dropped (runs/seventh_pass.rst, K1
       to K4).
     - ``make check-clocks`` on the routed database
   * - C6
     - The banks' ``web0`` reaches a 10.7 ns slew and slice 2's ``dout0``
       drives 296 fF on the second full pass.
     - serious
     - Fixed for the base. On the fourth pass 105 pins are over the slew
       limit at ss and no pin over its capacitance limit. ``web0`` of bank 2
       shared one tie cell with 24 other pins across the die (2.29 ns); global
       placement now gives each tie load its own tie cell. The banks' ``din0``
       wires and the record packer's nets, routed up to 2.75 times their
       half-perimeter (116 pins on the fifth pass), are now split by a buffer
       halfway to their slow loads on the routed database, and the sixth
       pass's base has no pin over a limit (runs/sixth_pass.rst).
     - sign-off's electrical check
   * - C7
     - Repair on an unfinished route loses what it gains (-1.76 to -10.50 ns,
       -0.02 to -6.38 ns).
     - minor
     - Fixed. On the fourth pass repair ran on a converged route and kept
       its gain: setup went from -0.566 to -0.058 ns in the flow's figures
       (with the 0.8 ns reserve) and to -0.065 ns at sign-off, with 126 nets
       rerouted and no router violation left.
     - the repair_route stage's log
   * - C8
     - The ECO reserve has no measurement on a route of the current floorplan.
     - serious
     - Measured, then closed on the sixth pass. On placement 34's global route
       the update paths had +1.083 ns before the ECO and -1.934 ns after the
       second ECO attempt (runs/eco_trial.rst). The third attempt's form on
       the sixth pass's base leaves them at +0.219 ns on extracted parasitics,
       against +0.878 ns in the base, and the ECO revision meets setup at
       sign-off with +0.061 ns (runs/sixth_pass.rst).
     - the trial ECO (runs/eco_trial.rst)
   * - K1
     - The tree-stage figures quoted for the island (latest register 2.798 ns
       at ss) came from a preview whose island had no tap cells, since the tap
       pattern misses rows of 10.12 µm. The root then stood 470 µm from the
       nearest tap, which fails the layout's tap rule and LVS.
     - minor
     - Fixed before the run: each island row got a tap at its west end, and the
       clean run's tree stage gave 2.354 to 2.776 ns. The island was dropped
       afterwards.
     - the seventh pass's tree stage
   * - K2
     - The soft blockage did not keep the island for the root. Before the
       tree, detailed placement had filled two of its rows with the input
       buffers of ``scan_in[4]`` and ``[7]`` and a repair buffer, and in a
       preview later repair put two 16-drive wire buffers there, one of them on a lane-0 net
       that then ran 940 µm out of its way.
     - minor
     - Dropped with the island. The clean run's root stood in the island, and
       a fixed root with a check in the tree stage was written but not run.
     - the seventh pass's global-route database
   * - K3
     - The island's power rails reached a power strap only because the
       pattern's strap at x 1,576.54 µm overlapped the island's east end by
       1.26 µm. A macro moved by a few microns would have left them floating.
     - minor
     - Dropped with the island. The grid stage's own check would have stopped
       the build.
     - the grid stage's supply check
   * - K4
     - The specification still gave 406,152 µm² of rows and 48.98% starting
       utilization (48.97% with the island), did not list the extra ground
       strap, and said that the soft blockage kept all other logic out.
     - minor
     - Corrected in the specification during the run, and reverted with the
       island.
     - reading
   * - P1
     - Placement 32 was built without the flow's revision-2 reserve. With
       0.8 ns more setup uncertainty at the model's 128 update registers its
       global route gives -0.499 ns, and 71 of the registers have less than
       0.8 ns. The read data of banks 1 and 3 pass three or four repeaters
       (0.9 to 1.05 ns) that the budget table leaves out.
     - serious
     - Fixed in the flow: flow/reserve.tcl keeps the reserve in every stage
       from global placement on. Placement 33 (the committed flow) meets the
       model's paths with the reserve at +0.04 ns on global-route parasitics,
       so they keep 0.84 ns for revision 2.
     - the reserve line in every stage log; the trial ECO
   * - P2
     - The lanes' three-cycle loop fails on global-route wires: lane 1
       -0.045 ns from ``flush_state[23]`` at x = 1,990 µm to
       ``divide_rows[11]`` at x = 177 µm, with its launch clock 0.43 ns late
       behind three padding buffers after the lane's clock gate.
     - serious
     - Open. Placement 34 misses by 0.221 ns at global route, in lane 0's
       divider rows. The clock tree's padding is being moved to the branch
       roots (C5).
     - global-route timing of each lane
   * - P3
     - Before detailed routing the tree's insertion is 2.905 to 3.430 ns and
       its skew 0.525 ns over 2,609 registers, against 3.0 and 0.5 ns; 33
       registers exceed 3.0 ns measured from the pin.
     - serious
     - Open, with C5.
     - ``make check-clocks``
   * - P4
     - 160 of the 232 stream ports that end on a register have none within
       100 µm (``s_ret_tdata[6]`` 1,018 µm, ``m_code_tdata[4]`` 875 µm), and
       ``m_rec_tready`` reaches 57 registers, the farthest 2,111 µm away.
     - serious
     - Open (F9). The port registers need a placement beside their pins
       before global placement, and the floorplan check a distance test.
     - a port-distance check on the placed database
   * - P5
     - The committed feed points belonged to the floorplan of placement 9: the
       east points stood 90 µm inside the new edge, and two straps of each
       rail had none.
     - minor
     - Fixed: ``make power-sources`` on the new grid wrote 122 points for
       each rail.
     - sign-off's drop check
   * - P6
     - The specification gave the routing beside a band as 46 µm beyond the
       keep-outs (it is 11.5 µm beyond them), placed the model between banks 2
       and 3 (its registers lie at x = 50 to 683 µm, under bank 2), and the
       region script's header still described lane fences.
     - minor
     - Fixed in the specification and the script.
     - reading
   * - E1
     - A capture edge of a scan test has ``scan_en`` low, so the banks are
       selected, and a write register that the shift loaded with
       ``update_valid`` and ``clear_done`` set writes its word into a bank.
       Neither *rans_enc interface* nor the integration notes ask for a core
       reset before functional use. When a capture leaves word 0 of bank 0 at
       ``6BC96064`` (``C1``, ``C2``, ``C3`` = 100, 600, 700 and *u* = 1) and
       function resumes without a core reset, a tag-0 block of three symbols 0
       gives record 1 as ``0004A000`` (``freq`` 296). The rule of *rans_enc
       interface*, section Revision 2, applied to that word gives
       ``00035C00`` (``freq`` 215), because the patch rebuilds ``C1`` as 193
       from its bit 1. Revision 1 applies its own rule to any word it reads,
       and on the same capture its records follow that rule.
     - minor
     - Fixed in the documents. The patch stays as it is, because in either
       revision a stream coded after such a capture no longer decodes from the
       uniform word. The integration notes' scan section asks for a core reset
       with ``test_mode`` low after a scan test and before functional use, and
       the specification's section ECO readiness limits its statement that no
       other write exists to the functional mode.
     - no bench run. A directed run on the patched tree that loads the write
       register before one capture edge fails at record 1, and the patched
       model's assertion fires on the word. With a core reset after the
       capture, every word is uniform when the sweep ends and the run passes.
   * - V1
     - The three antenna repairs of release 1.0 were one kind of repair: every
       one added diffusion beside gates that stood 50 to 465 µm from any row.
       153 of the 196 gates left on the sixth pass were SRAM inputs, and each
       512x32 macro of the top and bottom rows turned its 40 port-0 inputs to
       the die edge, 465 µm from the nearest row.
     - serious
     - Fixed by the floorplan revision: rows cut into the keep-outs beside
       the pins and a cell of its own at every SRAM signal input
       (specification, section Pin rows and pin cells). The ninth pass left
       no SRAM pin over the ratio and 63 nets in all. Input ports got a
       buffer and diode of their own from the pin step, the antenna stage
       moved after the routed repair, and a closure stage gives the last
       gates more diodes or a buffer: release 1.1 has 0 nets over the ratio.
       On the ECO revision, the stage's diode rounds now take every net over
       the ratio after each routed repair, base nets that its routes
       changed among them, and leave none.
     - sign-off's antenna check of the ninth and eleventh passes and of the
       ECO revision (runs/eco_selects.rst, runs/release_1_1.rst)
   * - V2
     - No cell stood at an SRAM pin: the 64 inputs that failed on met4 alone
       were driven from 108 to 1,144 µm away.
     - serious
     - Fixed for the inputs: the flow's pin step finds every SRAM signal input
       by query and drives it from a buffer or tie cell of its own, which the
       floorplan check measures (40 µm for a met3 pin, 80 µm for a met4 pin,
       15 µm for a tie cell). The outputs are not buffered, since the bank
       read-to-update path has no room for a buffer; the check reports their
       nearest loads.
     - ``make check-floorplan`` in CI
   * - V3
     - Rows at the pin edges counted as ordinary rows would come out of the
       channels' bands and raise their starting density.
     - serious
     - Fixed: the pin rows are apart from the placer's rows, blocked to the
       global placer and filled with fixed fillers after it, and sized from
       the pins that they serve. Starting utilization stays 48.10% over the
       placer's rows (46.0% over all rows), and the outline is unchanged.
     - ``make check-utilization``; ``make check-floorplan``
   * - V4
     - The clock pin stands 533 µm below the first row, and the root's wire
       took 0.37 ns of the insertion on the fifth pass.
     - serious
     - Open. The root stays in the lower channel. The spokes now stand up to
       60 µm from the root (V6), and on the ninth pass the tree reached
       3.440 ns with 0.558 ns of skew at ss, later and wider than release
       1.0's. Release 1.1 reaches 3.251 ns with 0.516 ns of skew; its
       routed repair pads the early leaves, which keeps sign-off's
       port-register skew within 0.5 ns (0.242 ns) but cannot lower the
       latest register. The specification's clocking section now states
       what the 3.0 ns limit protects.
     - ``make check-clocks``
   * - V5
     - 160 of the 232 stream ports that end on a register had none within
       100 µm, and ``m_rec_tready`` reaches 57 registers.
     - serious
     - Open. Port registers fixed beside their pins before global placement
       (trial s9a) and with a taller west end of the upper channel (trial
       vB) made the clock tree 0.3 to 0.45 ns later and doubled the overflow
       at the west end. Moved beside their pins after the first
       legalization instead, 198 of 218 met the rule and the tree stayed as
       early, but the global route's overflow rose from 380 to 1,552 in the
       edge columns, so the flow leaves them to the placer. ``make
       check-ports`` measures every port: 176 of 218 have none on release
       1.1.
     - ``make check-ports``; runs/pin_row_trials.rst,
       runs/port_register_moves.rst
   * - V6
     - Two dense spots decided the rest of the antenna residue: the west end
       of the upper channel and the rows beside the clock root.
     - minor
     - Open. The trials' congestion reports and router logs were read for
       both spots. At the clock root the tree stage stands the root, four
       gates, the head buffer and about 40 spokes at one point of the lower
       channel's band, and the legalizer packs lane 0's logic round them:
       trial s9b's router held 126 violations there, all in a 20 µm square,
       and then three for twenty iterations. A stretch of the band that the
       placer filled to half only (trial s9e) made the tree 0.2 ns later and
       the global route's overflow 709 against 409, so it was not taken. The
       tree stage now stands each spoke a quarter of the way from the root
       towards its leaves, at most 60 µm, so that the hub's buffers do not
       pile up on one spot; on the ninth pass the router then finished in 14
       iterations, but the tree stage's mean arrival rose by 0.17 ns. The west end of the upper channel carries less
       overflow than on the sixth pass once the port registers are left to
       the placer. The SRAM pins that failed in both spots now have their own
       cells. On the eleventh pass the symbol ports' own buffers, placed by
       the pin step while the rows were empty, took the crowding out of the
       west end: every diode found a site and the global route's overflow
       fell from 760 to 380.
     - runs/pin_row_trials.rst
   * - V7
     - Sign-off's rtl check proved 2,825 of 2,842 registers and left 17 to
       random simulation, lane 1's ``flush_state[5]`` to ``[7]`` among them,
       and the README called it a full proof.
     - minor
     - Cause found: synthesis mapped the lanes' one inferred product (quotient
       by gap) to a Booth multiplier, whose upper sum bits differ in
       structure from the RTL's (both lanes, 11 registers), and six record
       packer registers of bit 22, which load only 0, stay undecided. The
       synthesis script no longer asks for Booth encoding, and the README
       states what the check proves.
     - sign-off's rtl check of the ninth pass
   * - N1
     - Hard blockages over the pin rows took their sites out of the
       legalizer's grid: ``DPL-0004 Placed in rows check failed (1913)``, of
       which 1,848 were pin-row cells.
     - serious
     - Fixed: the blockages serve global placement only, and fixed fillers
       take the pin rows' free sites after it. An exclusive region was tried
       first; the global placer diverged on it (``GPL-0304``) and
       ``check_placement`` failed on it with a range error.
     - the detail placement check of trial s9b
   * - N2
     - Repair resized fixed port registers in place and pushed 65 of them past
       the core edge (sdfxtp_1 to sdfxtp_4 at x 2,461.92 µm).
     - serious
     - Fixed: port registers are released to the legalizer after global
       placement. Keeping them from repair was tried; a cell kept from repair
       stops repair_design from buffering the net that feeds it
       (``RSZ-3006``).
     - the detail placement check
   * - N3
     - The legalizer pads each tie cell by a site on each side, and two fixed
       pin ties stood flush against their neighbours (``DPL-0011``).
     - serious
     - Fixed: the pin step keeps those sites free.
     - the detail placement check
   * - N4
     - The SRAM clock pins have no pin row; bank clk0 pins stand about 422 µm
       from the nearest row.
     - serious
     - Not taken: on the sixth pass no SRAM clock pin was among the 206 pins
       over the ratio, since each is driven by a clkbuf_16 with a large
       diffusion. The antenna check of the ninth pass covers them.
     - sign-off's antenna check
   * - N5
     - A tie cell's output has no diffusion, so a tied pin tolerates about
       15 µm of wire, while the reach allowed 30 µm.
     - minor
     - Fixed: a tie cell stands within 12 µm and the check holds it to 15 µm;
       where no site is that close, a buffer fed by its own tie cell drives
       the pin.
     - ``make check-floorplan``
   * - N6
     - The port test passed with any count of registered ports.
     - minor
     - Superseded: port registers are no longer fixed, and ``make
       check-ports`` measures every port that ends on a register.
     - ``make check-ports``
   * - N7
     - The specification's port rule, a register on both sides of every
       handshake, contradicts the 15 ports without one (``s_sym_tvalid``, the
       ready inputs, the symbol controls).
     - minor
     - Open with V5; the specification lists them.
     - ``make check-ports``
   * - N8
     - The global placer raises the target density from 0.60 to 0.62, since
       fixed cells take part of the rows.
     - minor
     - Noted in the specification; the placer's own adjustment stands.
     - the global placement log
   * - N9
     - The specification's core size table still gave the old netlist's
       figures.
     - minor
     - Fixed.
     - reading
   * - W1
     - Sign-off's rtl check left six registers of both revisions to 20,000
       random cycles: the record packer's copies of the lower record's bit 22
       (``pending_record[22]``, ``queue[0][22]`` to ``queue[4][22]``). Bit 22
       is the pad flag, which the packer sets only in a beat's upper record,
       so these registers only ever loaded 0, had no reset, and synthesis
       removed them, which left the check an unknown start to prove against.
     - serious
     - Fixed in the RTL after freeze (runs/rtl_freeze.rst): records enter the
       packer without bit 22 and the lower record's bit 22 is a constant 0.
       The bench's port checksums are unchanged and eco/rtl.patch applies as
       it is. Sign-off's rtl check of the new netlist after the scan stage
       against the new RTL proves every register (6 of 6 items, no note of
       random cycles). Not yet run on a final database of either revision.
     - sign-off's rtl check on the scan stage's database (runs/rtl_freeze.rst)
   * - W2
     - The ECO's setup margin rested on banks 2 and 3's clocks, which arrived
       1.148 and 1.214 ns before the registers' mean against the plan's
       0.600 ns, and the project's clock check failed on both. The plan's
       reason, that the address paths into the banks had several nanoseconds
       to spare, held for the write port only: the read address paths kept
       0.12 to 1.15 ns.
     - serious
     - Fixed in the plan: the advance is derived from the address,
       read-to-update, write and hold paths of both revisions by bank
       (specification, section Clocking) and is 0.90 ns at ss. Each bank pin
       is padded at its own clock buffer, early bank pins are trimmed on the
       routed database, and the clock check holds each bank pin to the plan
       within 0.15 ns at ss and 0.06 ns at ff. Reviewed as B1 to B6. Open:
       on trial t7 of the first clean build, seven of eight bank pins met the
       plan at ss and bank 2's ``clk0`` stood 0.166 ns late.
     - ``make check-clocks`` on trial t7 (runs/release_1_2.rst); no ECO on
       the new base yet
   * - W3
     - The ECO stage did not repeat: from equal base databases, runs parted at
       the first incremental global route and, once that was fixed, at the
       first track assignment of the detailed route.
     - serious
     - Fixed: the stage works on one thread apart from detailed routing, and
       each detailed route runs in a process of its own on the written
       database, whose wires are copied back (runs/eco_repeat.rst). Two runs
       from release 1.1's base wrote databases equal by md5.
     - ECO stage runs F5 and F6 (runs/eco_repeat.rst)
   * - W4
     - Clock skew at ss was 0.516 ns against 0.5 ns: three spokes that the
       global route left early put 145 registers 0.37 to 0.52 ns before the
       latest.
     - serious
     - After the second routed repair every leaf more than 0.4 ns before the
       latest register gets a clock buffer or delay cell behind it, timed so
       that its registers stay 0.15 ns before the latest. Trials gave
       0.398 ns on release 1.1's database and 0.432 ns on the first clean
       build of the new tree, whose registers spread from 2.314 to 3.421 ns
       before the trim. Open until a full build passes. Insertion (3.421 ns on
       that build) stays listed.
     - ``make check-clocks`` on trials rr3e and t7 (runs/bank_clocks.rst,
       runs/release_1_2.rst)
   * - W5
     - Release 1.1's figures came from ``make views`` at one commit and
       ``make signoff`` at another.
     - minor
     - Open: release 1.2's figures must come from one ``make signoff`` of the
       commit that declares it, in a clean clone. No such build has passed
       yet.
     - runs/release_1_2.rst
   * - B1
     - A tolerance of 0.30 ns at ss was wider than the margins that a plan of
       1.00 ns left: bank 3's ``clk1`` 0.30 ns late gives revision 2's
       read-to-update path -0.786 + 0.70 = -0.086 ns, and bank 1's ``clk1``
       0.15 ns early gives its address path -0.065 ns in the base. Bank 1 keeps
       both paths positive only from 0.73 to 1.04 ns, and nothing after
       routing moves a late pin.
     - serious
     - Fixed: the plan is 0.90 ns, the centre of the balance (0.91 ns), with a
       tolerance of 0.15 ns at ss, which keeps bank 1 inside its window. The
       routed trim of early bank pins aims 0.10 ns before the plan.
     - ``make check-clocks`` on trial t7 (runs/release_1_2.rst)
   * - B2
     - The write port's ``clk0`` arrived 0.11 to 0.15 ns after the same
       bank's ``clk1``, so the write paths keep 3.24 ns at a plan of 1.00 ns,
       not the 3.3 ns stated.
     - minor
     - Fixed in the text: at least 3.2 ns at the plan of 0.90 ns, and the
       ``clk0`` offset is stated.
     - reading
   * - B3
     - The stated cause of release 1.1's bank miss, padding towards the latest
       pin of a spoke, explains at most 0.17 ns of it. The pins were 0.13 to
       0.30 ns early on the tree's global route, under the 0.175 ns at which a
       spoke is padded, and the routed wires moved them 0.31 ns further. One
       trim buffer adds only 0.17 to 0.21 ns.
     - minor
     - Fixed in the text, and the routed trim acts on the drift.
     - ``make check-clocks`` on trial t7 (runs/release_1_2.rst)
   * - B4
     - The trim re-estimated the sink net, which put the write clock pins 0.10
       to 0.12 ns earlier than their extracted timing, and kept the first
       buffer that fitted rather than the slowest.
     - minor
     - Fixed: each buffer is tried and the one nearest the aim is kept. The
       sink net must still be estimated, because its extracted parasitics no
       longer hold once its driver changes (a trial that kept them put bank
       2's ``clk0`` 0.25 ns later on the routed wires than timed, and with
       both estimated the trimmed pins came 0.07 to 0.19 ns later than
       timed), so the bank trim aims 0.10 ns before the plan.
     - ``make check-clocks`` on trial t7 (runs/release_1_2.rst)
   * - B5
     - The ff tolerance of 0.15 ns did not follow the ss one by the same
       ratio (0.35) as the advance, so it never bound.
     - minor
     - Fixed: 0.06 ns at ff against 0.15 ns at ss.
     - ``make check-clocks`` on trial t7 (runs/release_1_2.rst)
   * - B6
     - Passages contradicted the new plan: the read-to-update budget row
       assumed no advance, the ECO readiness section still left useful skew
       to a trial, the read data was said to leave on the rising edge, a
       parenthesis had its signs reversed, and hold into banks 2 and 3 was
       said to gain the advance.
     - minor
     - Fixed in the text.
     - reading
