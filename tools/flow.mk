# Synthesis (gatesyn) and layout (laypnr under the OpenROAD flow scripts)

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The layout configurations read the kit's path from the environment.
export PDK_ROOT
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
SIGNOFF_HOME ?= /opt/signoff
THREADS := 4

IXF_ROOT := $(abspath .)
BUILD := $(IXF_ROOT)/build

SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

RTL_SOURCES := rtl/ixf_pkg.sv $(filter-out rtl/ixf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC ?= constraints/ixf_tile.sdc
TOP_SDC ?= constraints/ixf_top.sdc

.PHONY: FORCE
FORCE:

# A stamp is rewritten only when the text that its recipe prints changes,
# so a stage is redone when the content of its inputs changes, not their
# dates. Paths are written relative to the checkout, so that a checkout in
# another folder finds its stages current.
define stamp
	@mkdir -p $(@D)
	@{ $(1); } | sed 's|$(IXF_ROOT)/||g' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

define copy_if_changed
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then cp $(1) $(2); echo "changed: $(2)"; fi
endef

# hash of one stage's section of a layout config.mk
config_section = awk '/^\# stage: /{section=$$3} section=="$(2)"' $(1) | sha256sum

# ---------------------------------------------------------------------------
# synthesis

synth_environment = SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_REPORT_DIR=$(3) \
  SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_THREADS=$(THREADS) SYNTH_TECH_LEF=$(TECH_LEF) \
  SYNTH_LIBERTY=$(SLOW_LIB) SYNTH_SOURCES="$(RTL_SOURCES)" \
  SYNTH_MACRO_LIBERTY="$(5)" SYNTH_BLACKBOXES="$(6)"

TILE_BUILD := $(BUILD)/ixf_tile
TOP_BUILD := $(BUILD)/ixf_top

$(TILE_BUILD)/synth.stamp: FORCE
	$(call stamp,sha256sum $(RTL_SOURCES) tools/synth.tcl $(TILE_SDC) $(SLOW_LIB) $(TECH_LEF))

$(TILE_BUILD)/synth/netlist.v: $(TILE_BUILD)/synth.stamp
	@mkdir -p $(TILE_BUILD)/synth
	$(call synth_environment,ixf_tile,$(TILE_BUILD)/synth/netlist.v,$(TILE_BUILD)/synth,$(TILE_SDC),,) \
	  $(GATESYN) tools/synth.tcl > $(TILE_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu)" $(TILE_BUILD)/synth/synth.log || true

# The netlist is copied only when its text changes, so that an RTL edit
# which synthesizes to the same cells leaves the layout as it is.
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth/netlist.v
	$(call copy_if_changed,$<,$@)

# The top's synthesis times the tile by a frozen copy of its slow timing
# view (views/ixf_tile_synthesis_ss_100C_1v60.lib, written by tile-views
# from the routed tile of s06 and committed with the frozen RTL), so that a
# change to the tile's layout or views leaves the top's netlist as it is.
# The top's layout reads the tile's current views.
TOP_MACRO_LIBS = $(SRAM_LIB) $(wildcard views/thermal_sensor_ss*.lib) views/ixf_tile_synthesis_ss_100C_1v60.lib

$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,sha256sum $(RTL_SOURCES) tools/synth.tcl $(TOP_SDC) $(SLOW_LIB) $(TECH_LEF) $(TOP_MACRO_LIBS))

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/synth
	$(call synth_environment,ixf_top,$(TOP_BUILD)/synth/netlist.v,$(TOP_BUILD)/synth,$(TOP_SDC),$(TOP_MACRO_LIBS),ixf_tile thermal_sensor) \
	  $(GATESYN) tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu)" $(TOP_BUILD)/synth/synth.log || true

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth/netlist.v
	$(call copy_if_changed,$<,$@)

# ---------------------------------------------------------------------------
# tile layout

TILE_CONFIG := flow/ixf_tile/config.mk
TILE_RESULTS := $(TILE_BUILD)/orfs/results/sky130hd/ixf_tile/base
TILE_LOGS := $(TILE_BUILD)/orfs/logs/sky130hd/ixf_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports

# Synthesis is ours, so the flow is told that its own netlist and SDC are
# up to date (-o) and never runs its synthesis.
TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IXF_ROOT)/$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD)/orfs \
  IXF_ROOT=$(IXF_ROOT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) LIB_FILES=$(SLOW_LIB) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

LAYPNR_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(LAYPNR) -exit -no_init -threads $(THREADS)

$(TILE_BUILD)/flow.sdc: FORCE
	@test -f $(TILE_SDC) || { echo "no tile constraints: $(TILE_SDC)"; exit 1; }
	$(call copy_if_changed,$(TILE_SDC),$@)

