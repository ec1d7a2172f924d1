export DESIGN_NAME = cps_splitter
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# design
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang

# constraints
# The flow's mode file reads the shared constraints by a path from the project root, where the flow runs.
export SDC_FILE = $(PROJECT_ROOT)/constraints/cps_splitter_flow.sdc
export PROJECT_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7520

# kit SRAMs, read from the kit since the platform folder lacks the two-port macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The area script maps this kit for delay better than the speed script does. ABC's buffers are removed at the
# floorplan, and the floorplan counts the area without them.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The core is the outline frozen with the RTL of run 10, sized then at 53% utilization and 2:1. It stays fixed when
# the netlist changes, since the limits hold the die to that outline.
export CORE_WIDTH = 2356.80
export CORE_HEIGHT = 1179.36
export CORE_MARGIN = 17.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 8 8
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan: flops swapped ahead of the power grid, chains stitched by the first placement
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_chains.tcl

# placement
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# spare cells and the ECO's entry gates after the global placement (flow/spares.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect.tcl
export TNS_END_PERCENT = 100

# clock tree
# The main tree of clk is the project's own (flow/clock_tree.tcl, run from PRE_CTS_TCL): its stages, groups and cells
# follow from the placement. The tree builder then builds the tree of clk_ring alone, with the kit's fanout limit of 8
# (CTS_ARGS replaces the cluster and distance settings, so they are given as flags). The SRAM clock pins get a branch
# of their own after that, and timing is repaired in POST_CTS_TCL once the constraints are read again against the
# built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_hub.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets clk_ring -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200
export HOLD_SLACK_MARGIN = 0.1

# routing
# Global route repairs again, since nets that cross a macro row outside the hub detour through it and only the
# routed estimate sees that. Sign-off reads the slow corner at 1.12 times the nominal capacitance, hence the margins.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill without decaps, since decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
