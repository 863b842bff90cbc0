# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![routed layout of the ninth pass, with the pin rows along the macros' die-edge and side pins](runs/images/route_ninth.png)

The design is **not signed off**. Release 1.0 still hands both revisions over from the databases that `make signoff`
built at commit 1d8731b (the eighth pass), with two targets open, antennas and clock insertion (runs/release.rst).
Main now holds the floorplan revision that answers release 1.0's antenna residue: every SRAM signal input is driven
by a cell of its own within reach of its 0.06 µm² gate, in rows cut into the keep-outs beside the pins where no
placer row lies near (doc/specification.rst, section Pin rows and pin cells). Its first routed pass, the ninth
(runs/ninth_pass.rst), leaves no SRAM pin over the antenna ratio and 63 nets in all (187 on release 1.0), but misses
setup by 0.251 ns on one path into a bank's read select, and one pin each of slew and capacitance, so it is not
released. The trials that led to it are in runs/pin_row_trials.rst. The RTL is frozen (commit 1121984,
runs/rtl_freeze.rst). The floorplan stands the reciprocal slices in the middle macro row between the two coding
lanes, the banks in two columns at the west, and a 170 µm east column for the stream pins and both reverse buffers'
write ports (runs/floorplan_study.rst). The figures below name the run that gave each.

## Targets and results

