PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = boarfish
export DESIGN_NICKNAME = boarfish

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/boarfish.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func_a.sdc

# libraries and corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
# The floorplan script replaces this outline with one derived from the
# netlist's cell area; the flow insists on an outline before it runs.
export DIE_AREA = 0 0 2600 2600
export CORE_AREA = 340.32 340.2 2259.36 2259.18
# Placement repair adds the scan enable tree and fanout and slew buffers.
# The core is sized for the placed cell area, taken as the netlist's (with
# scan flops) times this ratio of placed to floorplan area, measured on the
# 16-lane netlist at placement.
export PLACEMENT_CELL_GROWTH = 1.071
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
# SRAM halo of three rows (3 x 3.78 um), so that no sliver of a row is left
# beside a macro and the Metal2 pins escape past the first cells
export MACRO_PLACE_HALO = 11.34 11.34
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export IO_LENGTH = 180
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_BONDPAD_NAME = bondpad_70x70
export DONT_BUFFER_PORTS = 1

# placement
export PLACE_DENSITY = 0.72
# Timing-driven placement keeps each lane's multiplier and accumulator
# together; without it lane nets ran up to a millimetre.
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# Liberty's fanout limit of 8 binds the leaves. The builder picks its own
# buffer distance: a set one of 100 um made the trunk twice as deep.
export CTS_ARGS = -sink_clustering_size 8 $(LAYOUT_CTS_OPTIONS)
# The port budgets count from the clock's arrival at the pins, so timing is
# repaired only after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# repair and routing
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# finishing
# decap cells break rule M1.b next to the rails
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
