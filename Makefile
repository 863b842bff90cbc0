# rans_enc implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP ?= rans_enc
THREADS ?= 4
# The router runs apart from the placement stages, whose results depend on the thread count
ROUTE_THREADS ?= 8
BUILD ?= build
# Two antenna rounds after routing: on a copy of the ninth pass's route a second round put 29 diodes on 18 nets
# and the router ended clean, where on the sixth pass, before the pin rows, it stuck at 394 violations
ANTENNA_ROUNDS ?= 2
export BUILD THREADS ANTENNA_ROUNDS

# RTL in the order of design.json, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)
export RTL_FILES

# Kit views, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_VIEWS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(PLATFORM_DIR)/make_tracks.tcl $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

# Run-time SRAM Liberty without the 40 ps pin slew limit
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(BUILD)/lib/$(master).lib)
$(BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time SRAM LEF with an antenna gate area on every input pin
# The kit's LEF states none, so the router could leave long single-layer wires on the SRAM inputs that the
# layout rules forbid; the area of a small gate makes antenna repair protect them.
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(BUILD)/lef/$(master).lef)
$(BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

COMMON := flow/settings.tcl flow/checks.tcl flow/reserve.tcl flow/stamp.sh $(KIT_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/electrical.tcl
TOOLS := $(shell yosys -V) $(shell openroad -version 2>/dev/null | head -1)
OPENROAD := openroad -no_init -exit

# Run-time copies of the SRAM views
sram-views: $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: all sram-views synth floorplan scan grid pin_cells global_place detail_place ci test-one-lane early check-floorplan image report route-trial report-growth report-channels report-banks power-sources clean FORCE
all: detail_place
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
grid: $(BUILD)/grid/$(TOP).odb
pin_cells: $(BUILD)/pin_cells/$(TOP).odb
global_place: $(BUILD)/global_place/$(TOP).odb
detail_place: $(BUILD)/detail_place/$(TOP).odb

# Each stage runs when the stamp of its inputs changes
$(BUILD)/synth/inputs.sha: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(RTL_FILES)" $(RTL_FILES) flow/synth.tcl $(COMMON)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(BUILD)/synth/$(TOP).stat.txt

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pin_rows.tcl flow/pin_queries.tcl flow/pins.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/scan.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log

$(BUILD)/grid/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/grid.tcl $(COMMON)
$(BUILD)/grid/$(TOP).odb: $(BUILD)/grid/inputs.sha
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/grid/grid.log

$(BUILD)/pin_cells/inputs.sha: $(BUILD)/grid/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/pin_cells.tcl flow/pin_queries.tcl flow/open.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/pin_cells/$(TOP).odb: $(BUILD)/pin_cells/inputs.sha
	$(OPENROAD) flow/pin_cells.tcl 2>&1 | tee $(BUILD)/pin_cells/pin_cells.log

$(BUILD)/global_place/inputs.sha: $(BUILD)/pin_cells/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/global_place.tcl flow/pin_queries.tcl flow/stitch.tcl flow/open.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/global_place/$(TOP).odb: $(BUILD)/global_place/inputs.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place/global_place.log

$(BUILD)/detail_place/inputs.sha: $(BUILD)/global_place/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/detail_place.tcl flow/open.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/detail_place/$(TOP).odb: $(BUILD)/detail_place/inputs.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place/detail_place.log

# Feed points of the supplies for the sign-off configuration, renewed after a floorplan change
power-sources: $(BUILD)/grid/$(TOP).odb
	$(OPENROAD) flow/power_sources.tcl

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(BUILD)/global_place/$(TOP).odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# Early sign-off checks of the constraints and taps on the placed design
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(BUILD)/global_place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# The bench's runs on the one-lane build, which sign-off's bench does not build
test-one-lane:
	tests/one_lane.sh

# Continuous integration: sign-off's quick groups with mutants, the one-lane bench, the flow through global
# placement with its own checks, the early checks and the floorplan targets
ci:
	flow/ci.sh

# Layout picture of the placed design
image: $(BUILD)/detail_place/$(TOP).png
$(BUILD)/detail_place/$(TOP).png: $(BUILD)/detail_place/$(TOP).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tail -3

clean:
	rm -rf $(BUILD)/lib $(BUILD)/lef $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/grid $(BUILD)/pin_cells $(BUILD)/global_place $(BUILD)/detail_place $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detail_route $(BUILD)/antenna $(BUILD)/repair_route $(BUILD)/repair_route2 $(BUILD)/repair_route3 $(BUILD)/closure $(BUILD)/route $(BUILD)/final

FORCE:

# Layouts handed off
# LAYOUT_BASE names the commit whose base and ECO revision are rebuilt and mended by the ECO stage (release 1.1,
# with the ring node's mend), and LAYOUT_BASE= builds both revisions with this tree's own flow.
LAYOUT_BASE ?= 3215d77

include flow/handoff.mk
include flow/backend.mk
include checks/checks.mk
include eco/eco.mk

# Placed timing, and a global route trial for congestion
report: $(BUILD)/detail_place/$(TOP).odb
	$(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(BUILD)/detail_place/report.log
route-trial: $(BUILD)/detail_place/$(TOP).odb
	ROUTE=1 $(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(BUILD)/detail_place/route_trial.log

# Cell growth of a stage database against the synthesized netlist, by kind and by unit
# The target builds nothing, so that it can read another run's databases. CHECK_DB names the stage database
# (the global route's unless given), and the netlist and fences are taken from the same build folder.
ifeq ($(filter command line environment,$(origin CHECK_DB)),)
report-growth: CHECK_DB = $(BUILD)/global_route/$(TOP).odb
endif
report-growth:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/report_growth.tcl

# Nets that cross each routing channel and gap of the macro placement, against the tracks there
# Like the growth report it builds nothing and reads the global route's database unless CHECK_DB is given.
ifeq ($(filter command line environment,$(origin CHECK_DB)),)
report-channels: CHECK_DB = $(BUILD)/global_route/$(TOP).odb
endif
report-channels:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/report_channels.tcl

# Clock advance and worst paths of each model bank on a routed database and its parasitics
# BANKS_DB and BANKS_SPEF name another database and the folder of its slow.spef and fast.spef.
report-banks:
	$(OPENROAD) flow/report_banks.tcl
