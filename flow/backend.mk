# Clock tree and routing stages

.PHONY: cts global_route
cts: $(BUILD)/cts/$(TOP).odb
global_route: $(BUILD)/global_route/$(TOP).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/detail_place/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/cts.tcl flow/clock_tree.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

$(BUILD)/global_route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/global_route.tcl flow/antennas.tcl flow/clock_tree.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/global_route/$(TOP).odb: $(BUILD)/global_route/inputs.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route/global_route.log

# Detailed routing, repair, fill, GDS and the hand-off views

.PHONY: detail_route antenna closure repair_route repair_route2 repair_route3 finish gds views signoff signoff-run
detail_route: $(BUILD)/detail_route/$(TOP).odb
antenna: $(BUILD)/antenna/$(TOP).odb
closure: $(BUILD)/closure/$(TOP).odb
repair_route: $(BUILD)/repair_route/$(TOP).odb
repair_route2: $(BUILD)/repair_route2/$(TOP).odb
repair_route3: $(BUILD)/repair_route3/$(TOP).odb
finish: $(BUILD)/route/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

RCX_RULES := $(foreach side,max min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(side).calibre)

# A trial with DETAIL_ROUTE_ITERATIONS set changes the stamp, so that the full route runs again after it
$(BUILD)/detail_route/inputs.sha: $(BUILD)/global_route/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS)" $< flow/detail_route.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/detail_route/$(TOP).odb: $(BUILD)/detail_route/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/detail_route/detail_route.log
$(BUILD)/detail_route/slow.spef $(BUILD)/detail_route/fast.spef: $(BUILD)/detail_route/$(TOP).odb ;

# Repair on the routed database reads the SPEF files of the stage before it and counts DETAIL_ROUTE_ITERATIONS
# as detail_route does
$(BUILD)/repair_route/inputs.sha: $(BUILD)/detail_route/$(TOP).odb $(BUILD)/detail_route/slow.spef $(BUILD)/detail_route/fast.spef FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS)" $< $(BUILD)/detail_route/slow.spef $(BUILD)/detail_route/fast.spef flow/repair_route.tcl flow/antennas.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/repair_route/$(TOP).odb: $(BUILD)/repair_route/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/repair_route.tcl 2>&1 | tee $(BUILD)/repair_route/repair_route.log
$(BUILD)/repair_route/slow.spef $(BUILD)/repair_route/fast.spef: $(BUILD)/repair_route/$(TOP).odb ;

# A second round of repair on the parasitics extracted after the first round's reroute
$(BUILD)/repair_route2/inputs.sha: $(BUILD)/repair_route/$(TOP).odb $(BUILD)/repair_route/slow.spef $(BUILD)/repair_route/fast.spef FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS)" $< $(BUILD)/repair_route/slow.spef $(BUILD)/repair_route/fast.spef flow/repair_route.tcl flow/antennas.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/repair_route2/$(TOP).odb: $(BUILD)/repair_route2/inputs.sha
	REPAIR_ROUND=2 THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/repair_route.tcl 2>&1 | tee $(BUILD)/repair_route2/repair_route.log
$(BUILD)/repair_route2/slow.spef $(BUILD)/repair_route2/fast.spef: $(BUILD)/repair_route2/$(TOP).odb ;

# A third round, which also trims the early clock leaves
$(BUILD)/repair_route3/inputs.sha: $(BUILD)/repair_route2/$(TOP).odb $(BUILD)/repair_route2/slow.spef $(BUILD)/repair_route2/fast.spef FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS)" $< $(BUILD)/repair_route2/slow.spef $(BUILD)/repair_route2/fast.spef flow/repair_route.tcl flow/clock_tree.tcl flow/antennas.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/repair_route3/$(TOP).odb: $(BUILD)/repair_route3/inputs.sha
	REPAIR_ROUND=3 THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/repair_route.tcl 2>&1 | tee $(BUILD)/repair_route3/repair_route.log

# Antenna repair last, on every routed wire, rerouted ones too
$(BUILD)/antenna/inputs.sha: $(BUILD)/repair_route3/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS) $(ANTENNA_ROUNDS)" $< flow/antenna.tcl flow/antennas.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/antenna/$(TOP).odb: $(BUILD)/antenna/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD)/antenna/antenna.log
$(BUILD)/antenna/slow.spef $(BUILD)/antenna/fast.spef: $(BUILD)/antenna/$(TOP).odb ;

# Last repairs of slew, capacitance and antennas on the routed database
$(BUILD)/closure/inputs.sha: $(BUILD)/antenna/$(TOP).odb $(BUILD)/antenna/slow.spef $(BUILD)/antenna/fast.spef FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(ROUTE_THREADS)" $< $(BUILD)/antenna/slow.spef $(BUILD)/antenna/fast.spef flow/closure.tcl flow/antennas.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/closure/$(TOP).odb: $(BUILD)/closure/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/closure.tcl 2>&1 | tee $(BUILD)/closure/closure.log
$(BUILD)/closure/slow.spef $(BUILD)/closure/fast.spef: $(BUILD)/closure/$(TOP).odb ;

