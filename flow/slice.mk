SLICE_SYNTH_INPUTS := $(FLOW_RTL) $(wildcard constraints/rae_slice_*.sdc) flow/rae_slice/config.mk \
  scripts/dont_use.py
SLICE_FLOORPLAN_INPUTS := flow/scan_swap.tcl flow/supply_check.tcl flow/rae_slice/floorplan.tcl flow/rae_slice/macros.tcl \
  flow/rae_slice/pdn.tcl
SLICE_PLACE_INPUTS := flow/rae_slice/pins.tcl

$(eval $(call flow_stage,rae_slice,synth,,$(SLICE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,rae_slice,floorplan,rae_slice_synth,$(SLICE_FLOORPLAN_INPUTS),do-floorplan))
$(eval $(call flow_stage,rae_slice,gp,rae_slice_floorplan,$(SLICE_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,rae_slice,place,rae_slice_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# ABSTRACT
# The top starts from the placed slice: its LEF and a timing view for each corner, each written
# in a session of its own. Clocks are ideal before the tree, so the views carry no insertion
# delay yet.
rae_slice_abstract_KEY := $(call flow_hash,flow/abstract.tcl,$(rae_slice_place_KEY) $(MAKEOVERRIDES))
rae_slice_abstract_STAMP := $(FLOW_BUILD)/rae_slice/stamps/abstract.$(rae_slice_abstract_KEY)
$(rae_slice_abstract_STAMP): $(rae_slice_place_STAMP)
	rm -f $(FLOW_BUILD)/rae_slice/stamps/abstract.*
	for corner in slow fast typ; do \
	  $(call flow_orfs,rae_slice,run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_SDC=constraints/rae_slice_func.sdc \
	    ABSTRACT_DIR=$(abspath $(FLOW_BUILD)/rae_slice/abstract)) || exit 1; \
	done
	touch $@

slice-synth: $(rae_slice_synth_STAMP)
slice-floorplan: $(rae_slice_floorplan_STAMP)
slice-gp: $(rae_slice_gp_STAMP)
slice-place: $(rae_slice_place_STAMP)
slice-abstract: $(rae_slice_abstract_STAMP)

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