# Timing views are written without driving cells, which would otherwise be
# counted into every arc of the model.
$(TILE_BUILD)/views.sdc: $(TILE_BUILD)/flow.sdc
	grep -v set_driving_cell $< > $@

# outline from the synthesized area at the configured utilization
$(TILE_BUILD)/outline.stamp: $(TILE_BUILD)/synth.v FORCE
	$(call stamp,cat $(TILE_BUILD)/synth/area.rpt; $(call config_section,$(TILE_CONFIG),floorplan))

# Width fixed, height from the synthesized area at the configured
# utilization, in whole rows (2.72 um) and sites (0.46 um), unless the
# configuration fixes the height.
config_value = $(shell awk '$$1=="export" && $$2=="$(2)" {print $$4}' $(1))

$(TILE_BUILD)/outline.mk: $(TILE_BUILD)/outline.stamp
	@awk -v area=$$(awk '$$1=="area"{print $$2}' $(TILE_BUILD)/synth/area.rpt) \
	  -v util=$(call config_value,$(TILE_CONFIG),IXF_TILE_UTILIZATION) \
	  -v width=$(call config_value,$(TILE_CONFIG),IXF_TILE_WIDTH) \
	  -v margin_x=$(call config_value,$(TILE_CONFIG),IXF_TILE_MARGIN_X) \
	  -v margin_y=$(call config_value,$(TILE_CONFIG),IXF_TILE_MARGIN_Y) \
	  -v fixed_height=$(call config_value,$(TILE_CONFIG),IXF_TILE_HEIGHT) \
	  -v text=$(TILE_BUILD)/outline.txt 'BEGIN { \
	    if (area <= 0 || util <= 0 || width <= 0) { print "outline: no synthesized area" > "/dev/stderr"; exit 1 } \
	    sites = int((width - 2 * margin_x) / 0.46 + 1e-6); core_width = sites * 0.46; \
	    rows = int(area / (util / 100) / core_width / 2.72) + 1; \
	    if (fixed_height > 0) rows = int((fixed_height - 2 * margin_y) / 2.72 + 1e-6); \
	    core_height = rows * 2.72; util = 100 * area / (core_width * core_height); \
	    height = core_height + 2 * margin_y; \
	    printf "export DIE_AREA = 0 0 %.2f %.2f\n", width, height; \
	    printf "export CORE_AREA = %.2f %.2f %.2f %.2f\n", margin_x, margin_y, margin_x + core_width, margin_y + core_height; \
	    printf "ixf_tile outline %.2f x %.2f um (%.4f mm2), core %.2f x %.2f um, %d rows; synthesized area %.0f um2 at %.1f%%\n", \
	      width, height, width * height / 1e6, core_width, core_height, rows, area, util > text }' > $@.new
	@mv -f $@.new $@
	@cat $(TILE_BUILD)/outline.txt

TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/synth.v $(TILE_BUILD)/flow.sdc $(TILE_BUILD)/outline.mk \
  flow/ixf_tile/pins.tcl flow/ixf_tile/post_floorplan.tcl flow/ixf_tile/pdn.tcl flow/common/scan.tcl

$(TILE_BUILD)/floorplan.stamp: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,sha256sum $(TILE_FLOORPLAN_INPUTS); \
	  $(call config_section,$(TILE_CONFIG),common); $(call config_section,$(TILE_CONFIG),floorplan))

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/floorplan.stamp
	@mkdir -p $(TILE_RESULTS) $(TILE_REPORTS)
	rm -f $(TILE_RESULTS)/[1-6]_* $(TILE_BUILD)/placed.done $(TILE_BUILD)/cts.done $(TILE_BUILD)/route.done
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_BUILD)/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f "floorplan: %e s" $(TILE_ORFS) floorplan
	touch $@

TILE_PLACE_INPUTS = flow/ixf_tile/post_global_place.tcl flow/common/scan.tcl flow/common/tie_padding.tcl

$(TILE_BUILD)/place.stamp: $(TILE_PLACE_INPUTS) FORCE
	$(call stamp,sha256sum $(TILE_PLACE_INPUTS); $(call config_section,$(TILE_CONFIG),place))

$(TILE_BUILD)/placed.done: $(TILE_BUILD)/floorplan.done $(TILE_BUILD)/place.stamp
	rm -f $(TILE_RESULTS)/[3-6]_* $(TILE_BUILD)/cts.done $(TILE_BUILD)/route.done
	/usr/bin/time -f "place: %e s" $(TILE_ORFS) -o $(TILE_RESULTS)/2_floorplan.odb -o $(TILE_RESULTS)/2_floorplan.sdc place
	IXF_DATABASE=$(TILE_RESULTS)/3_place.odb IXF_SDC=$(TILE_BUILD)/flow.sdc IXF_DEF=$(TILE_BUILD)/placed.def \
	  IXF_SLOW_LIB=$(SLOW_LIB) IXF_FAST_LIB=$(FAST_LIB) \
	  $(LAYPNR_RUN) flow/ixf_tile/report_timing.tcl > $(TILE_REPORTS)/placed_timing.rpt 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/placed_timing.rpt; exit 1; }
	@grep -E "^(setup|hold|cells|Design area)" $(TILE_REPORTS)/placed_timing.rpt
	touch $@

