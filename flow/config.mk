# Tern-DSS flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = tern_dss
export DESIGN_NICKNAME = tern_dss

# Take the file list from design.json, else every file in rtl/
ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
  VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
else
  VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES
export SDC_FILE = $(PROJECT_ROOT)/constraints/tern_dss_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Memories, the kit's views in place
MEMORIES = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and RVT first leave the core clock far short on ASAP7
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1071.67

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/check_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The core is fixed at RTL freeze from 54% of the frozen RTL in a 3:2 outline
export TARGET_UTILIZATION = 0.54
export CORE_ASPECT = 1.5
export CORE_WIDTH = 307.476
export CORE_HEIGHT = 205.2
export CORE_MARGIN = 2.16
export LANE_STRIP_WIDTH = 34
export SRAM_CHANNEL_WIDTH = 10

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/check_supply.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree and repair
# Core tree by flow/clock_tree.tcl, the other clocks by the tree builder, leaves balanced on
# the placement estimate after the tree and on global-route parasitics after global route
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Repair setup after the tree on the worst tenth of the failing endpoints, with a bound of
# 300 moves. With a bound of 600, a repair of 357 moves took the core clock from -187 to
# -7 ps in 15 minutes. At global route the bound was not kept, so the project's own steps
# repair slew, capacitance, setup and hold there, with bounds of their own.
export SETUP_REPAIR_ITERATIONS = 300
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Global route
# The repairs after global routing run in processes of their own (flow.mk, grt-repair)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
# Route critical nets with the layers' resistance in the cost. In route-12a's thirty
# congestion iterations, bank 6's read_data[106] detoured over M2 and M3 to 1,550 ps of wire
# delay (-957.7 ps of setup at global route).
export ENABLE_RESISTANCE_AWARE = 1

# Detailed route: the mesh above M7 is hidden from the router and restored after it
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_detail_route.tcl

# The routed ECO (flow/eco_route.tcl) runs as a stage of its own on the saved routed
# database, because an error inside the detailed route step would lose the routing
export ECO_THREADS = 8
# Swaps only, until a reroute of the changed nets works: route-11's ECO route, started
# from the saved database in a process of its own, began with 4.7 million markers
export ECO_SWAPS_ONLY = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/layer_rc.tcl
