# Top level ixf_top on sky130hd, settings by stage. flow/ixf_top/top.mk
# hashes each stage's section and redoes the flow from the first that changed.

# stage: common

ifndef IXF_ROOT
IXF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
IXF_BUILD ?= $(IXF_ROOT)/build

export DESIGN_NAME = ixf_top
export DESIGN_NICKNAME = ixf_top
export PLATFORM = sky130hd
export FLOW_VARIANT ?= base
export NUM_CORES = 4
export IXF_FLOW = $(IXF_ROOT)/flow
export IXF_FLOW_DIR = $(IXF_ROOT)/flow/ixf_top

# inputs
IXF_TOP_NETLIST ?= $(IXF_BUILD)/ixf_top/synth.v
IXF_TOP_SDC ?= $(IXF_ROOT)/constraints/ixf_top.sdc
IXF_TILE_LEF ?= $(IXF_BUILD)/ixf_top/views/ixf_tile.lef
IXF_TILE_SLOW_LIB ?= $(IXF_BUILD)/ixf_tile/ixf_tile_slow.lib
IXF_TILE_FAST_LIB ?= $(IXF_BUILD)/ixf_tile/ixf_tile_fast.lib
IXF_SENSOR_LEF ?= $(IXF_ROOT)/views/thermal_sensor.lef
IXF_SENSOR_SLOW_LIB ?= $(IXF_ROOT)/views/thermal_sensor_ss_100C_1v60.lib
IXF_SENSOR_FAST_LIB ?= $(IXF_ROOT)/views/thermal_sensor_ff_n40C_1v95.lib
IXF_SRAM_VIEWS ?= $(IXF_BUILD)/ixf_top/views
IXF_SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

export SYNTH_NETLIST_FILES = $(IXF_TOP_NETLIST)
export SDC_FILE = $(IXF_TOP_SDC)
export ADDITIONAL_LEFS = $(IXF_TILE_LEF) $(IXF_SRAM_VIEWS)/$(IXF_SRAM).lef $(IXF_SENSOR_LEF)
IXF_TILE_GDS ?= $(IXF_BUILD)/ixf_tile/final.gds
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(IXF_SRAM).gds $(IXF_TILE_GDS)
# The sensor is the analog team's black box, with no layout of its own here.
export GDS_ALLOW_EMPTY = thermal_sensor

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(IXF_SRAM_VIEWS)/$(IXF_SRAM).lib $(wildcard $(IXF_TILE_SLOW_LIB)) $(IXF_SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(IXF_SRAM_VIEWS)/$(IXF_SRAM).lib $(wildcard $(IXF_TILE_FAST_LIB)) $(IXF_SENSOR_FAST_LIB)

# stage: floorplan
export DIE_AREA = 0 0 2450 2040
export CORE_AREA = 10 10 2440 2030
export MACRO_PLACEMENT_TCL = $(IXF_ROOT)/flow/ixf_top/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(IXF_ROOT)/flow/ixf_top/tapcell.tcl
export PDN_TCL = $(IXF_ROOT)/flow/ixf_top/pdn.tcl
export POST_FLOORPLAN_TCL = $(IXF_ROOT)/flow/ixf_top/post_floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(IXF_ROOT)/flow/ixf_top/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# stage: place
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The placer weights nets by timing but keeps none of its trial buffers,
# which took half again the logic's area and pushed the issue logic and the
# schedule out of the spine. Repair after placement and after the tree
# buffers on the settled placement instead.
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(IXF_ROOT)/flow/ixf_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(IXF_ROOT)/flow/ixf_top/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(IXF_ROOT)/flow/common/tie_padding.tcl

# stage: cts
# Repair after the tree runs in our own hook, with the clock propagated, so
# that port budgets are judged against the built tree.
export IXF_FLOW_SDC = $(IXF_TOP_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# One clkbuf_4 leaf reached four of the loader's port registers over 120 by
# 270 um and gave them 202 ps of slew and 0.67 ns of lateness (run s04), so
# leaves are kept small.
export CTS_CLUSTER_DIAMETER = 60
export CTS_CLUSTER_SIZE = 20
export PRE_CTS_TCL = $(IXF_ROOT)/flow/common/tie_padding.tcl
export POST_CTS_TCL = $(IXF_ROOT)/flow/ixf_top/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
# The margin of 0.15 ns left +0.114 ns at sign-off (s04), and padded the
# spine's scan paths with buffers that crowd its routing.
export HOLD_SLACK_MARGIN = 0.08
export SKIP_REPORT_METRICS = 1

# stage: grt
# routing: signals up to met5, the tiles keep met1 to met4 below the grid
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met5
export FASTROUTE_TCL = $(IXF_ROOT)/flow/ixf_top/fastroute.tcl
# The flow's repair after global routing buffers the chain hops and the
# operand nets into the tiles for sharper edges than any limit asks, and
# the incremental routing of its 1,300 buffers then overflowed at tile 3
# (run t23). Our own repair on the global routes sizes cells instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(IXF_ROOT)/flow/ixf_top/post_global_route.tcl
# The first global route may end with a few gcell edges short of tracks
# under the outer tiles' lower edges, where the bus band's wires cross the
# rows that feed the tiles' pins. The router's passes stop improving them
# (68 edges in run t88 from pass 80 on), and the detailed router clears
# them: t89 routed with no violation from 67 such edges.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# stage: route

# stage: eco

# stage: final
