TOP_SYNTH_INPUTS := $(FLOW_RTL) $(filter-out %_views.sdc,$(wildcard constraints/rae_*.sdc)) flow/rae/config.mk \
  scripts/dont_use.py
TOP_FLOORPLAN_INPUTS := flow/scan_swap.tcl flow/supply_check.tcl flow/rae/floorplan.tcl flow/rae/macros.tcl flow/rae/pdn.tcl
TOP_PLACE_INPUTS := flow/rae/pins.tcl flow/scan_stitch.tcl flow/rae/global_place_post.tcl flow/rae/gate_split.tcl

# The top's synthesis reads the slice's timing view, so it follows the slice's abstract. The
# floorplan waits for the routed slice's hand-off views, and the database that it starts from
# (1_synth.odb) is made there, since that step reads the LEFs: made with the synthesis, it held
# the placed abstract's slice, whose obstructions differ from the hand-off LEF's by 11 nm at
# either end (sign-off's macros item on the seventh routed top, runs/top-seventh-route).
$(eval $(call flow_stage,rae,synth,rae_slice_abstract,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys))
$(eval $(call flow_stage,rae,floorplan,rae_synth,$(TOP_FLOORPLAN_INPUTS),do-1_synth do-floorplan,$(rae_slice_views_KEY) lef-from-views))
$(rae_floorplan_STAMP): $(rae_slice_views_STAMP)
$(eval $(call flow_stage,rae,gp,rae_floorplan,$(TOP_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,rae,place,rae_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# CLOCK TREE TO GDS
# Each stage starts from the database that the stage before it saved, and the clock tree stage
# carries the settings of all later stages. The tree allows for the slices' insertion delay,
# so it waits for the routed slice's views, and the final stage merges the routed slice's GDS.
# Global and detailed routing may take more threads (TOP_GRT_CORES and TOP_ROUTE_CORES in the
# environment): the global-route stage spends most of its time in two rounds of pin access.
TOP_CTS_INPUTS := flow/rae/backend.mk flow/rae/scan_block_first.tcl flow/rae/gate_split.tcl flow/rae/cts.tcl flow/rae/clock_trunk.tcl flow/cts_repair.tcl
TOP_FINAL_INPUTS := flow/rae/power_layers.tcl flow/final_timing.tcl
TOP_ROUTE_CORES ?= 4
TOP_GRT_CORES ?= 4

$(eval $(call flow_stage,rae,cts,rae_place,$(TOP_CTS_INPUTS),do-4_1_cts do-4_cts))
$(eval $(call flow_stage,rae,grt,rae_cts,flow/rae/grt_layers.tcl flow/rae/grt_capacity.tcl flow/rae/hold_fix.tcl flow/rae/grt_post.tcl flow/rae/grt_repeaters.tcl flow/repeaters.tcl scripts/eco_buffer_plan.py,do-5_1_grt NUM_CORES=$(TOP_GRT_CORES)))
$(eval $(call flow_stage,rae,route,rae_grt,,do-5_2_route NUM_CORES=$(TOP_ROUTE_CORES)))
$(eval $(call flow_stage,rae,final,rae_route,$(TOP_FINAL_INPUTS),do-5_3_fillcell do-5_route do-5_route.sdc \
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
$(rae_cts_STAMP): $(rae_slice_views_STAMP)

# ECO
# The routed top's last misses are mended on its final database in a variant of its own. The
# routing step takes delay cells out of the paths that miss setup where hold allows, puts repeaters
# along the routed wires of the nets over the slew target once routed round the slices, moves
# their slew drivers one drive up, puts delay cells in front of the pins that miss hold, and routes
# them (flow/eco_buffer.tcl). Where the detailed router leaves faults on the changed nets, the
# step is taken back: the stage goes on from its input as it was, and says so in the log and in
# eco_buffer_taken_back.txt.
# The slice's ECO script follows: footprint-only Vt swaps, which leave every wire in place. The
# clock step reads the typical corner alone, as sign-off's clock-pin slew does. A second routing
# step then sizes the cells on the worst setup paths (flow/eco_paths.tcl), the Vt step runs again
# on its wires, and the last step moves clock cells over the port registers farthest from their
# mean one Vt step, where setup and hold allow (flow/eco_port_clocks.tcl).
# The Vt step's own slew pass stops on a port among the slew violators (eco.tcl reads it as a
# cell pin), so the top gives it a target that nothing reaches, and its slew drivers are sized in
# the routing step instead. Its hold pass stops in the same way on a port among the hold
# endpoints under its margin (eco.tcl takes every endpoint for a cell pin, and a port has none):
# with a margin of 6 ps it stopped so on the ninth routed top, whose worst hold at FF before that
# step was +3.3 ps, so the top gives that pass a margin of 3 ps, after the routing step's hold
# chains to 8 ps.
TOP_ECO_DIR := $(FLOW_BUILD)/rae/results/asap7/rae/eco
# $(1) settings, $(2) parasitics of the source
TOP_ECO_RUN = $(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco.tcl) FLOW_VARIANT=eco \
  ECO_SPEF=$(abspath $(TOP_ECO_DIR))/$(2) ECO_CLOCK_SLEW=54 ECO_SETUP_MARGIN=5 \
  ECO_DATA_SLEW=1000 ECO_HOLD_MARGIN=3 ECO_HOLD_SETUP_SLACK=20 $(1))
# $(1) step name, $(2) source, $(3) parasitics of the source, $(4) own settings
TOP_ECO_BUFFER = $(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco_buffer.tcl) RUN_LOG_NAME_STEM=eco_$(1) \
  FLOW_VARIANT=eco ECO_SOURCE=$(2) ECO_RESULT=6_eco_$(1) ECO_SPEF=$(3) \
  ECO_DATA_SLEW=310 ECO_BUFFER_SLACK= ECO_BUFFER_WIRE=100 ECO_BUFFER_CELL=BUFx4_ASAP7_75t_L \
  ECO_SETUP_MARGIN=5 ECO_TRIM_HOLD=15 ECO_SIZE_FIT=1 ECO_SIZE_STAGE=35 ECO_SIZE_PATHS=1000 \
  ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_SLACK=20 NUM_CORES=$(TOP_ROUTE_CORES) $(4)) || { \
  grep -q 'FLW-0993' $(FLOW_BUILD)/rae/logs/asap7/rae/eco/eco_$(1).log && \
  echo "ECO $(1): the changed nets did not route clean (FLW-0993); the step is taken back" | \
    tee $(TOP_ECO_DIR)/eco_$(1)_taken_back.txt && \
  cp $(TOP_ECO_DIR)/$(2).odb $(TOP_ECO_DIR)/6_eco_$(1).odb && \
  cp $(TOP_ECO_DIR)/$(2).sdc $(TOP_ECO_DIR)/6_eco_$(1).sdc && \
  cp $(3) $(TOP_ECO_DIR)/6_eco_$(1).spef; }

rae_eco_buffer_KEY := $(call flow_hash,flow/eco_buffer.tcl flow/eco_size.tcl flow/eco_reroute.tcl flow/repeaters.tcl scripts/eco_buffer_plan.py,$(rae_final_KEY) $(MAKEOVERRIDES))
rae_eco_buffer_STAMP := $(FLOW_BUILD)/rae/stamps/eco_buffer.$(rae_eco_buffer_KEY)
$(rae_eco_buffer_STAMP): $(rae_final_STAMP)
	rm -f $(FLOW_BUILD)/rae/stamps/eco_buffer.* $(FLOW_BUILD)/rae/stamps/eco.*
	rm -rf $(TOP_ECO_DIR)
	mkdir -p $(TOP_ECO_DIR)
	cp $(call flow_results,rae)/6_final.odb $(TOP_ECO_DIR)/6_eco_in.odb
	cp $(call flow_results,rae)/6_final.sdc $(TOP_ECO_DIR)/6_eco_in.sdc
	cp $(call flow_results,rae)/5_route.sdc $(TOP_ECO_DIR)/5_route.sdc
	cp $(call flow_results,rae)/2_1_floorplan.odb $(call flow_results,rae)/scan_chains.rpt $(TOP_ECO_DIR)/
	$(call TOP_ECO_BUFFER,buffer,6_eco_in,$(abspath $(call flow_results,rae))/6_final.spef,ECO_NAME=eco ECO_SIZE_ROUNDS=0)
	mkdir -p $(@D)
	touch $@

# Routing faults that the routing step leaves on wires that it did not change, and so does not
# count against itself, are mended by a wire patch written for this layout (flow/eco_edge.tcl,
# flow/rae/eco_edge.patch), which fails on any other set of faults. The faults are read from the
# report of the routing that made the step's source: the ECO's own, or the flow's where the
# routing step was taken back.
TOP_ECO_REPORTS := $(FLOW_BUILD)/rae/reports/asap7/rae
rae_eco_edge_KEY := $(call flow_hash,flow/eco_edge.tcl flow/rae/eco_edge.patch,$(rae_eco_buffer_KEY))
rae_eco_edge_STAMP := $(FLOW_BUILD)/rae/stamps/eco_edge.$(rae_eco_edge_KEY)
$(rae_eco_edge_STAMP): $(rae_eco_buffer_STAMP)
	rm -f $(FLOW_BUILD)/rae/stamps/eco_edge.* $(FLOW_BUILD)/rae/stamps/eco.*
	if [ -e $(TOP_ECO_DIR)/eco_buffer_taken_back.txt ]; then \
	  cp $(TOP_ECO_REPORTS)/base/5_route_drc.rpt $(TOP_ECO_DIR)/eco_edge_faults.rpt; \
	else \
	  cp $(TOP_ECO_REPORTS)/eco/eco_route_drc.rpt $(TOP_ECO_DIR)/eco_edge_faults.rpt; \
	fi
	$(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco_edge.tcl) RUN_LOG_NAME_STEM=eco_edge FLOW_VARIANT=eco \
	  ECO_SOURCE=6_eco_buffer ECO_RESULT=6_eco_edge ECO_FAULTS=$(abspath $(TOP_ECO_DIR))/eco_edge_faults.rpt \
	  ECO_EDGE_PATCH=$(abspath flow/rae/eco_edge.patch))
	touch $@

# Hold at the ports, timed with the fast corner alone and the timing SDC read afresh on the
# routed database, so that the port budgets count from the register that sign-off chooses at FF
# rather than the one that the flow kept from the clock tree (flow/eco_port_hold.tcl).
rae_eco_port_hold_KEY := $(call flow_hash,flow/eco_port_hold.tcl flow/eco_reroute.tcl constraints/rae_flow.sdc constraints/rae_func.sdc,$(rae_eco_edge_KEY))
rae_eco_port_hold_STAMP := $(FLOW_BUILD)/rae/stamps/eco_port_hold.$(rae_eco_port_hold_KEY)
$(rae_eco_port_hold_STAMP): $(rae_eco_edge_STAMP)
	rm -f $(FLOW_BUILD)/rae/stamps/eco_port_hold.* $(FLOW_BUILD)/rae/stamps/eco.*
	$(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco_port_hold.tcl) RUN_LOG_NAME_STEM=eco_port_hold FLOW_VARIANT=eco \
	  CORNERS=fast ECO_SOURCE=6_eco_edge ECO_RESULT=6_eco_port_hold ECO_SPEF=$(abspath $(TOP_ECO_DIR))/6_eco_edge.spef \
	  ECO_PORT_HOLD_MARGIN=5 ECO_PORT_HOLD_SETUP=200 NUM_CORES=$(TOP_ROUTE_CORES))
	touch $@

# The first footprint-only steps, then a routing step on the worst setup paths: cells on the
# paths under ECO_PATHS_SLACK ps at SS and on the outputs that miss setup move one drive up where
# the larger cell fits at its place (flow/eco_paths.tcl). Where the detailed router leaves faults
# on the changed nets, that step is taken back as the first routing step is, and says so in
# eco_paths_taken_back.txt.
rae_eco_paths_KEY := $(call flow_hash,flow/eco.tcl flow/eco_paths.tcl flow/eco_size.tcl flow/eco_reroute.tcl,$(rae_eco_port_hold_KEY))
rae_eco_paths_STAMP := $(FLOW_BUILD)/rae/stamps/eco_paths.$(rae_eco_paths_KEY)
$(rae_eco_paths_STAMP): $(rae_eco_port_hold_STAMP)
	rm -f $(FLOW_BUILD)/rae/stamps/eco_paths.* $(FLOW_BUILD)/rae/stamps/eco.* $(TOP_ECO_DIR)/eco_paths_taken_back.txt
	$(call TOP_ECO_RUN,RUN_LOG_NAME_STEM=eco_clock CORNERS=typ ECO_STEP=clock ECO_SOURCE=6_eco_port_hold ECO_RESULT=6_eco_clock,6_eco_port_hold.spef)
	$(call TOP_ECO_RUN,RUN_LOG_NAME_STEM=eco_setup ECO_STEP=setup ECO_SOURCE=6_eco_clock ECO_RESULT=6_eco_setup,6_eco_port_hold.spef)
	$(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco_paths.tcl) RUN_LOG_NAME_STEM=eco_paths FLOW_VARIANT=eco \
	  ECO_SOURCE=6_eco_setup ECO_RESULT=6_eco_paths ECO_SPEF=$(abspath $(TOP_ECO_DIR))/6_eco_port_hold.spef \
	  ECO_PATHS_SLACK=-60 ECO_SIZE_STAGE=35 ECO_TRIM_HOLD=15 NUM_CORES=$(TOP_ROUTE_CORES)) || { \
	  grep -q 'FLW-0993' $(FLOW_BUILD)/rae/logs/asap7/rae/eco/eco_paths.log && \
	  echo "ECO paths: the changed nets did not route clean (FLW-0993); the step is taken back" | \
	    tee $(TOP_ECO_DIR)/eco_paths_taken_back.txt && \
	  cp $(TOP_ECO_DIR)/6_eco_setup.odb $(TOP_ECO_DIR)/6_eco_paths.odb && \
	  cp $(TOP_ECO_DIR)/6_eco_setup.sdc $(TOP_ECO_DIR)/6_eco_paths.sdc && \
	  cp $(TOP_ECO_DIR)/6_eco_port_hold.spef $(TOP_ECO_DIR)/6_eco_paths.spef; }
	touch $@

