# Clock tree and routing stages

.PHONY: cts global_route
cts: $(BUILD)/cts/$(TOP).odb
global_route: $(BUILD)/global_route/$(TOP).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/detail_place/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/cts.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

$(BUILD)/global_route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" $< flow/global_route.tcl flow/open_corners.tcl flow/legalize.tcl $(CONSTRAINTS) $(COMMON)
$(BUILD)/global_route/$(TOP).odb: $(BUILD)/global_route/inputs.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route/global_route.log
