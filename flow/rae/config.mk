RAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RAE_FLOW := $(RAE_ROOT)/flow
SLICE_ABSTRACT_DIR ?= $(RAE_ROOT)/build/flow/rae_slice/abstract

export DESIGN_NAME = rae
export DESIGN_NICKNAME = rae
export PLATFORM = asap7
export NUM_CORES = 4

# SOURCES
# The slices are instances of the abstract's Liberty cell, so the slice's own module is left out:
# read with it, the black box would keep the module's parameters, which the cell lacks.
export VERILOG_FILES = $(RAE_ROOT)/rtl/rae_pkg.sv \
  $(filter-out %/rae_pkg.sv %/rae_slice.sv,$(sort $(wildcard $(RAE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RAE_ROOT)/constraints/rae_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS AND SLICE ABSTRACT
# The four slices are instances of the slice's abstract: its LEF and one timing view a corner.
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF) $(SLICE_ABSTRACT_DIR)/rae_slice.lef
export ADDITIONAL_LIBS = $(MACRO_LIB) $(SLICE_ABSTRACT_DIR)/rae_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(SLICE_ABSTRACT_DIR)/rae_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(SLICE_ABSTRACT_DIR)/rae_slice_fast.lib
# The typical corner is read alone, by the ECO stage's clock step.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB) $(SLICE_ABSTRACT_DIR)/rae_slice_typ.lib

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# No FSM recoding: it re-encoded the feeders' source and row counters, whose registers then had
# no partner in the RTL for sign-off's comparison (runs/top-first-route).
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 2.16
# Channels just under the limit of 12 um: the horizontal one is the only east-west route
# between the bands, and at 10 um the global router sent nets from the west column to the
# vertical channel round the die (runs/top-seventh-placement).
export SLICE_CHANNEL = 11.9
export PRE_FLOORPLAN_TCL = $(RAE_FLOW)/rae/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RAE_FLOW)/rae/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(RAE_FLOW)/rae/pdn.tcl
export POST_PDN_TCL = $(RAE_FLOW)/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(RAE_FLOW)/rae/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RAE_FLOW)/rae/global_place_post.tcl
# The slices' chains are segments of the top's chains, so the stitch reads their lengths.
export SCAN_BLOCK_CHAINS = $(SLICE_ABSTRACT_DIR)/../results/asap7/rae_slice/base/scan_chains.rpt
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# CLOCK TREE, ROUTING AND FINAL REPORT
# Kept apart so that a change there leaves synthesis and placement standing.
include $(RAE_FLOW)/rae/backend.mk
