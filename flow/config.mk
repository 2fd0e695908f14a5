# Design
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON := $(PROJECT_ROOT)/design.json
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = evr_chip
export DESIGN_NICKNAME = evr_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(FLOW_DIR)/constraints/evr_chip_func.sdc

# Views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# The kit's SRAM Liberty is used rather than the platform's copy, whose
# A_DOUT max_capacitance is written in farads inside a picofarad library.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads would otherwise serve ABC as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Reports
# The flow's own timing summaries at each stage take minutes on this design;
# the placed design's timing comes from flow/report_place.tcl instead.
export SKIP_REPORT_METRICS = 1

# Synthesis
# Units keep their own modules, so cells can be counted per unit. The area
# script of ABC maps for delay and gives the faster logic on this kit.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'import json, sys; print(round(1000 * next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk")))' $(DESIGN_JSON))

# Floorplan
# The core outline is fixed at 3,282 sites by 750 rows, 1.8 times as tall as
# wide, rather than sized from the synthesized area, so that the die keeps its
# goal of 2,286 x 3,546 um when the RTL changes. flow/floorplan.tcl reports
# the starting utilization, which the floorplan check holds to 52 +- 1%.
# The die adds the seal ring offset, the bond pads, the pad cells and the
# core supply ring with its straps to the pads (35 um) on every side.
export CORE_WIDTH = 1575.36
export CORE_HEIGHT = 2835.00
CORE_RING_SPACE = 35
export CORE_MARGIN = $(shell echo $$(( $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_RING_SPACE) )))
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export REMOVE_ABC_BUFFERS = 1

# Tie cells are shared by location after global placement (flow/ties.tcl)
export SKIP_REPAIR_TIE_FANOUT = 1

# Place
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks, and the trunks from the north pads get a buffer every
# 200 um. A distance of 100 um added 0.7 ns of insertion delay.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Timing is repaired in POST_CTS_TCL, once the constraints are read again
# with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1

# Route
# Timing is repaired on global-route parasitics in the route stage, with
# the margins of flow/grt_prepare.tcl, and again on the extracted routed
# design in the ECO stage (flow/eco.tcl).
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The bank channels' signals leave only through the two ends of each
# channel, where the global router kept overflow after 30 rounds and did not
# converge in 60 more (route-1). Detailed routing starts from what 20 rounds
# leave, since the derated capacity is well under the real track count.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose

# Antennas are repaired after detailed routing only. The global-route
# repair reroutes without allowing the few edges of overflow that are left,
# and then has no routes to estimate parasitics from (EST-0005, route-4).
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Filler cells go in after detailed routing and its antenna repair, which
# needs free sites beside the gates for its diodes (route-5 stopped on
# DPL-0036 with the rows already filled).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