# The finish stage writes its database last, after the DEF and the netlists
ifeq ($(LAYOUT_BASE),)
$(BUILD)/route/inputs.sha: $(BUILD)/closure/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/finish.tcl flow/open.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/route/finish.log
else

# Mend the base tree's final database by the ECO stage, with the cones of this tree's synthesized netlist
$(BUILD)/route/inputs.sha: base-route $(BUILD)/synth/$(TOP).v FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(LAYOUT_BASE) $(MEND_UNITS)" $(BASE_BUILD)/route/$(TOP).odb $(BASE_BUILD)/closure/slow.spef \
	    $(BASE_BUILD)/closure/fast.spef $(BUILD)/synth/$(TOP).v $(ECO_SCRIPTS) $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	ECO_BASE=$(BASE_BUILD)/route/$(TOP).odb ECO_SPEF=$(BASE_BUILD)/closure ECO_NETLIST=$(BUILD)/synth/$(TOP).v \
	    ECO_OUT=$(BUILD)/route ECO_STAGE=mend ECO_PROVE="$(MEND_UNITS)" setarch $(shell uname -m) -R $(OPENROAD) flow/eco.tcl 2>&1 | \
	    tee $(BUILD)/route/mend.log
endif
$(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).v $(BUILD)/route/$(TOP)_power.v: $(BUILD)/route/$(TOP).odb ;

# GDS from the final DEF, with the kit's cell and SRAM layouts
PYTHON_EXE ?= python3
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>/dev/null)
$(BUILD)/final/gds.sha: $(BUILD)/route/$(TOP).def FORCE
	@flow/stamp.sh $@ "$(KLAYOUT_VERSION)" $< flow/stream.py $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds.sha
	$(PYTHON_EXE) flow/stream.py --def $(BUILD)/route/$(TOP).def --top $(TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(STREAM_LEFS) --cell-gds $(CELL_GDS) --macro-gds $(SRAM_GDS) --out $@ 2>&1 | tee $(BUILD)/final/stream.log

# Abstract view
$(BUILD)/final/abstract.sha: $(BUILD)/route/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/abstract.tcl $(COMMON)
$(BUILD)/final/$(TOP).lef: $(BUILD)/final/abstract.sha
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/final/abstract.log

# Liberty and SPEF of each corner, each in a session of its own; the SPEF is written before the Liberty
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).sha)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef)
$(VIEW_STAMPS): $(BUILD)/final/$(TOP)_%.sha: $(BUILD)/route/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $*" $< flow/views.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(VIEW_LIBS): $(BUILD)/final/$(TOP)_%.lib: $(BUILD)/final/$(TOP)_%.sha
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/final/views_$*.log
$(VIEW_SPEFS): $(BUILD)/final/$(TOP)_%.spef: $(BUILD)/final/$(TOP)_%.lib ;

# Netlists and constraints
# Each mode's constraints are written from the final database, with the port budgets' reference registers
# resolved, so that the hand-off SDC reads without the project's scripts.
FINAL_NETLISTS := $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP)_power.v
FINAL_CONSTRAINTS := $(BUILD)/final/func.sdc $(BUILD)/final/shift.sdc
$(FINAL_NETLISTS): $(BUILD)/final/%: $(BUILD)/route/%
	mkdir -p $(@D)
	cp $< $@
$(BUILD)/final/sdc_%.sha: $(BUILD)/route/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $*" $< flow/sdc.tcl $(CONSTRAINTS) $(COMMON)
$(FINAL_CONSTRAINTS): $(BUILD)/final/%.sdc: $(BUILD)/final/sdc_%.sha
	MODE=$* $(OPENROAD) flow/sdc.tcl 2>&1 | tee $(BUILD)/final/sdc_$*.log

VIEWS := $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(FINAL_NETLISTS) $(FINAL_CONSTRAINTS)
views: $(VIEWS)

# Sign-off of both revisions, the project's own checks and the one-lane bench
# The ECO revision is built from the base of the same build (eco/eco.mk adds its views to the prerequisites).
# The second make runs every check with -k, so that each runs even when another fails and the target fails if
# any does. Under make -n it only prints them. The configuration names files under build/, so another
# build folder is refused rather than judged by stale files.
signoff: $(VIEWS)
	@if [ "$(abspath $(BUILD))" != "$(CURDIR)/build" ]; then \
	    echo "signoff: $(SIGNOFF_CONFIG) reads build/, not $(BUILD)"; \
	    exit 1; \
	fi
	$(MAKE) --no-print-directory -k signoff-run own-checks test-one-lane eco-signoff-run eco-check-scan

# Sign-off alone, on the files as they are
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moves the main figures.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
