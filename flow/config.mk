# DESIGN
export DESIGN_NAME = lps
export PLATFORM = asap7

LPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LPS_FLOW := $(LPS_ROOT)/flow

export VERILOG_FILES = $(addprefix $(LPS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LPS_ROOT)/design.json))
export SDC_FILE = $(LPS_ROOT)/constraints/func.sdc
export LPS_SCAN_EN_FREE = 1
export LPS_LANES := $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' $(LPS_ROOT)/rtl/lps_pkg.sv)

# LIBRARIES AND CORNERS
# LVT is named first, so flops, tie cells and clock buffers come from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LPS_FLOW)/parasitics.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the area script of abc are slow at
# 1 GHz, so adders go through abc's speed script like the rest of the logic.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(LPS_FLOW)/synth_names.tcl
export ABC_AREA = 0

# FLOORPLAN
LPS_OUTLINE ?= $(LPS_FLOW)/outline.mk
-include $(LPS_OUTLINE)
export FOOTPRINT_TCL = $(LPS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LPS_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LPS_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LPS_FLOW)/tapcell.tcl
export PDN_TCL = $(LPS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LPS_FLOW)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LPS_FLOW)/global_place_post.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE, ROUTING AND REPORTS
include $(LPS_FLOW)/backend_config.mk
