# Project checks outside sign-off

.PHONY: own-checks check-scan check-xreset check-utilization check-ports check-clocks check-proofs
CHECK_RESULTS := $(BUILD)/checks

# Scan shift through every chain of the final netlist
SCAN_DB ?= $(BUILD)/route/$(TOP).odb
STITCH_LOG ?= $(BUILD)/global_place/global_place.log
UTILIZATION_DB ?= $(BUILD)/floorplan/$(TOP).odb
check-scan:
	python3 checks/scan.py --db $(SCAN_DB) --stitch-log $(STITCH_LOG) --out $(CHECK_RESULTS)/scan

# No unknown control output after reset, on the RTL and the synthesized netlist
check-xreset: $(BUILD)/synth/$(TOP).v
	python3 checks/xreset.py --netlist $< --out $(CHECK_RESULTS)/xreset

# Starting utilization of the floorplan
check-utilization: $(UTILIZATION_DB)
	CHECK_DB=$< $(OPENROAD) checks/utilization.tcl

# A register within reach of every stream port that ends on one
PORTS_DB ?= $(BUILD)/route/$(TOP).odb
check-ports:
	CHECK_DB=$(PORTS_DB) $(OPENROAD) checks/ports.tcl

# Clock skew and insertion delay at each corner and mode, each in its own session
CLOCKS_DB ?= $(BUILD)/route/$(TOP).odb
check-clocks:
	@failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        CHECK_DB=$(CLOCKS_DB) MODE=$$mode CORNER=$$corner $(OPENROAD) checks/clocks.tcl || failed=$$((failed + 1)); \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# Proofs for the surviving mutants of sign-off's mutant check, on the RTL (runs/mutant_proofs.rst)
check-proofs:
	OUT=$(abspath $(CHECK_RESULTS))/proofs tests/formal/run.sh

# Every check, each run even when another fails
own-checks:
	@failed=0; \
	for check in check-xreset check-utilization check-scan check-ports check-clocks; do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]
