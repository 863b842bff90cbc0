# Revision-2 ECO tree and synthesis

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree

# Frozen files that the tree copies
ECO_FROZEN := design.json $(wildcard rtl/* tb/* tests/cases/*)

# RTL patch first, then the others by name
ECO_PATCHES := $(wildcard eco/rtl.patch) $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))

.PHONY: eco-tree eco-synth eco-function eco-clean
eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO_DIR)/synth/$(TOP).v

# Copy the frozen files and apply every patch, again when either changes
$(ECO_DIR)/tree.sha: FORCE
	@flow/stamp.sh $@ "$(ECO_PATCHES)" $(ECO_FROZEN) $(ECO_PATCHES) eco/design_paths.py
$(ECO_TREE)/design.json: $(ECO_DIR)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb design.json $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-tree: applying $$patch"; \
	    patch -d $(ECO_TREE) -p1 --fuzz=0 --force --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO_TREE)

# Patched RTL in the order of the tree's design.json, read once the tree is made
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))')

# The flow's scripts read the SRAM Liberty under their own build folder, so the ECO build keeps copies of the
# run-time views.
ECO_SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(ECO_DIR)/lib/$(master).lib)
$(ECO_DIR)/lib/%.lib: $(BUILD)/lib/%.lib
	mkdir -p $(@D)
	cp $< $@

# Synthesize the patched RTL with the ECO's own script, which maps the model for area
$(ECO_DIR)/synth/inputs.sha: $(ECO_TREE)/design.json $(ECO_SRAM_LIBS) $(SRAM_LEFS) FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(ECO_RTL_FILES)" $(ECO_RTL_FILES) eco/synth.tcl $(COMMON)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	@echo "eco-synth: $(words $(ECO_RTL_FILES)) RTL files from $(ECO_TREE)"
	TMPDIR=/tmp BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO_DIR)/synth/synth.log -c eco/synth.tcl
	@grep -E "cells$$|Chip area" $(ECO_DIR)/synth/$(TOP).stat.txt

# Bench and function checks on the tree, as revision eco of the sign-off configuration
eco-function: $(ECO_TREE)/design.json
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -D eco_build=$(ECO_DIR) --only design,bench,coverage,mutants \
	    -j $(THREADS) --out $(ECO_DIR)/signoff/function

# ECO on the base's routed database
# ECO_BASE and ECO_SPEF name another base and its extracted parasitics. DETAIL_ROUTE_ITERATIONS bounds the
# router for a base whose own route is unfinished, and make counts it in the stamp.
ECO_BASE ?= $(BUILD)/route/$(TOP).odb
ECO_SPEF ?= $(BUILD)/closure
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_cones.py flow/legalize.tcl flow/antennas.tcl

.PHONY: eco eco-gds eco-timing eco-trial
eco: $(ECO_DIR)/$(TOP).odb
eco-gds: $(ECO_DIR)/$(TOP).gds

ifeq ($(LAYOUT_BASE),)
$(ECO_DIR)/inputs.sha: $(ECO_BASE) $(ECO_SPEF)/slow.spef $(ECO_SPEF)/fast.spef $(ECO_DIR)/synth/$(TOP).v FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(DETAIL_ROUTE_ITERATIONS) $(ANTENNA_ROUNDS)" $(ECO_BASE) $(ECO_SPEF)/slow.spef $(ECO_SPEF)/fast.spef \
	    $(ECO_DIR)/synth/$(TOP).v $(ECO_SCRIPTS) $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	ECO_BASE=$(ECO_BASE) ECO_SPEF=$(ECO_SPEF) setarch $(shell uname -m) -R $(OPENROAD) flow/eco.tcl 2>&1 | \
	    tee $(ECO_DIR)/eco.log
else

# Mend the base tree's ECO revision as the base, with the cones of the patched netlist
# The mended units take the base synthesis's mapping, so that both revisions get the same cells at the same
# places, and the ECO revision still differs from the base by revision 2's cells alone.
$(ECO_DIR)/mend/$(TOP).v: $(ECO_DIR)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v eco/mend_netlist.py
	mkdir -p $(@D)
	python3 eco/mend_netlist.py --base $(BUILD)/synth/$(TOP).v --revision $(ECO_DIR)/synth/$(TOP).v \
	    --instances $(MEND_UNITS) --out $@
$(ECO_DIR)/inputs.sha: base-eco $(ECO_DIR)/mend/$(TOP).v FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(LAYOUT_BASE) $(MEND_UNITS)" $(BASE_BUILD)/eco/$(TOP).odb $(BASE_BUILD)/eco/slow.spef \
	    $(BASE_BUILD)/eco/fast.spef $(ECO_DIR)/mend/$(TOP).v $(ECO_SCRIPTS) $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	ECO_BASE=$(BASE_BUILD)/eco/$(TOP).odb ECO_SPEF=$(BASE_BUILD)/eco ECO_NETLIST=$(ECO_DIR)/mend/$(TOP).v \
	    ECO_OUT=$(ECO_DIR) ECO_STAGE=mend ECO_PROVE="$(MEND_UNITS)" setarch $(shell uname -m) -R $(OPENROAD) flow/eco.tcl 2>&1 | \
	    tee $(ECO_DIR)/mend.log
endif
$(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP)_power.v $(ECO_DIR)/slow.spef $(ECO_DIR)/fast.spef: $(ECO_DIR)/$(TOP).odb ;

# GDS of the ECO revision
$(ECO_DIR)/gds.sha: $(ECO_DIR)/$(TOP).def FORCE
	@flow/stamp.sh $@ "$(KLAYOUT_VERSION)" $< flow/stream.py $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/gds.sha
	$(PYTHON_EXE) flow/stream.py --def $(ECO_DIR)/$(TOP).def --top $(TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(STREAM_LEFS) --cell-gds $(CELL_GDS) --macro-gds $(SRAM_GDS) --out $@ 2>&1 | tee $(ECO_DIR)/stream.log

# Hand-off views of the ECO revision, as the base's and by the same scripts
ECO_VIEW_DIR := $(ECO_DIR)/final
ECO_VIEW_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).sha)
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib)
ECO_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).spef)
$(ECO_VIEW_STAMPS): $(ECO_VIEW_DIR)/$(TOP)_%.sha: $(ECO_DIR)/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $*" $< flow/views.tcl $(CONSTRAINTS) $(COMMON) $(RCX_RULES)
$(ECO_VIEW_LIBS): $(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_VIEW_DIR)/$(TOP)_%.sha
	CORNER=$* VIEW_DB=$(ECO_DIR)/$(TOP).odb VIEW_DIR=$(ECO_VIEW_DIR) $(OPENROAD) flow/views.tcl 2>&1 | \
	    tee $(ECO_VIEW_DIR)/views_$*.log
$(ECO_VIEW_SPEFS): $(ECO_VIEW_DIR)/$(TOP)_%.spef: $(ECO_VIEW_DIR)/$(TOP)_%.lib ;

$(ECO_VIEW_DIR)/abstract.sha: $(ECO_DIR)/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/abstract.tcl $(COMMON)
$(ECO_VIEW_DIR)/$(TOP).lef: $(ECO_VIEW_DIR)/abstract.sha
	VIEW_DB=$(ECO_DIR)/$(TOP).odb VIEW_DIR=$(ECO_VIEW_DIR) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(ECO_VIEW_DIR)/abstract.log

ECO_VIEW_CONSTRAINTS := $(ECO_VIEW_DIR)/func.sdc $(ECO_VIEW_DIR)/shift.sdc
$(ECO_VIEW_DIR)/sdc_%.sha: $(ECO_DIR)/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS) $*" $< flow/sdc.tcl $(CONSTRAINTS) $(COMMON)
$(ECO_VIEW_CONSTRAINTS): $(ECO_VIEW_DIR)/%.sdc: $(ECO_VIEW_DIR)/sdc_%.sha
	MODE=$* VIEW_DB=$(ECO_DIR)/$(TOP).odb VIEW_DIR=$(ECO_VIEW_DIR) $(OPENROAD) flow/sdc.tcl 2>&1 | \
	    tee $(ECO_VIEW_DIR)/sdc_$*.log

ECO_VIEW_COPIES := $(ECO_VIEW_DIR)/$(TOP).gds $(ECO_VIEW_DIR)/$(TOP).v $(ECO_VIEW_DIR)/$(TOP)_power.v
$(ECO_VIEW_COPIES): $(ECO_VIEW_DIR)/%: $(ECO_DIR)/%
	mkdir -p $(@D)
	cp $< $@

ECO_VIEWS := $(ECO_VIEW_COPIES) $(ECO_VIEW_DIR)/$(TOP).lef $(ECO_VIEW_LIBS) $(ECO_VIEW_SPEFS) $(ECO_VIEW_CONSTRAINTS)
.PHONY: eco-views eco-signoff-run eco-check-scan
eco-views: $(ECO_VIEWS)
signoff: $(ECO_VIEWS)

# Sign-off of the ECO revision against the base of the same build, and the scan shift through its chains
eco-signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -D eco_build=$(ECO_DIR) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)-eco
eco-check-scan:
	python3 checks/scan.py --db $(ECO_DIR)/$(TOP).odb --stitch-log $(STITCH_LOG) \
	    --out $(CHECK_RESULTS)/scan-eco

# Timing of the base and the ECO in both modes on their extracted parasitics
# The target builds nothing, so that it can read another run's databases.
ECO_MODES := func shift
eco-timing:
	mkdir -p $(ECO_DIR)/timing
	@for mode in $(ECO_MODES); do \
	    TIMING_DB=$(ECO_BASE) TIMING_SPEF=$(ECO_SPEF) MODE=$$mode LABEL=base \
	        $(OPENROAD) flow/eco_timing.tcl > $(ECO_DIR)/timing/base_$$mode.log 2>&1 || exit 1; \
	    TIMING_DB=$(ECO_DIR)/$(TOP).odb TIMING_SPEF=$(ECO_DIR) MODE=$$mode LABEL=eco \
	        $(OPENROAD) flow/eco_timing.tcl > $(ECO_DIR)/timing/eco_$$mode.log 2>&1 || exit 1; \
	done
	@grep -h "^eco_timing:" $(ECO_DIR)/timing/*.log

# Trial ECO on a placed, unrouted base, timed on global-route parasitics
# It applies the same cone takeover and placement to ECO_TRIAL_BASE and writes only its database, under
# $(ECO_DIR)/trial.
ECO_TRIAL_BASE ?= $(BUILD)/global_route/$(TOP).odb
eco-trial: $(ECO_DIR)/synth/$(TOP).v
	mkdir -p $(ECO_DIR)/trial
	ECO_TRIAL=1 ECO_BASE=$(ECO_TRIAL_BASE) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/trial/eco_trial.log

clean: eco-clean
eco-clean:
	rm -rf $(ECO_DIR)