| Target (the specification's) | Base revision | ECO revision (revision 2) | Run |
|---|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | met: +0.055 ns | met: +0.061 ns | sixth and eighth passes |
| Hold 50 ps at ss and ff | met: +0.384 ns at ss, +0.144 ns at tt, +0.051 ns at ff | met: +0.388, +0.144, +0.052 ns | sixth and eighth passes |
| Setup uncertainty 400 ps (ring 1.5 ns), hold 50 ps | in the SDC of both modes; sign-off's sdc and corners checks pass | the same | sixth and eighth passes |
| Port budgets (symbols 5.3 ns, records 6.0 ns, return and coded words 6.7 ns, ring 20 ns) | met; port-register skew 0.152 ns at ss against 0.5 ns | met; 0.155 ns | sixth and eighth passes |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | skew 0.320 ns met; insertion 3.106 ns at ss not met | tree frozen from the base | sixth and eighth passes |
| Ring clock 20 MHz, asynchronous; scan chains by domain | crossings pass; chain 7 holds the 81 ring flops | crossings pass | sixth and eighth passes |
| Modes: functional, scan shift at 20 MHz | both timed at ss, tt and ff; shift setup +19.21 ns at ss; scan shift check passes | the same; scan shift check passes | sixth and eighth passes |
| Slew, capacitance, fanout | met at ss, tt and ff | met at ss, tt and ff | sixth and eighth passes |
| About 34,000 cells, lane count set by trial synthesis | 32,630 synthesized cells with two lanes; 37,386 placed | 31,645 synthesized; 37,541 placed | sixth and eighth passes |
| Rectangle about 1.4:1 at 48% starting utilization | die 2,501.9 x 1,721.8 µm (1.45:1, 4.31 mm² against the bound of 4.4), 48.98% | the same outline | sixth and eighth passes |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | unchanged | CI; sixth and eighth passes (frozen) |
| Signals on met1 to met4, met5 power only | met; sign-off's routing check passes | met | sixth and eighth passes |
| Static IR drop at most 2% per rail | 0.79% (14.1 mV) at the workload's 125.5 mW | 0.79% (14.2 mV) at 125.9 mW | sixth and eighth passes |
| Routing, DRC, LVS | 0 router violations, DRC and LVS clean with the kit's decks | 0 router violations, DRC and LVS clean | sixth and eighth passes |
| Antennas | 187 nets over the ratio | 187 nets | sixth and eighth passes |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | 0.7294 | sixth and eighth passes; runs/model_rate.rst |
| Revision 2 as an ECO: at most 300 cells added or moved, frozen floorplan, pins, grid and tree | n/a | 209 added or moved (203 added, 6 moved; 12 resized and 55 removed beside them), frozen items hold, equivalent to the patched netlist, update paths +0.219 ns on extracted parasitics | sixth and eighth passes; runs/eco_trial.rst |

Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate. The design is one flat level,
so its sign-off timing is its flat timing. The sixth pass was stopped twice between stages to take fixes found on
the way; the eighth pass ran the final flow without a stop and gave the same figures (runs/eighth_pass.rst).

## Closed and open

Closed: the specification set in doc/, the reference model in both revisions with its rate run and its proof of the
33-bit reciprocal (runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL (frozen), the self-checking
testbench (twelve runs, all passing and each matching its port checksums in tests/cases/checksums.txt), coverage
(lines 100%, branches 99.7%, in CI), mutants within the bars, constraints for both modes, the flow from synthesis
through detailed routing, antenna repair, repair on the routed database, fill, GDS and the hand-off views of both
revisions (`make views`, `make eco-views`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists and the SDC of each
mode), `make signoff` for both revisions, the supply feed points of the new grid, the four-state reset check, the
scan shift check with chains checked by clock domain, revision 2's specification, model, RTL patch, bench and ECO
stage within the cell limit (runs/eco_trial.rst), the integration notes, and the floorplan study with its reviews
(doc/design_review.rst, findings C1 to C8, P1 to P6 and E1). On the sixth pass, a `make signoff` from a clean clone,
both revisions pass every sign-off check but antennas: setup and hold in both modes at every corner, slew,
capacitance and fanout, DRC and LVS with the kit's decks, routing, crossings, IR drop, port budgets and
port-register skew, and for the ECO revision equivalence, the frozen items and the cell limit. The project's own
four-state reset, starting utilization and scan shift checks pass in the same run.

Open:

- Antennas, 187 nets on each revision (sign-off's antenna check). Diodes beside
  the gates at global routing and one round after routing took the count from 741 to 187. 153 of the 196 gates left
  are SRAM inputs, which the sign-off LEF gives a gate of 0.06 µm², and they lie 50 to 465 µm from the nearest row,
  so no diode or buffer can stand near enough. The others are in the two densest spots of the rows, where a second
  round of diodes jammed the router. Three different repairs have now missed the target (diodes from
  repair_antennas at global routing, placements 30 and 35; the locked round after routing with repair_antennas'
  diodes, fourth pass; diodes beside the gates at global routing and after routing, sixth pass). Clearing it needs
  rows or diode sites along the macros' pin edges, a change of the floorplan (runs/sixth_pass.rst). By an estimate from
  the floorplan's sizes such rows take 17% to 28% of the rows, which at 48% starting utilization would raise the
  channels' starting density from 0.52 to between 0.63 and 0.72 (runs/seventh_pass.rst).
- Clock insertion (review C5, P3): 3.106 ns at ss against 3.0 ns, with skew 0.320 ns passing. The clock pin stands
  533 µm below the first row, and its wire to the root took 0.37 ns on the fifth pass. Three attempts missed: spokes of
  8 leaves in place of 16 made the tree later (runs/sixth_pass.rst); the root in a row island beside the pin took
  0.24 ns off every register, but the padding tuned on the last global route left the routed registers between 2.448
  and 3.296 ns (skew 0.848 ns), and routed re-tuning did not recover it; relays ahead of distant leaves made the tree
  later (runs/seventh_pass.rst). The latest spoke without padding, for lane 1's leaves at the west end of the upper
  channel, stood at 2.969 ns routed on the seventh pass.
- Port registers (F9, P4). 160 of the 232 stream ports that end on a register have none within 100 µm.
- The lanes spread along their channels (lane 1's flops over 2,051 µm), since each lane reads all four slices; its
  loop misses by up to 0.221 ns at global route (F6, P2).
- Revision 2 as an ECO. The third attempt (runs/eco_trial.rst) keeps the revision-1 adders, forms the warm-up from
  the count that a word can hold during warm-up, and selects between them with one mux per bit on u[1], fed through
  taps at the base drivers. It shares the base's open items, with which release 1.0 was made (runs/release.rst).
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
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with two rounds of repair on its parasitics, diodes beside the gates that its routes leave over the antenna ratio, and the tree's padding tuned on the final route |
| `make detail_route`, `make antenna`, `make repair_route`, `make repair_route2`, `make finish`, `make gds`, `make views` | detailed routing, one round of diodes beside the gates still over the antenna ratio on the routed wires, with every other cell locked (`ANTENNA_ROUNDS=N` sets the rounds, 0 to report only), two rounds of repair of slew, setup and hold on the routed database with rerouting of the changed nets, the second on the parasitics extracted after the first, each splitting the nets still over the slew limit on their routed wires, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF at ss, tt and ff, each corner in a session of its own, netlists, and each mode's SDC written from the final database) under build/final |
| `make signoff` | everything from a clean checkout to the views of both revisions, then `signoff run` on the base and on the ECO revision, the project's own checks and the scan shift through the ECO database (hours; outside CI). Placement runs at `THREADS` (4, at which its results repeat) and the router at `ROUTE_THREADS` (8); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization, scan shift, clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | the revision-2 ECO on the routed base database (build/route, with the SPEF of build/repair_route): the changed cones of the patched netlist copied in, the new cells placed around the locked ones and sized up where their paths need it, the changed nets routed, repaired on their extracted parasitics and routed again, one antenna round on the ECO's own nets, a last repair on the extracted final wires, and fill put back, into build/eco (database, DEF, netlists, SPEF) |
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
