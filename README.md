# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![detailed route of placement 34](runs/images/route34.png)

The design is **not signed off**. The RTL is frozen (commit 1121984, runs/rtl_freeze.rst). The floorplan stands the
reciprocal slices in the middle macro row between the two coding lanes, the banks in two columns at the west, and a
170 µm east column for the stream pins and both reverse buffers' write ports (runs/floorplan_study.rst). Its
placement 34 is the first placement of rans_enc that routed: 0 router violations after 33 iterations, then DRC,
LVS, routing and sign-off's clock checks clean, setup 0.065 ns short at ss on two endpoints, and 724 nets over the
antenna ratio, since the antenna rounds had not converged (the fourth pass, runs/fourth_pass.rst). The figures below
name the run that gave each.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | -0.065 ns on 2 of 5,820 endpoints (lane 0's divider rows) | fourth pass (runs/fourth_pass.rst) |
| Hold 50 ps at ss and ff | met: +0.225 ns at ss, +0.115 ns at tt, +0.049 ns at ff | fourth pass |
| Setup uncertainty 400 ps (ring 1.5 ns), hold 50 ps | in the SDC of both modes; sign-off's sdc and corners checks pass | fourth pass |
| Port budgets (symbols 5.3 ns, records 6.0 ns, return and coded words 6.7 ns, ring 20 ns) and port-register skew | met; port-register skew 0.325 ns at ss against 0.5 ns | fourth pass |
| Read-to-update path keeps 0.8 ns for the revision-2 shift select | the flow holds the reserve from global placement on; the trial ECO loses 3.0 ns on these paths (runs/eco_trial.rst) | placement 33; ECO trial |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | not met: 0.642 ns of skew and 3.580 ns of insertion at ss on the routed tree; the retuned tree has 0.466 ns and 3.176 ns on its saved global routes and has not been routed | fourth pass; runs/clock_tree_routed.rst |
| Ring clock 20 MHz, asynchronous | crossings fail on a scan chain that mixed the two clocks (fixed in the stitch, not yet rerun) | fourth pass |
| Modes: functional, scan shift at 20 MHz | both timed at ss, tt and ff; shift setup +18.75 ns at ss | fourth pass |
| Slew, capacitance, fanout | 105 pins over the slew limit at ss, 1 at tt | fourth pass |
| About 34,000 cells, lane count set by trial synthesis | 32,630 synthesized cells with two lanes; 36,214 placed with the tree and repair | fourth pass |
| Rectangle about 1.4:1 at 48% starting utilization | die 2,501.9 x 1,721.8 µm (1.45:1, 4.31 mm² against the bound of 4.4), 48.98% | fourth pass |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | CI |
| Signals on met1 to met4, met5 power only | met; sign-off's routing check passes | fourth pass |
| Static IR drop at most 2% per rail | 0.79% (14.2 mV) at the workload's 126.2 mW | fourth pass |
| Routing, DRC, LVS | 0 router violations, DRC and LVS clean with the kit's decks | fourth pass |
| Antennas | 724 nets over the ratio (no repair round); the locked repair round had not converged | fourth pass |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run) in both revisions; model 0.7301 | fourth pass; runs/model_rate.rst, runs/rev2_bench.rst |
| Revision 2 as an ECO within 300 cells added or moved | 206 added or moved on a routed base of placement 34, equivalent to the patched netlist, update paths +0.02 ns and no new failing endpoint | runs/eco_trial.rst (third attempt) |

Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate. The design is one flat level,
so its sign-off timing is its flat timing. The fourth pass is not the clean-checkout `make signoff`: its stages up to
global routing were taken from placement 34's build (runs/fourth_pass.rst).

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

- Sign-off from a clean checkout. No `make signoff` from a clean checkout has routed the current flow. The fourth
  pass routed placement 34 and ran sign-off on it with stages taken from its build (runs/fourth_pass.rst); the third
  full pass, from a clean clone of commit 18e5dd1, was stopped in detailed routing (runs/third_full_pass.rst).
- Antennas. The antenna stage repairs on the routed wires with every cell locked, so no cell moves, but the reroute
  of the 721 repaired nets converges slowly in the crowded west end of the upper channel (1,734 violations after 18
  router iterations). Diodes placed at the end of global routing slowed the first route instead (placement 35). The
  rows there are 90% to 110% full in 50 µm bins, so the cure is fewer cells there, not another diode placement.
- Scan chains. 67 ring flops with bus names sat in core chain 6 on the fourth pass (crossings fail). The stitch and
  the scan check are fixed, and global placement gives every tie load its own tie cell, but neither has been run
  through the layout.
- Clock tree (review C5, P3). The own check reads 0.642 ns of skew and 3.580 ns of insertion at ss on the fourth
  pass's routed tree. The tree is now padded at the spokes' inputs only, balanced again on global routes in the tree stage
  and tuned in place on the final global route, which the detailed router follows within 7% of a spoke's
  capacitance (runs/clock_tree_routed.rst). That tree has 0.466 ns of skew and 3.176 ns of insertion at ss
  on its saved global routes, so insertion still misses, and it has not been routed in detail. A designed trunk
  measured worse than the spoke tree (runs/clock_trunk.rst).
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
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with two rounds of repair on its parasitics and the tree's padding tuned on the final route |
| `make detail_route`, `make antenna`, `make repair_route`, `make finish`, `make gds`, `make views` | detailed routing, antenna repair on the routed wires with every other cell locked (`ANTENNA_ROUNDS=N` sets the rounds, 0 to report only), repair of slew, setup and hold on the routed database with rerouting of the changed nets, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF at ss, tt and ff, each corner in a session of its own, netlists, and each mode's SDC written from the final database) under build/final |
| `make signoff` | everything from a clean checkout to the views of both revisions, then `signoff run` on the base and on the ECO revision, the project's own checks and the scan shift through the ECO database (hours; outside CI). Placement runs at `THREADS` (4, at which its results repeat) and the router at `ROUTE_THREADS` (8); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization, scan shift, clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | the revision-2 ECO on the routed base database (build/route, with the SPEF of build/repair_route): the changed cones of the patched netlist copied in, the new cells placed around the locked ones and sized up where their paths need it, the changed nets routed, repaired once more on their extracted parasitics and routed again, antennas repaired and fill put back, into build/eco (database, DEF, netlists, SPEF) |
| `make eco-views` | the ECO revision's hand-off views under build/eco/final, by the base's scripts |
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
