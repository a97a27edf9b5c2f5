SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test ci model lane-unit fourstate bench-lanes bench-slice bench-top signoff own-checks own-checks-slice flat-timing

# Every level to GDS with its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
all: top-eco slice-views

# FLOW STAGES
-include flow/*.mk

# OWN TESTS
test:
	bash .ci/run

model:
	$(MAKE) -C model

lane-unit:
	bash tests/unit/combine_lane/run.sh

fourstate:
	bash tests/fourstate/run.sh

bench-lanes:
	bash tests/lanes/run.sh

# SIGN-OFF
bench-top:
	signoff run signoff/rae.toml --only lock,design,bench --out build/signoff/rae.bench

bench-slice:
	signoff run signoff/rae_slice.toml --only lock,design,bench --out build/signoff/rae_slice.bench

ci:
	bash scripts/ci.sh

# Both levels rebuilt to GDS, the sign-off command at each level, then the project's own checks.
# The command's verdict stands in each report.json; an own check that fails stops the run.
signoff: all
	signoff run signoff/rae_slice.toml --out build/signoff/rae_slice
	signoff run signoff/rae.toml --out build/signoff/rae
	$(MAKE) own-checks

own-checks: scan-shift-slice-final scan-shift-top-final
	$(call flow_cells,rae_slice,6_final)
	$(call flow_cells,rae,6_final)
	$(call flow_checks,rae_slice,6_final)
	$(call flow_checks,rae,6_final)
	python3 scripts/ir_split.py --slice build/signoff/rae_slice/report.json --top build/signoff/rae/report.json
	$(MAKE) --no-print-directory flat-timing

# The slice's part of the own checks, for a slice built ahead of its top.
own-checks-slice: scan-shift-slice-final
	$(call flow_cells,rae_slice,6_final)
	$(call flow_checks,rae_slice,6_final)

# Flat timing of the top with its slices, both modes at SS and FF. Every report is written
# before the judge fails the target on a negative setup or hold slack in any of them.
FLAT_DIR := build/flat
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).rpt))
flat-timing: $(rae_eco_STAMP) $(rae_slice_eco_STAMP)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_REPORTS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(call flow_results_of,rae,6_final) FLAT_SLICE=$(call flow_results_of,rae_slice,6_final) \
	      FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt sta -no_init -exit scripts/flat_timing.tcl || exit 1; \
	  done; \
	done
	python3 scripts/flat_timing_judge.py $(FLAT_REPORTS)

# SCAN
# Shift through every chain of a level's netlist, placed or final. scripts/scan_shift/run.sh
# takes any other netlist with its chain report.
.PHONY: scan-shift-slice scan-shift-top scan-shift-slice-final scan-shift-top-final
scan_netlist = $(call flow_orfs,$(1),run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) \
  RUN_LOG_NAME_STEM=write_netlist_$(2) NETLIST_SOURCE=$(2) FLOW_VARIANT=$(call flow_variant,$(1),$(2)))

# $(1) stage database
define scan_shift_slice
	$(call scan_netlist,rae_slice,$(1))
	bash scripts/scan_shift/run.sh rae_slice $(call flow_results,rae_slice)/scan_chains.rpt \
	  build/scan/shift/rae_slice_$(1) $(call flow_results_of,rae_slice,$(1))/$(1).v
endef

define scan_shift_top
	$(call scan_netlist,rae_slice,$(1))
	$(call scan_netlist,rae,$(1))
	bash scripts/scan_shift/run.sh rae $(call flow_results,rae)/scan_chains.rpt build/scan/shift/rae_$(1) \
	  $(call flow_results_of,rae,$(1))/$(1).v $(call flow_results_of,rae_slice,$(1))/$(1).v
endef

scan-shift-slice: $(rae_slice_place_STAMP)
	$(call scan_shift_slice,3_place)

scan-shift-top: $(rae_place_STAMP)
	$(call scan_shift_top,3_place)

scan-shift-slice-final: $(rae_slice_eco_STAMP)
	$(call scan_shift_slice,6_final)

scan-shift-top-final: $(rae_eco_STAMP)
	$(call scan_shift_top,6_final)
