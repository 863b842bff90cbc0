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

# Synthesize the patched RTL with the flow's own script
$(ECO_DIR)/synth/inputs.sha: $(ECO_TREE)/design.json $(ECO_SRAM_LIBS) $(SRAM_LEFS) FORCE
	@flow/stamp.sh $@ "$(TOOLS) $(ECO_RTL_FILES)" $(ECO_RTL_FILES) flow/synth.tcl $(COMMON)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	@echo "eco-synth: $(words $(ECO_RTL_FILES)) RTL files from $(ECO_TREE)"
	TMPDIR=/tmp BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO_DIR)/synth/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(ECO_DIR)/synth/$(TOP).stat.txt

# Bench and function checks on the tree, as revision eco of the sign-off configuration
eco-function: $(ECO_TREE)/design.json
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -D eco_build=$(ECO_DIR) --only design,bench,coverage,mutants \
	    -j $(THREADS) --out $(ECO_DIR)/signoff/function

clean: eco-clean
eco-clean:
	rm -rf $(ECO_DIR)
