# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![global route of placement 32](runs/images/placement32.png)

The design is **not signed off**. The RTL is frozen (commit 1121984, runs/rtl_freeze.rst). The floorplan now stands
the reciprocal slices in the middle macro row between the two coding lanes, the banks in two columns at the west,
and a 170 µm east column for the stream pins and both reverse buffers' write ports (runs/floorplan_study.rst,
placements 27 to 34). Placement 34, the flow as committed, keeps a 0.8 ns reserve on the model's loop for revision
2 and misses setup by 0.221 ns on global-route parasitics with 217 of overflow, and its unbounded detailed route
reached 0 violations after 35 iterations, the first placement of rans_enc to route. The figures below name the run
that gave each.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | -0.221 ns on global-route parasitics after repair, with the model's 0.8 ns reserve (no routed sign-off of this floorplan yet) | placement 34 (runs/floorplan_study.rst) |
| Placed WNS within 5% of the period (-0.67 ns), before routing | -0.62 ns with the reserve | placement 33 |
| Read-to-update path keeps 0.8 ns for the revision-2 shift select | +0.04 ns with the flow's 0.8 ns reserve on global-route parasitics, so 0.84 ns | placement 33 |
| Hold 50 ps at ss and ff | +0.051 ns at ss and -0.049 ns at ff on global-route parasitics, left to repair after routing | placement 34 |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | not met: 1.672 ns of skew at ss on the second full pass's routed tree; a trunk tree measured worse (runs/clock_trunk.rst) | second full pass (runs/clock_figures.rst) |
| Ring clock 20 MHz, asynchronous | crossings bounded in the SDC; early sign-off passes | CI |
| Port budgets and drivers per the limits | early sign-off: sdc, constrained and exceptions pass | CI |
| About 34,000 cells, lane count set by trial synthesis | 32,640 cells with two lanes (units kept as modules); LANES = 2 | RTL freeze; runs/trial_synthesis.rst |
| Rectangle about 1.4:1 at 48% starting utilization | core 2,441.2 x 1,661.9 µm, die 2,501.9 x 1,721.8 µm (1.45:1, 4.31 mm² against the bound of 4.4), 48.98% | placement 34 |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | CI |
| Signals on met1 to met4, met5 power only | met at placement, by the floorplan check | CI |
| Static IR drop at most 2% per rail | 0.75% on VDD and 1.22% on VSS at the workload's 135.3 mW on the earlier floorplan; not yet measured on the new grid | second full pass |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run) in both revisions; model 0.7301 | CI bench; runs/model_rate.rst, runs/rev2_bench.rst |
| Routing, DRC, LVS, antennas | detailed route of placement 34: 0 violations after 35 iterations before antenna repair; 2,697 diodes on 721 antenna nets then put it back to 40,572 violations, and the run was stopped. With the diodes placed at global route (placement 35), 501 violations after 19 iterations when the third full pass was stopped. No DRC, LVS or antenna check of this floorplan yet | placement 34 (runs/floorplan_study.rst); third full pass (runs/third_full_pass.rst) |

Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate. The design is one flat level,
so its sign-off timing is its flat timing.

## Closed and open

