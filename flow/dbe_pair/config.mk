# Two abutted Foyaite-DBE blocks on IHP SG13G2

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dbe_pair
export DESIGN_NICKNAME = dbe_pair

PAIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PAIR_FLOW_DIR = $(PAIR_ROOT)/flow/dbe_pair

# Views of the hardened block
export PAIR_DBE_VIEWS ?= $(PAIR_ROOT)/build/views/dbe/base
export ADDITIONAL_LEFS = $(PAIR_DBE_VIEWS)/dbe.lef
export ADDITIONAL_GDS = $(PAIR_DBE_VIEWS)/dbe.gds
export ADDITIONAL_TYP_LIBS = $(PAIR_DBE_VIEWS)/dbe_abutment_typ.lib
export ADDITIONAL_SLOW_LIBS = $(PAIR_DBE_VIEWS)/dbe_abutment_slow.lib
export ADDITIONAL_FAST_LIBS = $(PAIR_DBE_VIEWS)/dbe_abutment_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Synthesis
# dbe comes from its Liberty view, so only the pair's own module is read.
export VERILOG_FILES = $(PAIR_ROOT)/rtl/dbe_pair.sv
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7142

# The flow reads the functional constraints with the test pins free. SDC_FILE is gone by the clock tree
# stage, so the hooks find the file under a name of their own.
export SDC_FILE = $(PAIR_ROOT)/constraints/dbe_pair_func.sdc
export PAIR_SDC_FILE = $(SDC_FILE)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

export NUM_CORES = 4

# Floorplan
# The first outline only carries the netlist into the floorplan hook, which sizes the real one from the
# block's LEF.
export DIE_AREA = 0 0 4000 4000
export CORE_AREA = 0 0 4000 4000
export MAKE_TRACKS = $(PAIR_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(PAIR_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PAIR_FLOW_DIR)/macros_fixed.tcl
# The blocks fill the die but for the strips, so no halo would fit around them.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PAIR_FLOW_DIR)/rows.tcl
export PDN_TCL = $(PAIR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PAIR_FLOW_DIR)/clock_feeds.tcl

# The west strip is wide enough for a TopMetal1 strap of each supply, at the blocks' strap pitch and clear of
# their edge, which the supply straps next to the blocks are not.
export PAIR_WEST_STRIP = 100.8
export PAIR_EDGE_STRIP = 30.24

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PAIR_FLOW_DIR)/routing_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PAIR_FLOW_DIR)/abutment.tcl

# Placement
export PLACE_DENSITY = 0.3
# Port buffers drive like the neighbour that the constraints assume (sg13g2_buf_4)
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell sg13g2_buf_4
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The clock feeds are built with the grid. The stock step is limited to one branch of clk, which has a
# single load and so gets nothing, since it would rebuild the trunk.
export CTS_ARGS = -clk_nets clk_south_out
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PAIR_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.03

# Final
export SKIP_REPORT_METRICS = 1
