FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_DONT_USE := $(FLOW_BUILD)/dont_use.txt
FLOW_RTL := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv))

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-abstract slice-check slice-cells slice-timing slice-gp-check
.PHONY: top-synth top-floorplan top-gp top-place top-check top-cells top-timing top-gp-check

# DON'T-USE LIST
$(FLOW_DONT_USE): scripts/dont_use.py
	python3 scripts/dont_use.py $@

# ORFS CALL
# $(1) level, $(2) ORFS targets. The do- targets run a step without ORFS's date checks: our
# stamps below decide what is redone.
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
  SLICE_ABSTRACT_DIR=$(abspath $(FLOW_BUILD)/rae_slice/abstract) \
  DONT_USE_CELLS="$$(grep -v '^\#' $(FLOW_DONT_USE) | tr '\n' ' ')" $(2)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Each level's final database is the one that its ECO stage wrote, in a variant of its own.
# $(1) level, $(2) stage database
flow_variant = $(if $(filter 6_final,$(2)),eco,base)
flow_results_of = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flow_variant,$(1),$(2))

# STAGE STAMPS
# A stage's key hashes the content of its inputs, the key of the stage before it and the
# variables given on make's command line. Its stamp is named by that key, so a stage is redone
# when an input's content changes, never for a date alone.
flow_hash = $(shell { cat $(sort $(1)) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

# $(1) level, $(2) stage, $(3) stage before (level_stage), $(4) inputs, $(5) ORFS targets,
# $(6) keys of other stages that it reads
define flow_stage
$(1)_$(2)_KEY := $$(call flow_hash,$(4),$$($(3)_KEY)$(if $(6), $(6)) $$(MAKEOVERRIDES))
$(1)_$(2)_STAMP := $(FLOW_BUILD)/$(1)/stamps/$(2).$$($(1)_$(2)_KEY)
$$($(1)_$(2)_STAMP): $(if $(3),$$($(3)_STAMP)) | $(FLOW_DONT_USE)
	rm -f $(FLOW_BUILD)/$(1)/stamps/$(2).*
	$$(call flow_orfs,$(1),$(5))
	mkdir -p $$(@D)
	touch $$@
endef

# CHECKS
# $(1) level, $(2) stage database. The floorplan and scan targets on the placed database, and
# the cell list on the synthesized netlist and on that stage's.
define flow_checks
	$(call flow_orfs,$(1),run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan_$(2) CHECK_SOURCE=$(2) FLOW_VARIANT=$(call flow_variant,$(1),$(2)))
endef

define flow_cells
	$(call flow_orfs,$(1),run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) \
	  RUN_LOG_NAME_STEM=write_netlist_$(2) NETLIST_SOURCE=$(2) FLOW_VARIANT=$(call flow_variant,$(1),$(2)))
	python3 scripts/cell_usage.py $(call flow_results,$(1))/1_2_yosys.v --top $(1)
	python3 scripts/cell_usage.py $(call flow_results_of,$(1),$(2))/$(2).v --top $(1)
endef

define flow_timing
	$(call flow_orfs,$(1),run RUN_SCRIPT=$(abspath flow/timing_report.tcl) \
	  RUN_LOG_NAME_STEM=timing_place TIMING_SOURCE=3_place TIMING_SDC=constraints/$(1)_func.sdc)
endef
