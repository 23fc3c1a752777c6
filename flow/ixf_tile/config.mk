# Tile layout settings, by stage. tools/flow.mk hashes each stage's section
# and redoes the flow from the first section that changed.

# stage: common
export DESIGN_NAME = ixf_tile
export DESIGN_NICKNAME = ixf_tile
export PLATFORM = sky130hd

IXF_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
IXF_TILE_BUILD = $(IXF_ROOT)/build/ixf_tile
export IXF_FLOW = $(IXF_ROOT)/flow

export SYNTH_NETLIST_FILES = $(IXF_TILE_BUILD)/synth.v
export SDC_FILE = $(IXF_TILE_BUILD)/flow.sdc
export IXF_FLOW_SDC = $(IXF_TILE_BUILD)/flow.sdc

SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export OR_SEED = 7
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.3

# stage: floorplan
# The outline follows synthesis: a fixed width so that four tiles and three
# 40 um channels fill the top's north edge, and the height that gives 58%
# utilization. tools/flow.mk writes it to outline.mk. A height set here
# freezes the outline.
export IXF_TILE_WIDTH = 537.74
export IXF_TILE_HEIGHT =
export IXF_TILE_UTILIZATION = 58
export IXF_TILE_MARGIN_X = 4.60
export IXF_TILE_MARGIN_Y = 5.44
-include $(IXF_TILE_BUILD)/outline.mk

export FOOTPRINT_TCL = $(IXF_FLOW)/ixf_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(IXF_FLOW)/ixf_tile/post_floorplan.tcl
export PDN_TCL = $(IXF_FLOW)/ixf_tile/pdn.tcl

# stage: place
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(IXF_FLOW)/ixf_tile/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(IXF_FLOW)/common/tie_padding.tcl

# stage: cts
# Timing repair after the tree runs in our own hook, with the clock
# propagated, so that port budgets are judged against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export PRE_CTS_TCL = $(IXF_FLOW)/common/tie_padding.tcl
export POST_CTS_TCL = $(IXF_FLOW)/ixf_tile/post_cts.tcl

# stage: route
export PRE_GLOBAL_ROUTE_TCL = $(IXF_FLOW)/ixf_tile/pre_global_route.tcl
# antenna rounds below the limits after detailed routing (post_detail_route.tcl)
export POST_DETAIL_ROUTE_TCL = $(IXF_FLOW)/ixf_tile/post_detail_route.tcl
export IXF_ANTENNA_MARGIN = 30
export IXF_ANTENNA_DIFF_MARGIN = 15
export IXF_ANTENNA_ROUNDS = 3

# stage: final
# Metal fill is left to the top, which fills over the tiles with its own.
export USE_FILL = 0
