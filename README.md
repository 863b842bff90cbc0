# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![placed layout, placement 3](runs/images/layout_small.png)

The design is **not signed off**. The RTL, testbench, reference model, constraints and the flow through detailed
placement are in place. The clock tree, routing, GDS and the full sign-off run are not done yet.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | placed setup WNS -0.062 ns, TNS -0.144 ns (ideal clocks, before the tree) | placement 3 (runs/trial_placement.rst) |
| Placed WNS within 5% of the period (-0.67 ns), before routing | -0.062 ns | placement 3 |
| Hold 50 ps at ss and ff | -0.412 ns at ss with ideal clocks; no clock tree or hold repair yet | placement 3 |
| Ring clock 20 MHz, asynchronous | crossings bounded in the SDC; early sign-off passes | CI |
| Port budgets and drivers per the limits | early sign-off: sdc, constrained and exceptions pass | CI |
| About 34,000 cells, lane count set by trial synthesis | 31,664 cells with two lanes, 21,154 with one; LANES = 2 | runs/trial_synthesis.rst |
| Rectangle about 1.4:1 at 48% starting utilization | core 2,276.5 x 1,517.8 um (1.50:1, set by the middle macro row), 50.4% | placement 3 |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | CI |
| Signals on met1 to met4, met5 power only | met at placement, by the floorplan check | CI |
| Static IR drop at most 2% per rail | not measured | none |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | CI bench; runs/model_rate.rst |
| Routing, DRC, LVS, antennas | not reached | none |

The figures come from commit 9b3fae8's RTL. Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is
an estimate.

## Closed and open

Closed: the specification set in doc/, the reference model with its rate run and its proof of the 33-bit reciprocal
(runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL, the self-checking testbench (twelve runs, all
passing and each matching its port checksums in tests/cases/checksums.txt, with coverage at the bar and mutants
within the bars), constraints for both modes, and the flow through
detailed placement with scan stitched into eight chains.

Open:

- Placed setup misses the period by 62 ps on the bank-read path (placement 3), which leaves none of the reserve that
  the revision-2 shift select needs (second review case S1).
- The global route trial overflows in the channels between the macro rows (placement 2 needed 139% of the routing
  capacity), so routing has not started. The measured logic is 0.19 mm², against the plan's estimate of 0.44 mm², so
  at 48% starting utilization the rows form narrow channels between the macro rows; the floorplan must give the
  channels more routing room while keeping utilization at 48% or above.
- Placed slack moves a lot with small floorplan changes (-0.06 to -4.2 ns between placements 2 and 3), so the
  current margin is not yet robust.
- The SRAM address and mask pins are held only to a design-wide slew limit, because the timer takes no slew limit on
  a single pin, and no step places strong drivers at those pins yet (review finding R10).
- The flow (not the sign-off SDC) lifts the case analysis on scan_en and test_mode during repair and gives paths from
  those two ports a three-cycle multicycle. Sign-off holds both ports by case analysis, so the multicycle never
  reaches a sign-off check, but it has no proof or testbench assertion behind it.
- Clock tree, routing, GDS, hand-off views, the full `signoff run` and the project's own sign-off scripts (scan shift
  simulation, four-state reset simulation, clock slew and skew) are not written or run yet.
- Three mutants survive within the bars: a partial-product bit of lane 0's multiplier held at 1, bit 30 of the stall
  counter held at 0 (no short run reaches it), and the counter clock gate's enable held open by a record step (the
  counters then add zero, so no output changes; the proof did not finish). Each still wants a better test or a proof.
- The one-lane build was synthesized only; the top-level testbench runs the two-lane build.
- The revision-2 ECO and its trial on the placed base (the reserve of the update path) are not done.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | sign-off function checks with mutants, the flow through global placement, early sign-off, floorplan and scan targets |
| `make detail_place` | synthesis, floorplan, scan, power grid, global and detailed placement under build/ |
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
