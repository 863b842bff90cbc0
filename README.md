# rans_enc

`rans_enc` is the adaptive interleaved rANS entropy encoder of a sequencing-archive compressor ASIC. Two-bit symbols
(bases, or quality scores binned to four levels) arrive on a 64-bit AXI4-Stream. A context model with four 512x32
SRAM banks issues two symbols a cycle and sends one record per symbol to DRAM. The records come back in descending
256-record chunks, and two coding lanes code them with six interleaved 32-bit states into 16-bit words, using a
reciprocal table in four 1024x8 SRAMs. The block is one flat hardened level in sky130 (sky130hd cells, ten sky130
SRAM macros) at 75 MHz, with its configuration and counters on the chip's 20 MHz register ring.

![routed layout of release 1.1.1's base](runs/images/route_ring_mend.png)

Release 1.1.1 hands over release 1.1's layouts of both revisions with the ring node's mend added to each by the ECO
stage (runs/ring_mend.rst). The ring node served a request for itself whose header arrived four ring cycles after
its own reply header, where the interface drops such a packet whole. The mend copies six cells into the ring node
and removes five, in the same places on both revisions, and leaves every other cell and wire as release 1.1 had it.
`make signoff` rebuilds release 1.1 from commit 3215d77 in build/base_3215d77 with that release's settings, mends
its base and its ECO revision (`LAYOUT_BASE`, flow/handoff.mk), and signs both off. In a clean clone at commit
4d170d9 it gives **SIGNOFF PASS** for the base (`rans_enc`) and for the ECO revision (`rans_enc-eco`), and the
release run (`--release`) passes for both on the same build. That clone's first `make signoff`, at commit 906570e,
was stopped during release 1.1's ECO stage, and the second redid that stage and all after it (runs/ring_mend.rst).
By the specification's rule the design is still **not signed off**, since two targets that only the project's own
checks measure are missed on both revisions: the clock tree's insertion, skew and bank plan, and a register within
100 µm of each stream pin. Each miss stands in signoff/pending with its figure, its cause and the attempts made.
Release 1.1 (commit fdd629a, runs/release_1_1.rst) and release 1.0 (commit e278933, runs/release.rst) stay
buildable.

The tree's own flow (`LAYOUT_BASE=`) holds release 1.2's work: the bank clock plan derived from the bank paths of
both revisions (0.90 ns at ss, doc/specification.rst, section Clocking), routed repairs that trim early clock leaves
and put back cells that legalization carries away, and an ECO stage that repeats from one base and keeps within
its cell limit. Its base does not yet close, all in lane 0's state loop (-0.639 ns on clean12, runs/release_1_2.rst),
so release 1.2 is not built. The record packer's change of that release, which let sign-off's rtl check prove
every register, was never in a signed-off layout and is undone, since the hand-off's RTL must be that of release
1.1's layouts (runs/rtl_freeze.rst).

Release 1.1 keeps the pin-row floorplan of the ninth pass, in which every SRAM signal input is driven by a cell of
its own within reach of its 0.06 µm² gate, in rows cut into the keep-outs beside the pins where no placer row lies
near (doc/specification.rst, section Pin rows and pin cells). The pin step also gives every input port a buffer and
a diode of its own beside its pin. After detailed routing, three rounds of repair, two rounds of antenna diodes and
a closure stage bring setup, slew, capacitance and antennas to their limits on the routed wires. The floorplan
stands the reciprocal slices in the middle macro row between the two coding lanes, the banks in two columns at
the west, and a 170 µm east column for the stream pins and both reverse buffers' write ports
(runs/floorplan_study.rst).

## Targets and results

Figures are from that build's sign-off and release runs and from the project's own checks in the same `make signoff`
(runs/ring_mend.rst), unless the row says otherwise.

| Target (the specification's) | Release 1.1.1, base | Release 1.1.1, ECO revision |
|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | met: +0.122 ns | met: +0.048 ns, on the bank-read-to-update paths |
| Hold 50 ps at ss and ff | met: +0.371 ns at ss, +0.114 ns at tt, +0.045 ns at ff | met: +0.371 ns at ss, +0.114 ns at tt, +0.045 ns at ff |
| Setup uncertainty 400 ps (ring 1.5 ns), hold 50 ps | in the SDC of both modes; sign-off's sdc and corners checks pass | the same |
| Port budgets (symbols 5.3 ns, records 6.0 ns, return and coded words 6.7 ns, ring 20 ns) | met; port-register skew 0.241 ns at ss against 0.5 ns | met; port-register skew 0.241 ns |
| A register within 100 µm of each stream port (the specification's budgets) | not met: 176 of 218 ports have none, the farthest 894.4 µm (`make check-ports`) | the same placement |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | not met at ss: skew 0.516 ns, insertion 3.251 ns at registers and 3.213 ns at SRAM pins, and the bank pins stand 0.565 to 1.214 ns before the registers' mean against the plan of 0.90 ns within 0.15 ns; at ff five bank pins miss their plan (`make check-clocks`) | tree frozen from the base |
| Modes: functional, scan shift at 20 MHz | both timed at ss, tt and ff; shift setup +19.203 ns at ss; scan shift check passes | both timed; shift setup +18.382 ns at ss; scan shift check passes |
| Slew, capacitance, fanout | met at ss, tt and ff | met at ss, tt and ff |
| About 34,000 cells, lane count set by trial synthesis | 33,872 synthesized cells with two lanes | 32,730 synthesized (patched netlist) |
| Rectangle about 1.4:1 at 48% starting utilization | die 2,501.9 x 1,721.8 µm (1.45:1, 4.31 mm² against the bound of 4.4); 48.10% over the placer's rows, 46.02% with the pin rows | the same outline |
| Pins: symbols west, streams east, ring north | met, by the floorplan check of release 1.1 | unchanged |
| Signals on met1 to met4, met5 power only | met; sign-off's routing check passes | met |
| Routing, DRC, LVS | 0 router violations, DRC and LVS clean with the kit's decks | 0 router violations, DRC and LVS clean |
| Static IR drop at most 2% per rail | 0.34% (6.2 mV) at the workload's 127.6 mW | 0.34% (6.2 mV) at 128.1 mW |
| Antennas | 0 nets over the ratio | 0 nets over the ratio |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | 0.7294 |
| Revision 2 as an ECO: at most 300 cells added or moved, frozen floorplan, pins, grid and tree | n/a | 292 added or moved by sign-off's count, which leaves out the antenna diodes (18 resized and 67 removed beside them); frozen items hold; equivalent to the patched netlist by a full proof |

Slack rests on the SRAMs' typical-only Liberty with a 10% derate and is an estimate. The design is one flat level,
so its sign-off timing is its flat timing. Sign-off's rtl check proves 2,836 of the 2,842 registers' next states
and leaves the record packer's six bit-22 registers, which load only zeros, to 64 random runs of 20,000 cycles
with no difference; it is not a full proof. The ECO database's equivalence to the patched netlist is a full proof.

## Closed and open

Closed: the specification set in doc/, the reference model in both revisions with its rate run and its proof of the
33-bit reciprocal (runs/model_rate.rst, runs/model_reciprocal.rst), the full RTL (frozen), the self-checking
testbench (twelve runs, all passing and each matching its port checksums in tests/cases/checksums.txt, and the
same twelve runs on the one-lane build against tests/cases/checksums_one_lane.txt, runs/one_lane.rst), coverage
(lines 100%, branches 99.7%, in CI), mutants within the bars, constraints for both modes, the flow from synthesis
through detailed routing, routed repair, antenna repair, closure, fill, GDS and the hand-off views of both revisions
(`make views`, `make eco-views`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists and the SDC of each mode),
`make signoff` for both revisions, the supply feed points of the grid, the four-state reset check, the scan shift
check with chains checked by clock domain, revision 2's specification, model, RTL patch, bench and ECO stage within
the cell limit (runs/eco_trial.rst), the integration notes, the floorplan study with its reviews
(doc/design_review.rst, findings C1 to C8, P1 to P6, E1, V1 to V7 and N1 to N9), and the ring node's mend on both
revisions of release 1.1 with the bench run that catches the fault (runs/ring_mend.rst). Every sign-off group
passes on both revisions of release 1.1.1, antennas included. The project's own four-state reset, starting
utilization and scan shift checks pass on the same databases (scan shift on both).

Open:

- The ECO revision's setup margin is thin: +0.048 ns on release 1.1.1, on the
  bank-read-to-update paths. Release 1.1's ECO stage (commit 3215d77), which the hand-off build runs, splits the
  revision-2 multiplexers on the failing paths into NAND2 levels and sizes the base gates on them
  (runs/eco_selects.rst, runs/eco_margin.rst), and it does not repeat from identical databases, so each rebuild
  lands at a slightly different margin: +0.048 ns in the release build and +0.025 ns in an earlier rebuild of the
  same commit, both after a third routed repair (runs/ring_mend.rst). The tree's own ECO stage repeats
  (runs/eco_repeat.rst), but on release 1.1's base it ended at -0.086 ns.
- Release 1.2's base does not close on its new placement (runs/release_1_2.rst). The best routed trial (s5) ends
  at -0.638 ns in lane 0's multiplier rows, with 0.35 ns of clock skew against the worst path and two of its nets
  routed at twice their half-perimeter through the congested lower channel. The placement asks about 5% more of
  the routing resources than release 1.1's. Routability-driven global placement (trial s7) made the global route
  overflow four times as much. The global router also does not repeat within one session (two calls on one
  database moved a spoke by 0.45 ns), which keeps the tree stage's padding passes from converging.
- Clock insertion and skew (review C5, P3, V4). On release 1.1.1, whose tree is release 1.1's, the tree reaches
  3.251 ns at the registers at ss with 0.516 ns of skew, and the bank pins, built to release 1.1's plan of 0.60 ns,
  stand 0.565 to 1.214 ns before the registers' mean against the present plan of 0.90 ns within 0.15 ns; at ff five
  bank pins miss their plan. Sign-off's own clock group (port-register skew, clock slew) passes. Release 1.0 missed
  on insertion alone (3.106 ns). The clock pin stands 533 µm below the first row. The attempts so far:
  spokes of 8 leaves in place of 16 made the tree later (runs/sixth_pass.rst); the root in a row island beside the
  pin took 0.24 ns off every register, but the padding tuned on the last global route left the routed registers
  between 2.448 and 3.296 ns (runs/seventh_pass.rst); relays ahead of distant leaves made the tree later; spokes
  spread from the root let the router finish beside it but added 0.17 ns (runs/ninth_pass.rst); early leaves are
  now padded on the routed database (runs/tenth_pass.rst), which narrows the early tail but cannot lower the
  latest register. The specification's clocking section gives what the limit protects at the chip level.
- Port registers (F9, P4, V5). 176 of the 218 stream ports that end on a register have none within 100 µm on
  release 1.1.1 (release 1.1's placement). Fixed beside their pins before global placement (runs/pin_row_trials.rst, trials s9a and vB), they
  drew the stream units and the lanes' ends to the die edges, made the tree 0.3 to 0.45 ns later and doubled the
  overflow at the west end. Moved beside their pins after the first legalization (runs/port_register_moves.rst),
  198 of 218 met the rule and the tree stayed as early, but the global route's overflow rose from 380 to 1,552 in
  the edge columns, where the registers' nets run back into the units. The flow leaves them to the placer, and
  `make check-ports` measures the rule on the final database. The ready inputs and the symbol controls have no register of their own by the RTL.
- Equivalence to the RTL is not a full proof for six registers on release 1.1.1, as on release 1.1 (above). Release
  1.2's packer change removes them, and sign-off's rtl check proved every register of the base revision on
  clean12's final database, but it is undone until a layout of the tree's own flow closes (runs/rtl_freeze.rst).
  The ECO stage on release 1.2's trial base s5 completes within 296 cells (trial s10) and misses setup at -0.764 ns
  on its bank-read-to-update paths.
- The lanes spread along their channels (lane 1's flops over 2,051 µm), since each lane reads all four slices.
- The flow (not the sign-off SDC) lifts the case analysis on scan_en and test_mode during repair and gives paths from
  those two ports three core cycles. Sign-off holds both ports by case analysis, so this never reaches a sign-off
  check. The scan check's testbench asserts the test protocol behind it: no capture edge within three core periods
  of a change of either port (doc/integration.rst).
- Three mutants survive sign-off's mutant check within the bars: a partial-product bit of lane 0's multiplier held
  at 1, bit 30 of the stall counter held at 0, and the counter clock gate's enable held open by a record step. No
  bench run can catch any of them, and runs/mutant_proofs.rst gives the proofs (`make check-proofs`). Sign-off still
  lists all three, since it judges only bench runs and its own bounded proof.
- The one-lane build (`LANES` = 1) is simulated by the bench's twelve runs in CI (`make test-one-lane`) but was
  only synthesized in the trial synthesis, never laid out. Sign-off builds the bench with the default of two lanes
  only, so its coverage and mutant checks never judge the one-lane logic, and the one-lane bench runs the base
  revision only. Its stored checksums are those of the present RTL, whose outputs the bench checks against the
  reference model, not of an earlier verified RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | sign-off function checks with coverage and mutants, the one-lane bench, the flow through global placement, early sign-off, floorplan and scan targets |
| `make detail_place` | synthesis, floorplan with the pin rows, scan, power grid, the pin step (`make pin_cells`: a cell of its own at every SRAM signal input), global and detailed placement under build/ |
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with two rounds of repair on its parasitics, diodes beside the gates that its routes leave over the antenna ratio, and the tree's padding tuned on the final route |
| `make detail_route`, `make repair_route`, `make repair_route2`, `make repair_route3`, `make antenna`, `make closure`, `make finish`, `make gds`, `make views` | detailed routing with extraction, three rounds of repair of slew, setup and hold on the routed database with rerouting of the changed nets, each on the parasitics extracted after the one before, the third also trimming the clock leaves whose registers are clocked more than 0.4 ns before the latest register, and the bank clock pins before their plan, with a clock buffer or delay cell behind them, each splitting the nets still over the slew limit on their routed wires, two rounds of diodes beside the gates still over the antenna ratio on the routed wires, with every other cell locked (`ANTENNA_ROUNDS=N` sets the rounds, 0 to report only), then larger cells for the gates that found no site for a diode, a last repair stage that sizes up the drivers still over a slew or capacitance limit and gives the gates still over the antenna ratio more diodes and then a buffer of their own, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF at ss, tt and ff, each corner in a session of its own, netlists, and each mode's SDC written from the final database) under build/final |
| `make signoff` | everything from a clean checkout to the views of both revisions, then `signoff run` on the base and on the ECO revision, the project's own checks and the scan shift through the ECO database (hours; outside CI). With `LAYOUT_BASE` (3215d77, the default) the two layouts are release 1.1's, rebuilt by that commit's own make in build/base_3215d77 (`make base-route`, `make base-eco`, at its release settings) and mended by the ECO stage with this tree's netlists into build/route and build/eco, each mend proving every sink of the units in `MEND_UNITS` (the ring node); the ECO revision's mend takes those units from the base netlist (eco/mend_netlist.py). `LAYOUT_BASE=` builds both revisions with this tree's own flow, as described in the rows above and below. Placement runs at `THREADS` (4, at which its results repeat) and the router at `ROUTE_THREADS` (8); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization (over the placer's rows and over all rows), scan shift, port registers within 100 µm of their pins (`make check-ports`), clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | with `LAYOUT_BASE` set, the mend of the base tree's ECO revision (see `make signoff`); with `LAYOUT_BASE=`, the revision-2 ECO on the routed base database (build/route, with the SPEF of build/closure): the changed cones of the patched netlist copied in, the new cells placed around the locked ones, the multiplexers on failing paths split into NAND2 levels and the new cells and the base gates on failing paths sized up, the changed nets routed, then twice (up to four times while a failing path or a slew or capacitance violation is left and the cell count leaves room) repaired on their extracted parasitics, routed again and given diodes on every net over the antenna ratio, and fill put back, into build/eco (database, DEF, netlists, SPEF). It runs on one thread under `setarch -R`, each detailed route in a process of its own (flow/eco_route.tcl) at `THREADS`, so that runs from one base repeat |
| `make eco-views` | the ECO revision's hand-off views under build/eco/final, by the base's scripts |
| `make eco-gds`, `make eco-timing` | the ECO revision's GDS, and setup and hold of the base and the ECO in both modes at ss and ff on extracted parasitics, with the bank-read-to-update paths |
| `make eco-trial` | the same takeover, placement and repair on an unrouted base (`ECO_TRIAL_BASE`, the global route's by default), timed on global-route parasitics, into build/eco/trial |
| `make check-proofs` | the proofs for the surviving mutants (tests/formal, SymbiYosys with z3 and ABC), about 2.5 minutes |
| `make report` | placed timing in the functional mode at the slow corner |
| `make route-trial` | placed timing and a global route trial for congestion |
| `make report-growth` | standard-cell area of a stage database (`CHECK_DB`, the global route's by default) against the synthesized netlist, by kind and by unit, with the density of the lane fences (runs/cell_growth.rst) |
| `make report-channels` | for each channel, gap and edge column of the macro placement, the nets that must cross it at its fullest cut against the tracks it offers after the layer adjustments and supply straps, beside the route guides' own crossings (`CHECK_DB`, the global route's by default; runs/channel_widths.rst) |
| `make report-banks` | each model bank's clock advance and its worst address, read-to-update and write setup at ss and hold at ff, on the routed database and the closure stage's parasitics (`BANKS_DB`, `BANKS_SPEF` for another build, such as the ECO revision's) |
| `make check-floorplan` | floorplan and scan targets on the placed database, with the pin rows and each SRAM input's distance to its driver |
| `make test-one-lane` | the bench's twelve runs on the design and bench built with one lane (tests/one_lane.sh, Verilator with the kit's models of the clock gate cell and the SRAMs), each checked against the reference model and tests/cases/checksums_one_lane.txt, about 1.5 minutes; `tests/one_lane.sh --renew` rewrites that file |
| `tests/renew_checksums.sh` | runs the bench and rewrites the stored port checksums, only after an intended change of the cycle behaviour |
| `python3 model/rans_model.py selftest` | the reference model's round-trip self-test (also `rate`, `reciprocal`); each takes `--revision 2` for format revision 2 |

Each flow stage saves its database under build/ and runs again only when the hash of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, `setarch` (util-linux, for the ECO stage), git (the hand-off build unpacks
release 1.1's commit), the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, and the sky130hd platform views of OpenROAD-flow-scripts under `$FLOW_HOME`.
Only SIGNOFF PASS counts as signed off.

## Documents

doc/specification.rst (the plan, with floorplan, clocking and budgets), doc/interface.rst (ports, registers and
formats), doc/integration.rst (integration notes), doc/design_review.rst (review findings and their tests), and the
run records in runs/.