TILE_CTS_INPUTS = flow/ixf_tile/post_cts.tcl flow/common/tie_padding.tcl

$(TILE_BUILD)/cts.stamp: $(TILE_CTS_INPUTS) FORCE
	$(call stamp,sha256sum $(TILE_CTS_INPUTS); $(call config_section,$(TILE_CONFIG),cts))

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/placed.done $(TILE_BUILD)/cts.stamp
	rm -f $(TILE_RESULTS)/[4-6]_* $(TILE_BUILD)/route.done
	/usr/bin/time -f "cts: %e s" $(TILE_ORFS) -o $(TILE_RESULTS)/3_place.odb -o $(TILE_RESULTS)/3_place.sdc cts
	IXF_DATABASE=$(TILE_RESULTS)/4_cts.odb IXF_SDC=$(TILE_BUILD)/flow.sdc IXF_DEF=$(TILE_BUILD)/cts.def \
	  IXF_SLOW_LIB=$(SLOW_LIB) IXF_FAST_LIB=$(FAST_LIB) IXF_PROPAGATED=1 \
	  $(LAYPNR_RUN) flow/ixf_tile/report_timing.tcl > $(TILE_REPORTS)/cts_timing.rpt 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/cts_timing.rpt; exit 1; }
	@grep -E "^(setup|hold|cells|Design area)" $(TILE_REPORTS)/cts_timing.rpt
	touch $@

TILE_ROUTE_INPUTS = flow/ixf_tile/pre_global_route.tcl flow/ixf_tile/post_detail_route.tcl flow/common/antenna_margin.tcl \
  flow/common/tie_padding.tcl

$(TILE_BUILD)/route.stamp: $(TILE_ROUTE_INPUTS) FORCE
	$(call stamp,sha256sum $(TILE_ROUTE_INPUTS); $(call config_section,$(TILE_CONFIG),route))

$(TILE_BUILD)/route.done: $(TILE_BUILD)/cts.done $(TILE_BUILD)/route.stamp
	rm -f $(TILE_RESULTS)/[5-6]_*
	/usr/bin/time -f "route: %e s" $(TILE_ORFS) -o $(TILE_RESULTS)/4_cts.odb -o $(TILE_RESULTS)/4_cts.sdc route
	IXF_DATABASE=$(TILE_RESULTS)/5_route.odb IXF_SDC=$(TILE_BUILD)/flow.sdc IXF_DEF=$(TILE_BUILD)/routed.def IXF_SPEF=$(TILE_BUILD)/routed.spef \
	  IXF_SLOW_LIB=$(SLOW_LIB) IXF_FAST_LIB=$(FAST_LIB) IXF_PROPAGATED=1 IXF_ROUTED=1 \
	  $(LAYPNR_RUN) flow/ixf_tile/report_timing.tcl > $(TILE_REPORTS)/route_timing.rpt 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/route_timing.rpt; exit 1; }
	@grep -E "^(setup|hold|cells|Design area)" $(TILE_REPORTS)/route_timing.rpt
	touch $@

$(TILE_BUILD)/final.stamp: FORCE
	$(call stamp,sha256sum flow/common/pin_drawing.py; $(call config_section,$(TILE_CONFIG),final))

$(TILE_BUILD)/final.done: $(TILE_BUILD)/route.done $(TILE_BUILD)/final.stamp
	rm -f $(TILE_RESULTS)/6_*
	/usr/bin/time -f "final: %e s" $(TILE_ORFS) -o $(TILE_RESULTS)/5_route.odb -o $(TILE_RESULTS)/5_route.sdc finish
	klayout -zz -r flow/common/pin_drawing.py -rd input=$(TILE_RESULTS)/6_final.gds -rd output=$(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v
	touch $@

# abstract as soon as pins and grid exist, timing views from the latest
# saved stage (the routed one once it exists, whose clock pin carries the
# tile's tree)
$(TILE_BUILD)/ixf_tile.lef: $(TILE_BUILD)/floorplan.done
	IXF_DATABASE=$(TILE_RESULTS)/2_floorplan.odb IXF_LEF=$@ \
	  $(LAYPNR_RUN) flow/ixf_tile/abstract.tcl > $(TILE_REPORTS)/abstract.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/abstract.log; exit 1; }

