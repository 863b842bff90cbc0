# Hand-off layouts

# The base tree is unpacked once, since its folder is named after the commit. Its make runs with the settings
# of release 1.1's build, whose placement stages repeat exactly at these thread counts, and without this
# tree's exported file list.
ifneq ($(LAYOUT_BASE),)
BASE_TREE := $(BUILD)/base_$(LAYOUT_BASE)
BASE_BUILD := $(BASE_TREE)/build
BASE_MAKE := env -u RTL_FILES $(MAKE) --no-print-directory -C $(BASE_TREE) BUILD=build THREADS=4 ROUTE_THREADS=8 \
    ANTENNA_ROUNDS=2 DETAIL_ROUTE_ITERATIONS=

# The units whose RTL differs from the base commit's, each of whose sinks the mend proves
MEND_UNITS := u_ring_node

$(BASE_TREE)/Makefile:
	mkdir -p $(BASE_TREE)
	git archive $(LAYOUT_BASE) | tar -x -C $(BASE_TREE)

.PHONY: base-route base-eco
base-route: $(BASE_TREE)/Makefile
	$(BASE_MAKE) finish
base-eco: $(BASE_TREE)/Makefile
	$(BASE_MAKE) eco

# The scan chains are stitched in the base tree's placement
STITCH_LOG := $(BASE_BUILD)/global_place/global_place.log
UTILIZATION_DB := $(BASE_BUILD)/floorplan/$(TOP).odb
$(STITCH_LOG) $(UTILIZATION_DB): base-route ;
endif
