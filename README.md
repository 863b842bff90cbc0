# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![routed layout, second full pass](runs/images/route13.png)

The design is **not signed off**. The RTL is frozen (commit 1121984, runs/rtl_freeze.rst). The flow runs from
synthesis to GDS and the hand-off views. The second full pass (placement 13, runs/second_full_pass.rst) went
through `make signoff` from a clean clone of commit 462d04f with the detailed route bounded to three iterations,
since the unbounded route of that placement did not converge (39,134 violations after four iterations, mostly met1
shorts in the lane fences, runs/compact_lanes.rst). Its `signoff run` in func and shift at ss, tt and ff gives 21
checks passed and routing, antenna, drc, lvs, slack, clocks and electrical open, each a row in signoff/pending.
Placement 13 overflows global routing and misses setup on global-route parasitics, so the floorplan is the next
work (review findings F6 and F10). The figures below name the run that gave each.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | not met: -10.55 ns at sign-off (469 of 5,820 endpoints, lane 1's divider rows) on the bounded route; -3.65 ns on global-route parasitics after one repair round; +0.26 ns placed | second full pass; placement 13 (runs/east_end.rst) |
| Placed WNS within 5% of the period (-0.67 ns), before routing | +0.26 ns | placement 13 |
| Read-to-update path keeps 0.8 ns for the revision-2 shift select | +1.20 ns after the tree, with the banks clocked 0.60 ns early (placement parasitics); -0.25 ns on global-route parasitics, and -4.47 ns there with the revision-2 ECO | placement 13 with the new tree; ECO trial (runs/eco_trial.rst) |
| Hold 50 ps at ss and ff | met at sign-off: +0.217 ns at ss, +0.113 ns at tt, +0.041 ns at ff beyond the 50 ps | second full pass |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | not met: 1.672 ns of core_clk skew over 2,609 registers at ss on the routed tree (insertion 3.19 to 4.87 ns), 0.595 ns at ff; 0.25 ns at ss before routing; sign-off's port-register skew 1.175 ns at ss on one of 335 port registers | second full pass (runs/clock_figures.rst); placement 13 with the new tree |
| Ring clock 20 MHz, asynchronous | crossings bounded in the SDC; early sign-off passes | CI |
| Port budgets and drivers per the limits | early sign-off: sdc, constrained and exceptions pass | CI |
| About 34,000 cells, lane count set by trial synthesis | 32,640 cells with two lanes (units kept as modules); LANES = 2 | RTL freeze; runs/trial_synthesis.rst |
| Rectangle about 1.4:1 at 48% starting utilization | core 2,351.1 x 1,610.2 um (1.46:1), 50.11% | placement 13 |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | CI |
| Signals on met1 to met4, met5 power only | met at placement, by the floorplan check | CI |
| Static IR drop at most 2% per rail | 0.75% on VDD and 1.22% on VSS at the workload's 135.3 mW, fed at the edge points of each rail; an estimate, since the SRAMs' power is their stated 6 and 3 mW | second full pass |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | CI bench; runs/model_rate.rst |
| Routing, DRC, LVS, antennas | not met: global routing overflows by 3,690 after repair; the unbounded route stopped at 39,134 violations; on the bounded route sign-off counts 18,364 router violations and 19,074 shorts, 350 antenna nets, 7,431 m1.2 and 3,847 m2.2 faults and 1,299 LVS shorts | second full pass; placement 13 (runs/compact_lanes.rst) |

Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate. The design is one flat level,
so its sign-off timing is its flat timing.

## Closed and open

Closed: the specification set in doc/, the reference model with its rate run and its proof of the 33-bit reciprocal
(runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL (frozen), the self-checking testbench (twelve runs,
all passing and each matching its port checksums in tests/cases/checksums.txt), coverage (lines 100%, branches
99.7%, in CI), mutants within the bars, constraints for both modes, the flow from synthesis through detailed
routing, repair on the routed database, fill, GDS and the hand-off views (`make views`), `make signoff`, the supply
feed points given to sign-off, the clock tree built by the flow's own script with the banks clocked 0.60 ns early,
and the four-state reset check, which now passes on the synthesized netlist.

Open:

- Routing and routed timing. Placement 13 turned the reverse buffers half round and gave every macro row an east gap,
  which took the global route stage's overflow from 11,122 to 1,586. What remains lies in the lanes' own fences, and
  setup on global-route parasitics is -5.08 ns before repair and -3.65 ns after one round of repair on those
  parasitics, which raised the overflow to 3,690. Detailed routing waits for a placement that routes. The review of
  placements 9 to 13 traced the misses to the floorplan (doc/design_review.rst, F6 to F9): lane 1's fence runs
  1,982 um along the lower channel with 43.5 um of rows, so its three-cycle loop spans the die; the record packer
  stands in the pocket, 3.7 mm of route from the model; the register bank spreads over both east gaps; and several
  stream ports have no register within 100 um. With the macros in three rows and at least 48% starting
  utilization, the channels hold only about 111 um of rows in height between them, so the next floorplan must give
  each lane a compact region. Placements 18 to 24 tried compact lane fences and narrower keep-outs
  (runs/compact_lanes.rst). Lane 1 in a 268 x 327 um block in the widened pocket (placement 21) took setup on
  global-route parasitics after repair from -3.65 to -1.88 ns, but the east end, where the streams' pins, both
  reverse buffers' write ports and the lanes meet, then overflowed by 14,462. No compact arrangement has routed yet.
  The same trials showed that the scan swap leaves about 509 flops of each lane outside its fence in every placement
  so far; kept inside, the fences stand at 96% and 92% in global placement (placement 25), so they must be sized on
  the scan netlist (review F10).
- Clock tree. The tree stage passes `make check-clocks` (placement 13), but on the second full pass's routed tree
  core_clk skew is 1.672 ns at ss and 0.595 ns at ff against 0.5 ns, and insertion 4.87 ns at ss against 3.0 ns
  (review F5). The spoke wires route up to three times their half-perimeter, and weak padding cells at their ends
  take their slow slew. Earlier figures of 0.574 and 0.267 ns came from a clock check that timed the routed tree
  without its wires (runs/clock_figures.rst, which also lists what the next tree needs).
- Review findings F1 to F10 stay open in doc/design_review.rst.
- Sign-off. The last full `signoff run` is the second full pass's (func and shift, ss, tt and ff) on a route bounded
  to three iterations: 21 checks passed, and routing, antenna, drc, lvs, slack, clocks and electrical open, each a
  row in signoff/pending with its figure. `make signoff` ran end to end from a clean clone with that bound and
  failed, as it must while these misses and the clock check stand. It has not run with an unbounded route, which
  does not converge on placement 13.
- Own checks (`make own-checks`) on the second full pass's routed database: four-state reset, starting utilization
  and the scan shift through all eight chains pass; the clock check fails at ss with 1.672 ns of core_clk skew and
  at ff with 0.595 ns. The scan check failed on databases built with the flow's own tree until its nets were named apart
  from its buffers (commit 06e98e7).
- The repair stage after detailed routing loses on the routed database what it gains on its estimate: on the second
  full pass -1.76 ns before rerouting became -10.50 ns after it, and on the first full pass -0.02 ns became -6.38 ns
  (runs/repair_route.rst, runs/second_full_pass.rst). Both routes were unfinished.
- The flow (not the sign-off SDC) lifts the case analysis on scan_en and test_mode during repair and gives paths from
  those two ports three core cycles. Sign-off holds both ports by case analysis, so this never reaches a sign-off
  check. The scan check's testbench now asserts the test protocol behind it: no capture edge within three core
  periods of a change of either port (doc/integration.rst). It passes on placement 13's database and fails on a
  capture 25 ns after scan_en falls.
- Three mutants survive sign-off's mutant check within the bars: a partial-product bit of lane 0's multiplier held
  at 1, bit 30 of the stall counter held at 0, and the counter clock gate's enable held open by a record step. No
  bench run can catch any of them, and runs/mutant_proofs.rst gives the proofs (`make check-proofs`). The gate's enable
  changes no output under any inputs. The multiplier bit changes no output in any state reached after a reset in
  functional operation, given the filled reciprocal table. The counter bit shows in a read only after 2^30 stall
  cycles. Sign-off still lists all three, since it judges only bench runs and its own bounded proof.
- The one-lane build was synthesized only; the top-level testbench runs the two-lane build.
- Revision 2 is an RTL patch (eco/rtl.patch) that synthesizes (runs/eco_rtl_synthesis.rst), with its own bench
  (runs/rev2_bench.rst). The ECO stage (`make eco`) was tried on the second full pass (runs/eco_trial.rst). Its
  result is proved equivalent to the patched netlist by sign-off, and the frozen items hold, but it adds 1,026
  cells against the limit of 300, because the patched netlist maps the new update logic in about 960 gates that
  no base net carries. On global-route parasitics the update paths fall from -0.25 to -4.47 ns, and on the
  bounded route to -18.17 ns through detoured new nets. Its sign-off beyond equiv, frozen and goals has not been
  run, and the route under it is unfinished.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | sign-off function checks with coverage and mutants, the flow through global placement, early sign-off, floorplan and scan targets |
| `make detail_place` | synthesis, floorplan, scan, power grid, global and detailed placement under build/ |
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with one round of repair on its parasitics and antenna repair |
| `make detail_route`, `make repair_route`, `make finish`, `make gds`, `make views` | detailed routing, repair of slew, setup and hold on the routed database with rerouting of the changed nets, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF per corner, netlists, SDC) under build/final |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and the project's own checks (hours; outside CI); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N, as on the second full pass |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization, scan shift, clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | the revision-2 ECO on the routed base database (build/route, with the SPEF of build/repair_route): the changed cones of the patched netlist copied in, the new cells placed around the locked ones and sized up where their paths need it, the changed nets routed, antennas repaired and fill put back, into build/eco (database, DEF, netlists, SPEF) |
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
