# Layout of the top, ixf_top

IXF_TOP_CONFIG ?= $(IXF_ROOT)/flow/ixf_top/config.mk
IXF_TOP_WORK ?= $(TOP_BUILD)/orfs
IXF_TOP_RESULTS = $(IXF_TOP_WORK)/results/sky130hd/ixf_top/base
IXF_TOP_REPORTS = $(TOP_BUILD)/reports
IXF_TOP_THREADS = 4
# The tile's timing views must come from its routed database, whose clock
# pin carries the tile's tree and its insertion delay.
IXF_TILE_VIEWS ?= $(TILE_BUILD)
# The layout reads copies of them whose hold checks at the tile's inputs are
# raised to the early side of the tile's port budgets (0.2 ns after the
# tile's mean clock arrival), so that the top's hold repairs keep its early
# paths into the tile within them. chain_in is left out: each of its hops
# comes straight from the next tile's chain_out across a cell-free gap, where
# no delay cell can stand (run t54). On t95 the windows gave the hold repair
# after the tree 590 endpoints (172 without), and sign-off's tile budgets
# were met in 60 of 64 figures (48 on t92 without them). Sign-off reads the
# tile's own views.
IXF_TILE_FLOW_VIEWS = $(TOP_BUILD)/views
IXF_TILE_EARLY_GROUPS = config issue operand result_row
IXF_TOP_SETTINGS ?= IXF_TOP_NETLIST=$(TOP_BUILD)/synth.v IXF_TOP_SDC=$(IXF_ROOT)/$(TOP_SDC) \
  IXF_TILE_SLOW_LIB=$(IXF_TILE_FLOW_VIEWS)/ixf_tile_slow.lib IXF_TILE_FAST_LIB=$(IXF_TILE_FLOW_VIEWS)/ixf_tile_fast.lib
SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

include $(IXF_ROOT)/tools/top.mk

.PHONY: top-views top-floorplan top-place top-cts top-grt top-route top-eco top-final top-report top-check \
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

# Run-time tile abstract with the antenna figures behind each pin, layer by
# layer, measured on the tile's GDS: the gate and diffusion areas that join
# the pin on each layer and the side area of the tile's own metal on it, so
# that the top's antenna check and repair see the nets into the tiles as
# they are laid.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(TOP_BUILD)/views/ixf_tile.lef: $(TILE_BUILD)/ixf_tile.lef $(TILE_BUILD)/final.done flow/common/abstract_antenna.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/common/abstract_antenna.py --abstract $(TILE_BUILD)/ixf_tile.lef --gds $(TILE_BUILD)/final.gds \
	  --top ixf_tile --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --threads $(IXF_TOP_THREADS) \
	  --output $@.new && mv -f $@.new $@

$(IXF_TILE_FLOW_VIEWS)/ixf_tile_%.lib: $(IXF_TILE_VIEWS)/ixf_tile_%.lib $(TILE_BUILD)/view_%_insertion.txt \
    $(TILE_BUILD)/views.sdc $(TILE_BUILD)/ixf_tile.lef flow/ixf_tile/budget_window.py
	mkdir -p $(@D)
	python3 flow/ixf_tile/budget_window.py --liberty $< --lef $(TILE_BUILD)/ixf_tile.lef --sdc $(TILE_BUILD)/views.sdc \
	  --insertion $(TILE_BUILD)/view_$*_insertion.txt --groups "$(IXF_TILE_EARLY_GROUPS)" --sides min --output $@.new \
	  > $(IXF_TILE_FLOW_VIEWS)/ixf_tile_$*_windows.txt || { rm -f $@.new; exit 1; }
	mv -f $@.new $@
	@echo "$@:"; cat $(IXF_TILE_FLOW_VIEWS)/ixf_tile_$*_windows.txt

top-views: $(TOP_BUILD)/views/$(SRAM_NAME).lef $(TOP_BUILD)/views/$(SRAM_NAME).lib $(TOP_BUILD)/views/ixf_tile.lef \
  $(IXF_TILE_FLOW_VIEWS)/ixf_tile_slow.lib $(IXF_TILE_FLOW_VIEWS)/ixf_tile_fast.lib