# The Vt step again on the new wires, the port clocks, the final report and the GDS. The port
# step aims every port register within ECO_PORT_TARGET ps of the mean at each loaded corner,
# under sign-off's 55.6 ps, since the typical corner, which sign-off also holds to the limit, is
# not loaded there and lies between the other two.
rae_eco_KEY := $(call flow_hash,flow/eco.tcl flow/eco_port_clocks.tcl,$(rae_eco_paths_KEY))
rae_eco_STAMP := $(FLOW_BUILD)/rae/stamps/eco.$(rae_eco_KEY)
$(rae_eco_STAMP): $(rae_eco_paths_STAMP)
	rm -f $(FLOW_BUILD)/rae/stamps/eco.*
	$(call TOP_ECO_RUN,RUN_LOG_NAME_STEM=eco_setup_paths ECO_STEP=setup ECO_SOURCE=6_eco_paths ECO_RESULT=6_eco_setup_paths,6_eco_paths.spef)
	$(call flow_orfs,rae,run RUN_SCRIPT=$(abspath flow/eco_port_clocks.tcl) RUN_LOG_NAME_STEM=eco_port FLOW_VARIANT=eco \
	  ECO_SOURCE=6_eco_setup_paths ECO_RESULT=6_1_fill ECO_SPEF=$(abspath $(TOP_ECO_DIR))/6_eco_paths.spef \
	  ECO_PORT_TARGET=48 ECO_PORT_SUBTREE=2000 ECO_PORT_SETUP_FLOOR=-110 ECO_HOLD_MARGIN=6)
	$(call flow_orfs,rae,FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds)
	touch $@

.PHONY: top-cts top-grt top-route top-final top-eco

top-synth: $(rae_synth_STAMP)
top-floorplan: $(rae_floorplan_STAMP)
top-gp: $(rae_gp_STAMP)
top-place: $(rae_place_STAMP)
top-cts: $(rae_cts_STAMP)
top-grt: $(rae_grt_STAMP)
top-route: $(rae_route_STAMP)
top-final: $(rae_final_STAMP)
top-eco: $(rae_eco_STAMP)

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