# The views are written again when the scripts that write them change.
$(TILE_BUILD)/views.stamp: FORCE
	$(call stamp,sha256sum flow/ixf_tile/timing_view.tcl flow/ixf_tile/budget_window.py)

# The written model carries only the tile's own checks at its inputs, so
# each corner's view has the late check at rst_n raised to the window of
# its port budget, which the top's repair must then meet.
TILE_WINDOW_GROUPS := rst_n
# Only the late side: the early windows took about 600 hold buffers into
# the spine at the top, whose global routing then failed (run t54).
TILE_WINDOW_SIDES := max

$(TILE_BUILD)/ixf_tile_%.lib: $(TILE_BUILD)/route.done $(TILE_BUILD)/views.sdc $(TILE_BUILD)/views.stamp \
    $(TILE_BUILD)/ixf_tile.lef
	IXF_DATABASE=$$(for stage in 5_route 4_cts 3_place; do \
	    if [ -f $(TILE_RESULTS)/$$stage.odb ]; then echo $(TILE_RESULTS)/$$stage.odb; break; fi; done) \
	  IXF_SDC=$(TILE_BUILD)/views.sdc IXF_CORNER=$* IXF_LIB=$(TILE_BUILD)/view_$*_extracted.lib \
	  IXF_SPEF=$(TILE_BUILD)/view_$*.spef IXF_INSERTION=$(TILE_BUILD)/view_$*_insertion.txt \
	  IXF_CORNER_LIB=$(if $(filter slow,$*),$(SLOW_LIB),$(if $(filter typical,$*),$(TYPICAL_LIB),$(FAST_LIB))) \
	  $(LAYPNR_RUN) flow/ixf_tile/timing_view.tcl > $(TILE_REPORTS)/view_$*.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/view_$*.log; exit 1; }
	python3 flow/ixf_tile/budget_window.py --liberty $(TILE_BUILD)/view_$*_extracted.lib \
	  --lef $(TILE_BUILD)/ixf_tile.lef --sdc $(TILE_BUILD)/views.sdc --insertion $(TILE_BUILD)/view_$*_insertion.txt \
	  --groups "$(TILE_WINDOW_GROUPS)" --sides "$(TILE_WINDOW_SIDES)" --output $@.new \
	  > $(TILE_REPORTS)/view_$*_windows.txt || { rm -f $@.new; exit 1; }
	mv -f $@.new $@
	@echo "ixf_tile_$*.lib:"; cat $(TILE_REPORTS)/view_$*_windows.txt

# The windows on a small view that lacks one budgeted pin of its abstract
# must fail for that pin, and on the same view with the pin they must pass.
TILE_VIEWS_CASES := tests/cases/tile_views

.PHONY: tile-views-selftest
tile-views-selftest:
	@mkdir -p $(TILE_BUILD)/selftest
	python3 flow/ixf_tile/budget_window.py --liberty $(TILE_VIEWS_CASES)/complete.lib --lef $(TILE_VIEWS_CASES)/tile.lef \
	  --sdc $(TILE_VIEWS_CASES)/budgets.sdc --insertion $(TILE_VIEWS_CASES)/insertion.txt --groups "operand chain_in rst_n" \
	  --output $(TILE_BUILD)/selftest/complete.lib
	@if python3 flow/ixf_tile/budget_window.py --liberty $(TILE_VIEWS_CASES)/missing_pin.lib --lef $(TILE_VIEWS_CASES)/tile.lef \
	    --sdc $(TILE_VIEWS_CASES)/budgets.sdc --insertion $(TILE_VIEWS_CASES)/insertion.txt --groups "operand chain_in rst_n" \
	    --output $(TILE_BUILD)/selftest/missing_pin.lib 2> $(TILE_BUILD)/selftest/missing_pin.err; then \
	  echo "tile-views-selftest: a view without chain_in[1] passed"; exit 1; fi
	@cat $(TILE_BUILD)/selftest/missing_pin.err
	@grep -q "chain_in\[1\]: budgeted input of the abstract, which the view lacks" $(TILE_BUILD)/selftest/missing_pin.err \
	  || { echo "tile-views-selftest: failed for another reason"; exit 1; }
	@echo "tile-views-selftest: passed"

.PHONY: synth-tile synth-top tile-floorplan tile-place tile-cts tile-route tile-final tile-views
synth-tile: $(TILE_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.done $(TILE_BUILD)/ixf_tile.lef
tile-place: $(TILE_BUILD)/placed.done
tile-cts: $(TILE_BUILD)/cts.done
tile-route: $(TILE_BUILD)/route.done
tile-final: $(TILE_BUILD)/final.done
tile-views: $(TILE_BUILD)/ixf_tile.lef $(TILE_BUILD)/ixf_tile_slow.lib $(TILE_BUILD)/ixf_tile_typical.lib $(TILE_BUILD)/ixf_tile_fast.lib
