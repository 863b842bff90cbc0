# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![placed layout, placement 5](runs/images/layout_small.png)

The design is **not signed off**. The RTL, testbench, reference model, constraints, the flow through the clock tree,
and the project's own checks are in place. Detailed routing, GDS, the hand-off views and the full
sign-off run are not done yet, and the RTL is not frozen.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | placed setup WNS -5.61 ns, TNS -138.8 ns (ideal clocks, before the tree) | placement 5 (runs/floorplan_routing.rst) |
| Placed WNS within 5% of the period (-0.67 ns), before routing | -5.61 ns in the committed flow; -0.062 ns was reached on the unroutable floorplan | placements 5 and 3 |
| Hold 50 ps at ss and ff | +0.221 ns at ss and +0.062 ns at ff after the clock tree's repair (placement estimates), while setup there was -40.98 ns | placement 5 |
| Ring clock 20 MHz, asynchronous | crossings bounded in the SDC; early sign-off passes | CI |
| Port budgets and drivers per the limits | early sign-off: sdc, constrained and exceptions pass | CI |
| About 34,000 cells, lane count set by trial synthesis | 33,077 cells with two lanes (units kept as modules); 31,664 flat, 21,154 with one lane; LANES = 2 | placement 5; runs/trial_synthesis.rst |
| Rectangle about 1.4:1 at 48% starting utilization | core 2,351.1 x 1,613.0 um (1.46:1), 50.7% | placement 5 |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | CI |
| Signals on met1 to met4, met5 power only | met at placement, by the floorplan check | CI |
| Static IR drop at most 2% per rail | not measured | none |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | CI bench; runs/model_rate.rst |
| Routing, DRC, LVS, antennas | global routing only (see below); detailed routing not reached | placement 5 |

The RTL is commit 9b3fae8's. Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate.
The design is one flat level, so its sign-off timing will be its flat timing.

## Closed and open

Closed: the specification set in doc/, the reference model with its rate run and its proof of the 33-bit reciprocal
(runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL, the self-checking testbench (twelve runs, all
passing and each matching its port checksums in tests/cases/checksums.txt), coverage (lines 100%, branches 99.7%,
in CI), mutants within the bars, constraints for both modes, the flow through detailed placement with scan
stitched into eight chains, and the clock tree stage (run on placement 5). The global routing stage is written, but
its first run had not finished when these figures were recorded.

Open:

- Routing. Placement 3 (flat synthesis) needed 139% of the met1 to met4 capacity at global routing. Fencing the lanes
  brought that to 84% and the wire length from 10.0 m to 5.9 m, with met2 still over capacity (placement 4). Placement
  5 adds wider keep-outs as routing bands; its global route figures are in runs/floorplan_routing.rst. Detailed
  routing, fill, GDS and the hand-off views (LEF, Liberty, SPEF, netlist, SDC) are not written yet.
- Timing. Placement 5 misses by 5.61 ns at detailed placement, on the word merger and the register bank's counters,
  which the lane fences pushed apart from the lanes and the east pins. Placement 3 was within 62 ps, which left none
  of the reserve that the revision-2 shift select needs (second review case S1).
- The floorplan change (units kept as modules, lane fences, 40 x 35 um keep-outs) was reviewed, and its findings F1
  to F5 in doc/design_review.rst are open: lane 0's fence covers banks 1 and 3's read ports and leaves 0.22 ns on
  the read-to-update path, the middle row's east gap and the lower channel are over 90% full, removing the fences
  before legalization undoes them (cells moved up to 735 um), routability is not yet measured, and the first tree
  reaches 6.09 ns.
- The full `signoff run` in func and shift at both corners has not been run, since there is no routed database.
- Own checks (`make own-checks`, rows in signoff/pending): the scan shift simulation passes on the stitched placed
  netlist and waits for the routed one; the four-state reset simulation passes on the RTL and fails on the synthesized
  netlist (unknown m_rec_tvalid from the seventh cycle, traced to symbol_input's unreset entry_end registers; gate
  simulation from random and all-ones states matches every checksum); starting utilization passes (50.7%); the clock
  skew and insertion check fails on the first tree (1.32 ns of core_clk skew and 5.3 ns of insertion at ss, limits
  0.5 and 3.0 ns). No clock-path slew limit is set in the SDC, so no clock slew check applies.
- The first clock tree puts the SRAM clock pins up to 0.9 ns after the registers' mean at ss; balancing them, or
  clocking the banks early on purpose, is not done.
- The SRAM address and mask pins are held only to a design-wide slew limit, because the timer takes no slew limit on
  a single pin, and no step places strong drivers at those pins yet (review finding R10).
- The flow (not the sign-off SDC) lifts the case analysis on scan_en and test_mode during repair and gives paths from
  those two ports three core cycles. Sign-off holds both ports by case analysis, so this never reaches a sign-off
  check, but it has no proof or testbench assertion behind it.
- Three mutants survive within the bars: a partial-product bit of lane 0's multiplier held at 1, bit 30 of the stall
  counter held at 0 (no short run reaches it), and the counter clock gate's enable held open by a record step (the
  counters then add zero, so no output changes; the proof did not finish). Each still wants a better test or a proof.
- RTL freeze is not declared.
- The one-lane build was synthesized only; the top-level testbench runs the two-lane build.
- The revision-2 ECO and its trial on the placed base (the reserve of the update path) are not done.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | sign-off function checks with coverage and mutants, the flow through global placement, early sign-off, floorplan and scan targets |
| `make detail_place` | synthesis, floorplan, scan, power grid, global and detailed placement under build/ |
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with repair at both corners |
| `make own-checks` | the project's own checks: four-state reset, starting utilization, scan shift, clock skew and insertion |
| `make report` | placed timing in the functional mode at the slow corner |
| `make route-trial` | placed timing and a global route trial for congestion |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `tests/renew_checksums.sh` | runs the bench and rewrites the stored port checksums, only after an intended change of the cycle behaviour |
| `python3 model/rans_model.py selftest` | the reference model's round-trip self-test (also `rate`, `reciprocal`) |

Each flow stage saves its database under build/ and runs again only when the hash of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, and the sky130hd platform views of OpenROAD-flow-scripts under `$FLOW_HOME`.
Only SIGNOFF PASS counts as signed off.

## Documents

doc/specification.rst (the plan, with floorplan, clocking and budgets), doc/interface.rst (ports, registers and
formats), doc/integration.rst (integration notes), doc/design_review.rst (review findings and their tests), and the
run records in runs/.