Closed: the specification set in doc/, the reference model in both revisions with its rate run and its proof of the
33-bit reciprocal (runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL (frozen), the self-checking
testbench (twelve runs, all passing and each matching its port checksums in tests/cases/checksums.txt), coverage
(lines 100%, branches 99.7%, in CI), mutants within the bars, constraints for both modes, the flow from synthesis
through detailed routing, repair on the routed database, fill, GDS and the hand-off views (`make views`), `make
signoff`, the supply feed points of the new grid, the four-state reset check, revision 2's specification, model,
RTL patch and bench (runs/eco_rtl_synthesis.rst, runs/rev2_bench.rst), and the floorplan study with its review
(doc/design_review.rst, findings C1 to C8 and P1 to P6).

Open:

- Sign-off of the new floorplan. The third full pass, `make signoff` from a clean clone of commit 18e5dd1,
  reproduced placements 33 to 35 exactly and was stopped in detailed routing (501 violations after 19 iterations)
  when this work was landed (runs/third_full_pass.rst). No sign-off run of the new floorplan exists, so
  signoff/pending and runs/signoff.csv still carry the second full pass's figures (placement 13).
- Antennas. Repaired on the routed wires, 2,697 diodes undid a finished route; the flow now repairs them at the end
  of global routing, which costs about 0.57 ns of setup (placement 35) that repair on the routed database must win
  back. Repair after antenna repair in the same session stops with EST-0104.
- Clock tree (review C5, P3). The own check reads 1.672 ns of skew at ss on the second full pass's routed tree, and
  placement 32's tree has 0.525 ns at global route with insertion up to 3.43 ns. A designed trunk with a branch level
  measured worse than the spoke tree (0.797 against 0.776 ns with every net routed, runs/clock_trunk.rst); padding
  on routed clock nets and routing the clock first both crashed the global router.
- Port registers (F9, P4). 160 of the 232 stream ports that end on a register have none within 100 µm.
- The lanes spread along their channels (lane 1's flops over 2,051 µm), since each lane reads all four slices; its
  loop misses by up to 0.221 ns at global route (F6, P2).
- Revision 2 as an ECO. The third attempt (runs/eco_trial.rst) keeps the revision-1 adders, forms the warm-up from
  the count that a word can hold during warm-up, and selects between them with one mux per bit on u[1], fed through
  taps at the base drivers. On placement 34's global route sign-off proves it equivalent to the patched netlist, the
  frozen items hold, and it adds or moves 206 cells against the limit of 300. The update paths keep +0.30 ns there
  (+1.08 ns on the base), and the design's setup WNS stays at the base's -0.282 ns with no new failing endpoint.
  Built with `make eco` on a copy of a routed base of placement 34, it adds or moves 206 cells, is equivalent and
  routes to 0 violations, and after a second repair on its extracted parasitics the update paths keep +0.02 ns
  (+1.01 ns on that base) with the base's setup WNS of -0.058 ns and no new failing endpoint. Its antennas, DRC and
  LVS are not checked. Release 1.0 waits for both revisions' sign-off.
- The flow (not the sign-off SDC) lifts the case analysis on scan_en and test_mode during repair and gives paths from
  those two ports three core cycles. Sign-off holds both ports by case analysis, so this never reaches a sign-off
  check. The scan check's testbench asserts the test protocol behind it: no capture edge within three core periods
  of a change of either port (doc/integration.rst).
- Three mutants survive sign-off's mutant check within the bars: a partial-product bit of lane 0's multiplier held
  at 1, bit 30 of the stall counter held at 0, and the counter clock gate's enable held open by a record step. No
  bench run can catch any of them, and runs/mutant_proofs.rst gives the proofs (`make check-proofs`). Sign-off still
  lists all three, since it judges only bench runs and its own bounded proof.
- The one-lane build was synthesized only; the top-level testbench runs the two-lane build.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | sign-off function checks with coverage and mutants, the flow through global placement, early sign-off, floorplan and scan targets |
| `make detail_place` | synthesis, floorplan, scan, power grid, global and detailed placement under build/ |
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with two rounds of repair on its parasitics and antenna repair |
| `make detail_route`, `make repair_route`, `make finish`, `make gds`, `make views` | detailed routing, repair of slew, setup and hold on the routed database with rerouting of the changed nets, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlists, SDC) under build/final |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and the project's own checks (hours; outside CI). Placement runs at `THREADS` (4, at which its results repeat) and the router at `ROUTE_THREADS` (8); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization, scan shift, clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | the revision-2 ECO on the routed base database (build/route, with the SPEF of build/repair_route): the changed cones of the patched netlist copied in, the new cells placed around the locked ones and sized up where their paths need it, the changed nets routed, repaired once more on their extracted parasitics and routed again, antennas repaired and fill put back, into build/eco (database, DEF, netlists, SPEF) |
| `make eco-gds`, `make eco-timing` | the ECO revision's GDS, and setup and hold of the base and the ECO in both modes at ss and ff on extracted parasitics, with the bank-read-to-update paths |
| `make eco-trial` | the same takeover, placement and repair on an unrouted base (`ECO_TRIAL_BASE`, the global route's by default), timed on global-route parasitics, into build/eco/trial |
| `make check-proofs` | the proofs for the surviving mutants (tests/formal, SymbiYosys with z3 and ABC), about 2.5 minutes |
| `make report` | placed timing in the functional mode at the slow corner |
| `make route-trial` | placed timing and a global route trial for congestion |
| `make report-growth` | standard-cell area of a stage database (`CHECK_DB`, the global route's by default) against the synthesized netlist, by kind and by unit, with the density of the lane fences (runs/cell_growth.rst) |
| `make report-channels` | for each channel, gap and edge column of the macro placement, the nets that must cross it at its fullest cut against the tracks it offers after the layer adjustments and supply straps, beside the route guides' own crossings (`CHECK_DB`, the global route's by default; runs/channel_widths.rst) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `tests/renew_checksums.sh` | runs the bench and rewrites the stored port checksums, only after an intended change of the cycle behaviour |
| `python3 model/rans_model.py selftest` | the reference model's round-trip self-test (also `rate`, `reciprocal`); each takes `--revision 2` for format revision 2 |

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
