# Foyaite-DBE block on IHP SG13G2

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dbe
export DESIGN_NICKNAME = dbe

DBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
DBE_DESIGN_JSON ?= $(DBE_ROOT)/designs/dbe.json
export DBE_FLOW_DIR = $(DBE_ROOT)/flow/dbe

# Synthesis
export VERILOG_FILES = $(addprefix $(DBE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DBE_DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# The generic ABC pass inside synth fraigs every multiplier and does not finish here. The mapping ABC
# pass runs as usual.
export SYNTH_ARGS = -noabc

# The flow reads the functional constraints with the test pins free. SDC_FILE is gone by the clock tree
# stage, so the hooks find the file under a name of their own.
export SDC_FILE = $(DBE_ROOT)/constraints/dbe_func.sdc
export DBE_SDC_FILE = $(SDC_FILE)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DBE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(DBE_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(DBE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(DBE_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(DBE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(DBE_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

export NUM_CORES = 8

# Floorplan
# The first outline only carries the netlist into the floorplan hook, which draws the fixed die.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 20
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(DBE_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(DBE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DBE_FLOW_DIR)/macros_fixed.tcl
export TAPCELL_TCL = $(DBE_FLOW_DIR)/rows.tcl
export PDN_TCL = $(DBE_FLOW_DIR)/pdn.tcl
export DBE_TARGET_UTILIZATION = 0.53
# Die fixed at RTL freeze: 53% of the core and 3:2 for the scan netlist of that freeze
export DBE_DIE_AREA = 2114.88 1409.94

# Parasitic estimates
# Wire RC fitted to extraction of the routed block, per timing corner
export LAYER_PARASITICS_FILE = $(DBE_FLOW_DIR)/wire_rc.tcl
export DBE_DIE_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(DBE_FLOW_DIR)/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DBE_FLOW_DIR)/global_route.tcl
# Thirty congestion rounds leave about ten overflows, at the pin faces of the upright SRAMs where tie
# cells reach pins far along the edge. The detailed router clears those, so global routing (the project's
# own step, global_route_stage.tcl) goes on with them after ten rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Margins of the repair on the routed estimate, from the slack that r14 lost to extraction
export DBE_ROUTE_SETUP_MARGIN = 0.05
export DBE_ROUTE_HOLD_MARGIN = 0.08

# One antenna round after detailed routing: the first clears about a thousand violations, and the ECO
# stage repairs what is left together with timing, so that each reroute serves both.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(DBE_FLOW_DIR)/detail_route_pre.tcl

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside some neighbours.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Placement
# Timing-driven global placement: on the open-channel floorplan 15 endpoints missed setup before the
# placement's repair (worst -1.27 ns) instead of 210 (-2.07 ns), and the repair then left 1.5% less cell area
# (r16b against r16a). It costs about 4 more minutes of global placement.
export GPL_TIMING_DRIVEN = 1
# One site of padding on each side in global placement only, so that the cells of the setup repair find
# room next to the paths that it repairs. Without it the rows beside the centre channel and in the lane-0
# corner were 90 to 100% full after the repair (r15), and the ECO could not resize there. The target
# density makes room for the padding.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY = 0.70
# Port buffers drive like the neighbour that the constraints assume (sg13g2_buf_4), so that a chained port's
# slew at the abutment is as sharp as in the block's own timing and its Liberty model.
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(DBE_FLOW_DIR)/global_place_post.tcl
# Slew and capacitance repair aims at 35% of the Liberty slew limit (0.88 ns at the slow corner) and 75% of
# the capacitance limit. At the full limits the repair left nets that reached 3.1 ns and 487 fF once
# extracted (r11), and the setup and recovery paths ran through them.
export PRE_RESIZE_TCL = $(DBE_FLOW_DIR)/repair_cells.tcl
export SLEW_MARGIN = 65
export CAP_MARGIN = 25
export POST_DETAIL_PLACE_TCL = $(DBE_FLOW_DIR)/place_repair.tcl
# Setup margin of the repair after detailed placement (place_repair.tcl)
export DBE_PLACE_SETUP_MARGIN = 0.2

# The detailed placer's improvement pass finds the legal placement beside the upright SRAMs illegal and
# stops (bad optional access), so only legalization runs.
export ENABLE_DPO = 0

# Clock tree
# The trees are built by script ahead of the stock step, which then adds nothing, and their branches are
# balanced before timing repair.
export PRE_CTS_TCL = $(DBE_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DBE_FLOW_DIR)/cts_repair.tcl
# Clock nets at double spacing (clock_rule.tcl): the nets whose pins span more than DBE_CLOCK_RULE_SPAN um
# (0: every clock net), and with DBE_CLOCK_RULE_GATES = 1 the nets from each clock gate to its driver. On the
# global-route estimate of r19c this gave the lowest clock slew of the trials (runs/r19-toward-release-1.1.rst)
# with 907 of 1,358 clock nets spaced. DBE_CLOCK_RULE_CAPACITANCE, when set, is the clock wire capacitance of
# the tree stage's estimates; it is unset, since one value cannot serve spaced and default nets together.
export DBE_CLOCK_RULE_SPAN = 80
export DBE_CLOCK_RULE_GATES = 1
export HOLD_SLACK_MARGIN = 0.03
