# Layout of the top, ixf_top

IXF_TOP_CONFIG ?= $(IXF_ROOT)/flow/ixf_top/config.mk
IXF_TOP_WORK ?= $(TOP_BUILD)/orfs
IXF_TOP_RESULTS = $(IXF_TOP_WORK)/results/sky130hd/ixf_top/base
IXF_TOP_REPORTS = $(TOP_BUILD)/reports
IXF_TOP_THREADS = 4
# The tile's timing views must come from its routed database, whose clock
# pin carries the tile's tree and its insertion delay.
IXF_TILE_VIEWS ?= $(TILE_BUILD)
IXF_TOP_SETTINGS ?= IXF_TOP_NETLIST=$(TOP_BUILD)/synth.v IXF_TOP_SDC=$(IXF_ROOT)/$(TOP_SDC) \
  IXF_TILE_SLOW_LIB=$(IXF_TILE_VIEWS)/ixf_tile_slow.lib IXF_TILE_FAST_LIB=$(IXF_TILE_VIEWS)/ixf_tile_fast.lib
SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

include $(IXF_ROOT)/tools/top.mk

.PHONY: top-views top-floorplan top-place top-cts top-grt top-route top-final top-report top-check \
  top-check-case top-images

# Run-time SRAM views. The LEF gets an antenna gate area on every input so
# that the router protects the nets into the macro. The Liberty loses the
# 0.04 ns slew limit on address and mask pins, which no cell can meet; the
# SDC bounds those pins instead.
$(TOP_BUILD)/views/$(SRAM_NAME).lef: $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(TOP_BUILD)/views/$(SRAM_NAME).lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

top-views: $(TOP_BUILD)/views/$(SRAM_NAME).lef $(TOP_BUILD)/views/$(SRAM_NAME).lib

# The netlist and constraints stand in as the flow's own synthesis results.
top-floorplan: top-views $(TOP_BUILD)/synth.v
	mkdir -p $(IXF_TOP_RESULTS) $(IXF_TOP_REPORTS)
	cp $(TOP_BUILD)/synth.v $(IXF_TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(IXF_TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_report,2_floorplan)

top-place: top-floorplan
	$(TOP_FLOW) do-place
	$(call top_report,3_place)
	cp $(IXF_TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	cp $(IXF_TOP_RESULTS)/3_place.v $(TOP_BUILD)/placed.v
	@grep -E -A1 "^(setup|hold|func|cells|Design area)" $(IXF_TOP_REPORTS)/3_place.rpt | grep -v -e "^--" -e WARNING

# clock tree and global routing
top-cts: top-place
	$(TOP_FLOW) do-cts
	$(call top_report,4_cts)
	@grep -E -A1 "^(setup|hold|func|cells|Design area)" $(IXF_TOP_REPORTS)/4_cts.rpt | grep -v -e "^--" -e WARNING

top-grt: top-cts
	$(TOP_FLOW) do-5_1_grt
	$(call top_report,5_1_grt)
	@grep -E -A1 "^(setup|hold|func|cells|Design area)" $(IXF_TOP_REPORTS)/5_1_grt.rpt | grep -v -e "^--" -e WARNING

# detailed routing and fill cells
top-route: top-grt
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,5_route)
	@grep -E -A1 "^(setup|hold|func|cells|Design area)" $(IXF_TOP_REPORTS)/5_route.rpt | grep -v -e "^--" -e WARNING

# Final report, GDS with the tile and SRAM layouts merged, and the files
# that sign-off and the equivalence check read. The top's pins are copied
# onto their drawing layers, as the tile's are.
top-final: top-route
	$(TOP_FLOW) do-finish do-gds
	klayout -zz -r $(IXF_ROOT)/flow/common/pin_drawing.py \
	  -rd input=$(IXF_TOP_RESULTS)/6_final.gds -rd output=$(TOP_BUILD)/final.gds
	cp $(IXF_TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(IXF_TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v

IXF_TOP_STEP ?= 3_place
IXF_TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(TILE_BUILD)/ixf_tile.lef $(TOP_BUILD)/views/$(SRAM_NAME).lef $(IXF_ROOT)/views/thermal_sensor.lef

# floorplan and scan rules: the tile's utilization, then the placed top
top-check:
	IXF_LEVEL=tile IXF_LEFS="$(wordlist 1,2,$(IXF_TOP_LEFS))" IXF_DEF=$(TILE_BUILD)/placed.def \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl
	IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_CONFIG=$(IXF_TOP_CONFIG) \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl

# The check must fail on a spoiled copy of the same layout, on each rule
# that the spoiling breaks.
top-check-case:
	! IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_CONFIG=$(IXF_TOP_CONFIG) IXF_EDIT=$(IXF_ROOT)/tests/cases/floorplan_spoiled.tcl \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl \
	  > $(IXF_TOP_REPORTS)/check_spoiled.txt 2>&1
	grep -E "^(FAIL|[0-9]+ passed)" $(IXF_TOP_REPORTS)/check_spoiled.txt
	for rule in sensor_centre tile_orientation sensor_ring_cells sensor_ring_routing_blockage_met2 cell_free_rows \
	    sensor_ring_wires; do \
	  grep -q "^FAIL $$rule:" $(IXF_TOP_REPORTS)/check_spoiled.txt || { echo "not caught: $$rule"; exit 1; }; \
	done

top-images:
	IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_IMAGE_DIR=$(TOP_BUILD)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/flow/ixf_top/images.tcl

# one saved step's report and DEF, again
top-report:
	$(call top_report,$(IXF_TOP_STEP))
