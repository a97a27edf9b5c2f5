# The slice's own sources only, as the slice's bench configuration lists them, so that a change
# of the top's RTL leaves the slice standing.
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rae_slice.json"))["files"]))') \
  $(wildcard rtl/macros/*.sv)
SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(filter-out %_views.sdc,$(wildcard constraints/rae_slice_*.sdc)) flow/rae_slice/config.mk \
  scripts/dont_use.py
SLICE_FLOORPLAN_INPUTS := flow/scan_swap.tcl flow/supply_check.tcl flow/rae_slice/floorplan.tcl flow/rae_slice/macros.tcl \
  flow/rae_slice/pdn.tcl
SLICE_PLACE_INPUTS := flow/rae_slice/pins.tcl flow/scan_stitch.tcl

$(eval $(call flow_stage,rae_slice,synth,,$(SLICE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,rae_slice,floorplan,rae_slice_synth,$(SLICE_FLOORPLAN_INPUTS),do-floorplan))
$(eval $(call flow_stage,rae_slice,gp,rae_slice_floorplan,$(SLICE_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,rae_slice,place,rae_slice_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# CLOCK TREE TO GDS
# Each stage starts from the database that the stage before it saved. The clock tree stage
# carries the settings of all later stages, so a change there reruns the tree but never
# synthesis. Detailed routing may take more threads (SLICE_ROUTE_CORES in the environment).
SLICE_CTS_INPUTS := flow/rae_slice/backend.mk flow/rae_slice/cts.tcl flow/cts_repair.tcl
SLICE_FINAL_INPUTS := flow/final_timing.tcl
SLICE_ROUTE_CORES ?= 4

$(eval $(call flow_stage,rae_slice,cts,rae_slice_place,$(SLICE_CTS_INPUTS),do-4_1_cts do-4_cts))
$(eval $(call flow_stage,rae_slice,grt,rae_slice_cts,flow/grt_layers.tcl,do-5_1_grt))
$(eval $(call flow_stage,rae_slice,route,rae_slice_grt,,do-5_2_route NUM_CORES=$(SLICE_ROUTE_CORES)))
$(eval $(call flow_stage,rae_slice,final,rae_slice_route,$(SLICE_FINAL_INPUTS),do-5_3_fillcell do-5_route do-5_route.sdc \
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# ECO
# The last misses of the routed slice are mended on its final database in a variant of its
# own. A routing step first splits the clock leaves and the wide data nets whose pins are over
# their slew targets at TT, each by giving the far half of its loads to a copy of the driver,
# and routes the changed nets again. Then cells in front of short hold endpoints move to a
# slower Vt, and clock drivers, cells on failing setup paths and drivers of nets over the slew
# target to a faster one, always of the same footprint, on the parasitics that the routing step
# extracted. The final report and GDS are then written again there. The setup margin of 5 ps
# covers the flow's extraction reading the slice's port paths about 4 ps better than sign-off's.
SLICE_ECO_DIR := $(FLOW_BUILD)/rae_slice/results/asap7/rae_slice/eco
SLICE_ECO_RUN = $(call flow_orfs,rae_slice,run RUN_SCRIPT=$(abspath flow/eco.tcl) FLOW_VARIANT=eco \
  ECO_SPEF=$(abspath $(SLICE_ECO_DIR))/6_eco_route.spef ECO_CLOCK_SLEW=54 ECO_SETUP_MARGIN=5 \
  ECO_DATA_SLEW=310 ECO_HOLD_MARGIN=3 ECO_HOLD_SETUP_SLACK=20 $(1))

rae_slice_eco_KEY := $(call flow_hash,flow/eco.tcl flow/eco_route.tcl flow/eco_reroute.tcl,$(rae_slice_final_KEY) $(MAKEOVERRIDES))
rae_slice_eco_STAMP := $(FLOW_BUILD)/rae_slice/stamps/eco.$(rae_slice_eco_KEY)
$(rae_slice_eco_STAMP): $(rae_slice_final_STAMP)
	rm -f $(FLOW_BUILD)/rae_slice/stamps/eco.*
	rm -rf $(SLICE_ECO_DIR)
	mkdir -p $(SLICE_ECO_DIR)
	cp $(call flow_results,rae_slice)/6_final.odb $(SLICE_ECO_DIR)/6_eco_in.odb
	cp $(call flow_results,rae_slice)/6_final.sdc $(SLICE_ECO_DIR)/6_eco_in.sdc
	cp $(call flow_results,rae_slice)/5_route.sdc $(SLICE_ECO_DIR)/5_route.sdc
	cp $(call flow_results,rae_slice)/2_1_floorplan.odb $(call flow_results,rae_slice)/scan_chains.rpt $(SLICE_ECO_DIR)/
	$(call flow_orfs,rae_slice,run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route FLOW_VARIANT=eco \
	  CORNERS=typ ECO_SOURCE=6_eco_in ECO_RESULT=6_eco_route ECO_SPEF=$(abspath $(call flow_results,rae_slice))/6_final.spef \
	  ECO_CLOCK_SLEW=54 ECO_DATA_SLEW=310 ECO_SPLIT_FANOUT=64)
	$(call SLICE_ECO_RUN,RUN_LOG_NAME_STEM=eco_clock CORNERS=typ ECO_STEP=clock ECO_SOURCE=6_eco_route ECO_RESULT=6_eco_clock)
	$(call SLICE_ECO_RUN,RUN_LOG_NAME_STEM=eco_setup ECO_STEP=setup ECO_SOURCE=6_eco_clock ECO_RESULT=6_1_fill)
	$(call flow_orfs,rae_slice,FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds)
	touch $@

slice-eco: $(rae_slice_eco_STAMP)

# ABSTRACT
# The top starts from the placed slice: its LEF and a timing view for each corner, each written
# in a session of its own. Clocks are ideal before the tree, so the views carry no insertion
# delay yet.
rae_slice_abstract_KEY := $(call flow_hash,flow/abstract.tcl constraints/rae_slice_views.sdc,$(rae_slice_place_KEY) $(MAKEOVERRIDES))
rae_slice_abstract_STAMP := $(FLOW_BUILD)/rae_slice/stamps/abstract.$(rae_slice_abstract_KEY)
$(rae_slice_abstract_STAMP): $(rae_slice_place_STAMP)
	rm -f $(FLOW_BUILD)/rae_slice/stamps/abstract.*
	for corner in slow fast typ; do \
	  $(call flow_orfs,rae_slice,run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_SDC=constraints/rae_slice_views.sdc \
	    ABSTRACT_DIR=$(abspath $(FLOW_BUILD)/rae_slice/abstract)) || exit 1; \
	done
	touch $@

# HAND-OFF VIEWS
# The same views from the routed database, with its extracted parasitics and built tree, into
# the folder that the top reads. They replace the placed abstract there.
rae_slice_views_KEY := $(call flow_hash,flow/abstract.tcl constraints/rae_slice_views.sdc,$(rae_slice_eco_KEY) $(MAKEOVERRIDES))
rae_slice_views_STAMP := $(FLOW_BUILD)/rae_slice/stamps/views.$(rae_slice_views_KEY)
$(rae_slice_views_STAMP): $(rae_slice_eco_STAMP)
	rm -f $(FLOW_BUILD)/rae_slice/stamps/views.*
	for corner in slow fast typ; do \
	  $(call flow_orfs,rae_slice,run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=views_$$corner FLOW_VARIANT=eco \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final ABSTRACT_SDC=constraints/rae_slice_views.sdc \
	    ABSTRACT_DIR=$(abspath $(FLOW_BUILD)/rae_slice/abstract)) || exit 1; \
	done
	touch $@

.PHONY: slice-cts slice-grt slice-route slice-final slice-eco slice-views

slice-synth: $(rae_slice_synth_STAMP)
slice-floorplan: $(rae_slice_floorplan_STAMP)
slice-gp: $(rae_slice_gp_STAMP)
slice-place: $(rae_slice_place_STAMP)
slice-abstract: $(rae_slice_abstract_STAMP)
slice-cts: $(rae_slice_cts_STAMP)
slice-grt: $(rae_slice_grt_STAMP)
slice-route: $(rae_slice_route_STAMP)
slice-final: $(rae_slice_final_STAMP)
slice-views: $(rae_slice_views_STAMP)

slice-check: $(rae_slice_place_STAMP)
	$(call flow_checks,rae_slice,3_place)

slice-cells: $(rae_slice_place_STAMP)
	$(call flow_cells,rae_slice,3_place)

slice-timing: $(rae_slice_place_STAMP)
	$(call flow_timing,rae_slice)

# Checks at global placement, for CI.
slice-gp-check: $(rae_slice_gp_STAMP)
	$(call flow_checks,rae_slice,3_3_place_gp)
	$(call flow_cells,rae_slice,3_3_place_gp)