# Each stage is redone when the hash of its inputs changes, and then every
# later stage too.
TOP_STAGES = floorplan place cts grt route eco final
top_later = $(addprefix $(TOP_BUILD)/,$(addsuffix .done,$(wordlist $(1),7,$(TOP_STAGES))))
top_section = $(call config_section,$(IXF_TOP_CONFIG),$(1))
top_summary = @grep -E -A1 "^(setup|hold|func|cells|Design area)" $(IXF_TOP_REPORTS)/$(1).rpt | grep -v -e "^--" -e WARNING

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_BUILD)/views/$(SRAM_NAME).lef \
  $(TOP_BUILD)/views/$(SRAM_NAME).lib $(TOP_BUILD)/views/ixf_tile.lef \
  $(IXF_TILE_FLOW_VIEWS)/ixf_tile_slow.lib $(IXF_TILE_FLOW_VIEWS)/ixf_tile_fast.lib \
  $(addprefix flow/ixf_top/,macros.tcl tapcell.tcl pdn.tcl post_floorplan.tcl pins.tcl geometry.tcl cell_free.tcl fastroute.tcl) \
  tools/top_repair.tcl
TOP_PLACE_INPUTS = $(addprefix flow/ixf_top/,pre_global_place.tcl chain_repeaters.tcl sram_outputs.tcl post_global_place.tcl scan_ports.tcl) \
  flow/common/scan.tcl flow/common/tie_padding.tcl
TOP_CTS_INPUTS = flow/ixf_top/post_cts.tcl flow/ixf_top/tile_clock.tcl flow/ixf_top/axi_clock.tcl flow/ixf_top/case_trees.tcl
TOP_GRT_INPUTS = flow/ixf_top/post_global_route.tcl flow/ixf_top/case_trees.tcl
TOP_ECO_INPUTS = tools/top_eco.tcl tools/top.mk flow/ixf_top/fastroute.tcl flow/common/tie_padding.tcl flow/ixf_top/clock_reaim.tcl \
  flow/common/antenna_margin.tcl \
  flow/ixf_top/report.tcl
TOP_FINAL_INPUTS = flow/common/pin_drawing.py flow/common/hole_fill.py

$(TOP_BUILD)/floorplan.stamp: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_FLOORPLAN_INPUTS); $(call top_section,common); $(call top_section,floorplan))
$(TOP_BUILD)/place.stamp: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_PLACE_INPUTS); $(call top_section,place))
$(TOP_BUILD)/cts.stamp: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_CTS_INPUTS); $(call top_section,cts))
$(TOP_BUILD)/grt.stamp: $(TOP_GRT_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_GRT_INPUTS); $(call top_section,grt))
$(TOP_BUILD)/route.stamp: FORCE
	$(call stamp,$(call top_section,route))
$(TOP_BUILD)/eco.stamp: $(TOP_ECO_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_ECO_INPUTS); $(call top_section,eco))
$(TOP_BUILD)/final.stamp: $(TOP_FINAL_INPUTS) FORCE
	$(call stamp,sha256sum $(TOP_FINAL_INPUTS); $(call top_section,final))

