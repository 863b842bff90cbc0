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
(runs/ninth_pass.rst), leaves no SRAM pin over the antenna ratio and 63 nets in all (187 on release 1.0), with DRC
and LVS clean and 0.36% of static drop, but misses setup by 0.251 ns on one path into a bank's read select, one pin
each of slew and capacitance, and the clock tree's skew and insertion, and its ECO revision stops in the ECO stage,
so it is not released. The trials that led to it are in runs/pin_row_trials.rst. The RTL is frozen (commit 1121984,
runs/rtl_freeze.rst). The floorplan stands the reciprocal slices in the middle macro row between the two coding
lanes, the banks in two columns at the west, and a 170 µm east column for the stream pins and both reverse buffers'
write ports (runs/floorplan_study.rst). The figures below name the run that gave each.

## Targets and results

Release 1.0's figures come from the eighth pass (equal to the sixth), and the ninth pass's from the routed
pin-row floorplan (runs/ninth_pass.rst), base revision, where sign-off's groups were run on it.

| Target (the specification's) | Release 1.0, base | Release 1.0, ECO revision | Ninth pass, base |
|---|---|---|---|
| Core clock 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV | met: +0.055 ns | met: +0.061 ns | not met: -0.251 ns on two endpoints, bank 3's `csb1` |
| Hold 50 ps at ss and ff | met: +0.384 ns at ss, +0.144 ns at tt, +0.051 ns at ff | met: +0.388, +0.144, +0.052 ns | met: +0.268, +0.097, +0.054 ns |
| Setup uncertainty 400 ps (ring 1.5 ns), hold 50 ps | in the SDC of both modes; sign-off's sdc and corners checks pass | the same | the same |
| Port budgets (symbols 5.3 ns, records 6.0 ns, return and coded words 6.7 ns, ring 20 ns) | met; port-register skew 0.152 ns at ss against 0.5 ns | met; 0.155 ns | met; 0.219 ns |
| A register within 100 µm of each stream port (the specification's budgets) | 160 of 232 ports have none | the same | 156 of 218 have none (`make check-ports`) |
| Clock skew 0.5 ns and insertion 3.0 ns (the specification's clocking section) | skew 0.320 ns met; insertion 3.106 ns at ss not met | tree frozen from the base | not met: skew 0.558 ns, insertion 3.440 ns at ss; ff passes |
| Modes: functional, scan shift at 20 MHz | both timed at ss, tt and ff; shift setup +19.21 ns at ss; scan shift check passes | the same | both timed; shift setup +19.29 ns at ss |
| Slew, capacitance, fanout | met at ss, tt and ff | met at ss, tt and ff | not met: one pin of slew at its limit of 1.5 ns (`pin_buffer_356/A`), one of capacitance (40.59 against 40.29 fF) |
| About 34,000 cells, lane count set by trial synthesis | 32,630 synthesized cells with two lanes; 37,386 placed | 31,645 synthesized; 37,541 placed | 33,872 synthesized; 40,335 placed |
| Rectangle about 1.4:1 at 48% starting utilization | die 2,501.9 x 1,721.8 µm (1.45:1, 4.31 mm² against the bound of 4.4), 48.98% | the same outline | the same outline; 48.10% over the placer's rows, 46.02% with the pin rows |
| Pins: symbols west, streams east, ring north | met, by the floorplan check | unchanged | met, by the floorplan check |
| Signals on met1 to met4, met5 power only | met; sign-off's routing check passes | met | met |
| Routing, DRC, LVS | 0 router violations, DRC and LVS clean with the kit's decks | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean with the kit's decks |
| Static IR drop at most 2% per rail | 0.79% (14.1 mV) at the workload's 125.5 mW | 0.79% (14.2 mV) at 125.9 mW | 0.36% (6.6 mV) at the workload's 129.1 mW |
| Antennas | 187 nets over the ratio (147 SRAM pins) | 187 nets | 63 nets, no SRAM pin |
| At least 0.7 symbols per cycle per lane | 0.7294 (testbench workload run); model 0.7301 | 0.7294 | RTL unchanged |
| Revision 2 as an ECO: at most 300 cells added or moved, frozen floorplan, pins, grid and tree | n/a | 209 added or moved (203 added, 6 moved; 12 resized and 55 removed beside them), frozen items hold, equivalent to the patched netlist, update paths +0.219 ns on extracted parasitics | the ECO stage stops in its last repair, which moved one unchanged cell |

The ninth pass's ECO revision stopped in the ECO stage (runs/ninth_pass.rst), so it has no column yet.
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
(doc/design_review.rst, findings C1 to C8, P1 to P6, E1, V1 to V7 and N1 to N9). On the sixth pass, a `make signoff` from a clean clone,
both revisions pass every sign-off check but antennas: setup and hold in both modes at every corner, slew,
capacitance and fanout, DRC and LVS with the kit's decks, routing, crossings, IR drop, port budgets and
port-register skew, and for the ECO revision equivalence, the frozen items and the cell limit. The project's own
four-state reset, starting utilization and scan shift checks pass in the same run.

Release 1.0 stays buildable from its own commit: `git checkout e278933` and `make signoff THREADS=4 ROUTE_THREADS=6`
rebuild its databases (the flow of commit 1d8731b). Main's flow is the pin-row floorplan.

Open:

- Antennas. Release 1.0 left 187 nets over the ratio, 147 of whose 206 pins were SRAM inputs. The pin-row floorplan
  drives every SRAM signal input from a cell of its own (`buf_8` with a diode, or a tie cell) within reach of the pin,
  and on the ninth pass no SRAM pin is over the ratio; 63 nets are (runs/ninth_pass.rst). 26 of their gates are hold
  delay cells that hold repair put straight on the symbol ports, 34 to 63 µm from their pins at the densest end of the
  upper channel, where a port's wire has no diffusion and the diode rounds found no free site. A second antenna round
  on the same routed wires left 36 nets. The next step is a diode of its own at every input port, placed by the pin
  step. The attempts so far: repair_antennas at global routing, the locked round after routing, diodes beside the
  gates (release 1.0), and the pin rows and pin cells (ninth pass).
- Setup on the ninth pass: -0.251 ns on two endpoints of one path, from the issue logic to bank 3's read select
  `csb1`, which stands on the bank's east side about 1,000 µm from the model and now passes a pin buffer. One pin of
  slew stands at its limit (`pin_buffer_356/A`, 1.5 ns) and one of capacitance 0.3 fF over (`u_lane0/_13400_/Y`).
  The ninth pass's global route also missed the bar that detailed routing should start from (overflow 760 and
  -0.753 ns, against 194 and -0.231 ns on the eighth pass), most of the overflow where the upper channel meets the
  east column.
- Clock insertion and skew (review C5, P3, V4): 3.106 ns at ss against 3.0 ns on release 1.0, with skew 0.320 ns
  passing. On the ninth pass the tree is later and wider, 3.440 ns and 0.558 ns at ss, with bank 3's clock 0.66 ns
  off its planned advance: its spokes stand up to 60 µm from the root, which let the router finish beside the root
  (review V6) and made the tree stage's mean 0.17 ns later. The clock pin stands 533 µm below the first row, and
  its wire to the root took 0.37 ns on the fifth pass. Three attempts missed: spokes of 8 leaves in place of 16 made the
  tree later (runs/sixth_pass.rst); the root in a row island beside the pin took 0.24 ns off every register, but the
  padding tuned on the last global route left the routed registers between 2.448 and 3.296 ns (skew 0.848 ns), and
  routed re-tuning did not recover it; relays ahead of distant leaves made the tree later (runs/seventh_pass.rst). The
  specification's clocking section gives what the limit protects at the chip level.
- Port registers (F9, P4, V5). On release 1.0, 160 of the 232 stream ports that end on a register have none within
  100 µm. Fixed beside their pins before global placement (runs/pin_row_trials.rst, trials s9a and vB), they drew the
  stream units and the lanes' ends to the die edges, made the tree 0.3 to 0.45 ns later and doubled the overflow at the
  west end, so the flow leaves them to the placer; `make check-ports` measures the rule on the final database. The
  ready inputs and the symbol controls have no register of their own by the RTL.
- Equivalence to the RTL. Sign-off's rtl check is a full proof except for six registers: on the ninth pass it proves
  2,836 of 2,842 registers' next states and leaves the record packer's bit-22 registers (`pending_record[22]`,
  `queue[0..4][22]`, which load only zeros) to 64 random runs of 20,000 cycles with no difference. On release 1.0 it
  left 17, eleven of them the upper sum bits of both lanes' quotient-by-gap product, which synthesis had mapped to a
  Booth multiplier; the synthesis script no longer asks for Booth encoding (review V7). The ECO database's equivalence
  to the patched netlist is a full proof.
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
| `make detail_place` | synthesis, floorplan with the pin rows, scan, power grid, the pin step (`make pin_cells`: a cell of its own at every SRAM signal input), global and detailed placement under build/ |
| `make global_route` | the flow on to the clock tree (`make cts`) and global routing with two rounds of repair on its parasitics, diodes beside the gates that its routes leave over the antenna ratio, and the tree's padding tuned on the final route |
| `make detail_route`, `make repair_route`, `make repair_route2`, `make repair_route3`, `make antenna`, `make closure`, `make finish`, `make gds`, `make views` | detailed routing with extraction, three rounds of repair of slew, setup and hold on the routed database with rerouting of the changed nets, each on the parasitics extracted after the one before, the third also padding the clock leaves whose registers are clocked more than 0.4 ns before the registers' mean, each splitting the nets still over the slew limit on their routed wires, two rounds of diodes beside the gates still over the antenna ratio on the routed wires, with every other cell locked (`ANTENNA_ROUNDS=N` sets the rounds, 0 to report only), then larger cells for the gates that found no site for a diode, a last repair stage that sizes up the drivers still over a slew or capacitance limit and gives the gates still over the antenna ratio more diodes, fill and the final database, the GDS, and the hand-off views (LEF, Liberty and SPEF at ss, tt and ff, each corner in a session of its own, netlists, and each mode's SDC written from the final database) under build/final |
| `make signoff` | everything from a clean checkout to the views of both revisions, then `signoff run` on the base and on the ECO revision, the project's own checks and the scan shift through the ECO database (hours; outside CI). Placement runs at `THREADS` (4, at which its results repeat) and the router at `ROUTE_THREADS` (8); with `DETAIL_ROUTE_ITERATIONS=N` the router stops after iteration N, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make power-sources` | rewrites signoff/power_sources.toml (generated) from the grid database after a floorplan change |
| `make own-checks` | the project's own checks: four-state reset, starting utilization (over the placer's rows and over all rows), scan shift, port registers within 100 µm of their pins (`make check-ports`), clock skew and insertion |
| `make eco-tree`, `make eco-synth` | the revision-2 tree under build/eco/tree (copies of rtl/, tb/, tests/cases/ and design.json with eco/rtl.patch and then every other patch in eco/ applied), and its synthesis by the flow's own script into build/eco/synth |
| `make eco-function` | sign-off's design, bench, coverage and mutant checks on that tree, as revision eco of signoff/rans_enc.toml (`-D revision=eco`, run name rans_enc-eco) |
| `make eco` | the revision-2 ECO on the routed base database (build/route, with the SPEF of build/closure): the changed cones of the patched netlist copied in, the new cells placed around the locked ones and sized up where their paths need it, the changed nets routed, repaired on their extracted parasitics and routed again, one antenna round on the ECO's own nets, a last repair on the extracted final wires, and fill put back, into build/eco (database, DEF, netlists, SPEF) |
| `make eco-views` | the ECO revision's hand-off views under build/eco/final, by the base's scripts |
| `make eco-gds`, `make eco-timing` | the ECO revision's GDS, and setup and hold of the base and the ECO in both modes at ss and ff on extracted parasitics, with the bank-read-to-update paths |
| `make eco-trial` | the same takeover, placement and repair on an unrouted base (`ECO_TRIAL_BASE`, the global route's by default), timed on global-route parasitics, into build/eco/trial |
| `make check-proofs` | the proofs for the surviving mutants (tests/formal, SymbiYosys with z3 and ABC), about 2.5 minutes |
| `make report` | placed timing in the functional mode at the slow corner |
| `make route-trial` | placed timing and a global route trial for congestion |
| `make report-growth` | standard-cell area of a stage database (`CHECK_DB`, the global route's by default) against the synthesized netlist, by kind and by unit, with the density of the lane fences (runs/cell_growth.rst) |
| `make report-channels` | for each channel, gap and edge column of the macro placement, the nets that must cross it at its fullest cut against the tracks it offers after the layer adjustments and supply straps, beside the route guides' own crossings (`CHECK_DB`, the global route's by default; runs/channel_widths.rst) |
| `make check-floorplan` | floorplan and scan targets on the placed database, with the pin rows and each SRAM input's distance to its driver |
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
