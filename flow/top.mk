TOP_SYNTH_INPUTS := $(FLOW_RTL) $(wildcard constraints/rae_*.sdc) flow/rae/config.mk \
  scripts/dont_use.py
TOP_FLOORPLAN_INPUTS := flow/scan_swap.tcl flow/supply_check.tcl flow/rae/floorplan.tcl flow/rae/macros.tcl flow/rae/pdn.tcl
TOP_PLACE_INPUTS := flow/rae/pins.tcl

# The top's synthesis reads the slice's timing view, so it follows the slice's abstract.
$(eval $(call flow_stage,rae,synth,rae_slice_abstract,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,rae,floorplan,rae_synth,$(TOP_FLOORPLAN_INPUTS),do-floorplan))
$(eval $(call flow_stage,rae,gp,rae_floorplan,$(TOP_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,rae,place,rae_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

top-synth: $(rae_synth_STAMP)
top-floorplan: $(rae_floorplan_STAMP)
top-gp: $(rae_gp_STAMP)
top-place: $(rae_place_STAMP)

top-check: $(rae_place_STAMP)
	$(call flow_checks,rae,3_place)

top-cells: $(rae_place_STAMP)
	$(call flow_cells,rae,3_place)

top-timing: $(rae_place_STAMP)
	$(call flow_timing,rae)

# Checks at global placement, for CI.
top-gp-check: $(rae_gp_STAMP)
	$(call flow_checks,rae,3_3_place_gp)
	$(call flow_cells,rae,3_3_place_gp)