# The netlist and constraints stand in as the flow's own synthesis results.
$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.stamp
	rm -f $(call top_later,1)
	mkdir -p $(IXF_TOP_RESULTS) $(IXF_TOP_REPORTS)
	rm -f $(IXF_TOP_RESULTS)/[1-6]_*
	cp $(TOP_BUILD)/synth.v $(IXF_TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(IXF_TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_report,2_floorplan)
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(TOP_BUILD)/place.stamp
	rm -f $(call top_later,2) $(IXF_TOP_RESULTS)/[3-6]_*
	$(TOP_FLOW) do-place
	$(call top_report,3_place)
	cp $(IXF_TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	cp $(IXF_TOP_RESULTS)/3_place.v $(TOP_BUILD)/placed.v
	$(call top_summary,3_place)
	touch $@

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(TOP_BUILD)/cts.stamp
	rm -f $(call top_later,3) $(IXF_TOP_RESULTS)/[4-6]_*
	$(TOP_FLOW) do-cts
	$(call top_report,4_cts)
	$(call top_summary,4_cts)
	touch $@

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/cts.done $(TOP_BUILD)/grt.stamp
	rm -f $(call top_later,4) $(IXF_TOP_RESULTS)/5_* $(IXF_TOP_RESULTS)/6_*
	$(TOP_FLOW) do-5_1_grt
	$(call top_report,5_1_grt)
	$(call top_summary,5_1_grt)
	touch $@

# The router's own database is kept for the ECO stage.
$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done $(TOP_BUILD)/route.stamp
	rm -f $(call top_later,5) $(IXF_TOP_RESULTS)/5_2_* $(IXF_TOP_RESULTS)/5_3_* $(IXF_TOP_RESULTS)/5_route* $(IXF_TOP_RESULTS)/6_*
	$(TOP_FLOW) do-5_2_route
	mv $(IXF_TOP_RESULTS)/5_2_route.odb $(IXF_TOP_RESULTS)/5_2_routed.odb
	touch $@

# ECO on the routed database, then fill cells
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/route.done $(TOP_BUILD)/eco.stamp
	rm -f $(call top_later,6) $(IXF_TOP_RESULTS)/5_2_route.odb $(IXF_TOP_RESULTS)/5_3_* $(IXF_TOP_RESULTS)/5_route* $(IXF_TOP_RESULTS)/6_*
	$(call top_eco,5_2_routed.odb,5_2_route.odb)
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,5_route)
	$(call top_summary,5_route)
	touch $@

# Final report, GDS with the tile and SRAM layouts merged, and the files
# that sign-off and the equivalence check read. The top's pins are copied
# onto their drawing layers, as the tile's are.
$(TOP_BUILD)/final.done: $(TOP_BUILD)/eco.done $(TOP_BUILD)/final.stamp
	rm -f $(IXF_TOP_RESULTS)/6_*
	$(TOP_FLOW) do-finish do-gds
	klayout -zz -r $(IXF_ROOT)/flow/common/pin_drawing.py \
	  -rd input=$(IXF_TOP_RESULTS)/6_final.gds -rd output=$(IXF_TOP_RESULTS)/6_final_pins.gds
	klayout -zz -r $(IXF_ROOT)/flow/common/hole_fill.py \
	  -rd input=$(IXF_TOP_RESULTS)/6_final_pins.gds -rd output=$(TOP_BUILD)/final.gds \
	  > $(IXF_TOP_REPORTS)/hole_fill.log 2>&1 || { cat $(IXF_TOP_REPORTS)/hole_fill.log; exit 1; }
	cat $(IXF_TOP_REPORTS)/hole_fill.log
	cp $(IXF_TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(IXF_TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	touch $@

top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/place.done
top-cts: $(TOP_BUILD)/cts.done
top-grt: $(TOP_BUILD)/grt.done
top-route: $(TOP_BUILD)/route.done
top-eco: $(TOP_BUILD)/eco.done
top-final: $(TOP_BUILD)/final.done

IXF_TOP_STEP ?= 3_place
IXF_TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(TOP_BUILD)/views/ixf_tile.lef $(TOP_BUILD)/views/$(SRAM_NAME).lef $(IXF_ROOT)/views/thermal_sensor.lef

# floorplan and scan rules: the tile's utilization, then the placed top
top-check:
	IXF_LEVEL=tile IXF_LEFS="$(wordlist 1,2,$(IXF_TOP_LEFS))" IXF_DEF=$(TILE_BUILD)/placed.def \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl
	IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_CONFIG=$(IXF_TOP_CONFIG) IXF_PENDING=$(IXF_ROOT)/signoff/pending \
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
	    sensor_ring_wires chain_repeaters; do \
	  grep -q "^FAIL $$rule:" $(IXF_TOP_REPORTS)/check_spoiled.txt || { echo "not caught: $$rule"; exit 1; }; \
	done
	! IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_CONFIG=$(IXF_TOP_CONFIG) IXF_PENDING=$(IXF_ROOT)/tests/cases/floorplan_pending_stale \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl \
	  > $(IXF_TOP_REPORTS)/check_stale_row.txt 2>&1
	grep -q "^FAIL pins_placed: .* now passes, so its pending row must go" $(IXF_TOP_REPORTS)/check_stale_row.txt \
	  || { echo "not caught: a pending row of a rule that passes"; exit 1; }

top-images:
	IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(IXF_TOP_RESULTS)/$(IXF_TOP_STEP).def \
	  IXF_IMAGE_DIR=$(TOP_BUILD)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/flow/ixf_top/images.tcl

# one saved step's report and DEF, again
top-report:
	$(call top_report,$(IXF_TOP_STEP))
