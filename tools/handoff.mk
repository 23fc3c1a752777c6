# Hand-off views of ixf_top for chip integration (make handoff)

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_THREADS = 4

# Layouts that the views are read from. With HANDOFF_LAYOUTS= the views are
# made from layouts that another run has already built.
HANDOFF_LAYOUTS ?= $(TILE_BUILD)/final.done tile-views $(TOP_BUILD)/final.done

HANDOFF_TOP_DB = $(IXF_TOP_RESULTS)/6_final.odb
HANDOFF_TILE_DB = $(TILE_RESULTS)/6_final.odb
HANDOFF_READ = $(HANDOFF_TOP_DB) $(HANDOFF_TILE_DB) $(TOP_BUILD)/final.gds $(TILE_BUILD)/final.gds
$(HANDOFF_READ): | $(HANDOFF_LAYOUTS)

# corners: the kit's extraction rules and the tile's timing view at each
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_rules_ss_100C_1v60 = max
handoff_rules_tt_025C_1v80 = nom
handoff_rules_ff_n40C_1v95 = min
handoff_tile_view_ss_100C_1v60 = slow
handoff_tile_view_tt_025C_1v80 = typical
handoff_tile_view_ff_n40C_1v95 = fast
handoff_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(handoff_rules_$(1)).calibre
handoff_cells = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
handoff_sram = $(TOP_BUILD)/views/$(SRAM_NAME).lib
handoff_sensor = $(IXF_ROOT)/views/thermal_sensor_$(1).lib
handoff_tile_view = $(TILE_BUILD)/ixf_tile_$(handoff_tile_view_$(1)).lib

HANDOFF_LAYPNR = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# a session's log stays in the work folder, and its tail is shown if it fails
handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

HANDOFF_VIEWS = $(HANDOFF_BUILD)/ixf_top.gds $(HANDOFF_BUILD)/ixf_tile.gds $(HANDOFF_BUILD)/ixf_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/ixf_top_$(corner).lib \
    $(HANDOFF_BUILD)/ixf_top_$(corner).spef $(HANDOFF_BUILD)/ixf_tile_$(corner).spef \
    $(HANDOFF_BUILD)/thermal_sensor_$(corner).lib) \
  $(HANDOFF_BUILD)/ixf_top.v $(HANDOFF_BUILD)/ixf_tile.v \
  $(HANDOFF_BUILD)/ixf_top_func.sdc $(HANDOFF_BUILD)/ixf_top_shift.sdc \
  $(HANDOFF_BUILD)/thermal_sensor.lef
HANDOFF_CHECKS = $(HANDOFF_BUILD)/read_back.rpt $(HANDOFF_BUILD)/model_vs_flat.rpt $(HANDOFF_BUILD)/ir_drop.rpt

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cd $(HANDOFF_BUILD) && stat -c "%12s  %n" $(notdir $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)) > contents.txt \
	  && sha256sum $(notdir $(HANDOFF_VIEWS)) >> contents.txt
	@cat $(HANDOFF_BUILD)/contents.txt | head -$(words $(HANDOFF_VIEWS) $(HANDOFF_CHECKS))
	@grep -h -E "^ *(read back|sdc read back|gds check|compare):" $(HANDOFF_BUILD)/read_back.rpt \
	  $(HANDOFF_BUILD)/model_vs_flat.rpt | sort | uniq -c
	@grep -E "^(PASS|OPEN|FAIL) ir_sensor" $(HANDOFF_BUILD)/ir_drop.rpt

# ---------------------------------------------------------------------------
# layouts as the flow wrote them, and netlists that hold every cell on the
# extracted nets

$(HANDOFF_BUILD)/ixf_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BUILD)/ixf_tile.gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BUILD)/ixf_top.v: $(HANDOFF_TOP_DB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$@ $(HANDOFF_LAYPNR) flow/handoff/netlist.tcl $(call handoff_log,netlist_ixf_top)
$(HANDOFF_BUILD)/ixf_tile.v: $(HANDOFF_TILE_DB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$@ $(HANDOFF_LAYPNR) flow/handoff/netlist.tcl $(call handoff_log,netlist_ixf_tile)
$(HANDOFF_BUILD)/thermal_sensor.lef: views/thermal_sensor.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BUILD)/thermal_sensor_%.lib: views/thermal_sensor_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# abstract and die boxes

$(HANDOFF_BUILD)/ixf_top.lef: $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_LEF=$@ HANDOFF_DIE=$(HANDOFF_WORK)/ixf_top_die.txt \
	  $(HANDOFF_LAYPNR) flow/handoff/abstract.tcl $(call handoff_log,abstract_ixf_top)

# the tile's die box, for its GDS
$(HANDOFF_WORK)/ixf_tile_die.txt: $(HANDOFF_TILE_DB) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_LEF=$(HANDOFF_WORK)/ixf_tile.lef HANDOFF_DIE=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff/abstract.tcl $(call handoff_log,abstract_ixf_tile)

# ---------------------------------------------------------------------------
# parasitics, with the kit's rules of each corner

$(HANDOFF_BUILD)/ixf_top_%.spef: $(HANDOFF_TOP_DB) flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_RULES=$(call handoff_rules,$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff/parasitics.tcl $(call handoff_log,parasitics_ixf_top_$*)

$(HANDOFF_BUILD)/ixf_tile_%.spef: $(HANDOFF_TILE_DB) flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_RULES=$(call handoff_rules,$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff/parasitics.tcl $(call handoff_log,parasitics_ixf_tile_$*)

# ---------------------------------------------------------------------------
# constraints of each mode, written out on the final netlist with the
# slow corner's parasitics, so that the port budgets name the register that
# sets the mean clock arrival

handoff_constraints = HANDOFF_DATABASE=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_BUILD)/ixf_top_ss_100C_1v60.spef \
  HANDOFF_LIBERTY="$(call handoff_cells,ss_100C_1v60) $(handoff_sram) $(call handoff_tile_view,ss_100C_1v60) \
    $(call handoff_sensor,ss_100C_1v60)" \
  HANDOFF_SDC="$(call mode_sdc,$(1))" HANDOFF_OUTPUT=$(HANDOFF_BUILD)/ixf_top_$(1).sdc \
  $(HANDOFF_LAYPNR) flow/handoff/constraints.tcl $(call handoff_log,constraints_ixf_top_$(1))
HANDOFF_CONSTRAINTS_INPUTS = $(HANDOFF_TOP_DB) $(HANDOFF_BUILD)/ixf_top_ss_100C_1v60.spef flow/handoff/constraints.tcl \
  $(FLAT_TOP_CONFIG)

$(HANDOFF_BUILD)/ixf_top_func.sdc: $(HANDOFF_CONSTRAINTS_INPUTS) $(call mode_sdc,func)
	$(call handoff_constraints,func)

$(HANDOFF_BUILD)/ixf_top_shift.sdc: $(HANDOFF_CONSTRAINTS_INPUTS) $(call mode_sdc,shift)
	$(call handoff_constraints,shift)

# ---------------------------------------------------------------------------
# timing model of the functional mode, one corner per session. Its SDC has
# no driving cells, which would otherwise be counted into every arc.

handoff_model_note = ixf_top at $(1), functional mode, on the $(handoff_rules_$(1)) extraction rules of the kit. \
  The SRAMs have a typical view only, so arcs through them are estimates at this corner.

$(HANDOFF_WORK)/ixf_top_func_views.sdc: $(call mode_sdc,func)
	@mkdir -p $(@D)
	cat $^ | grep -v set_driving_cell > $@

$(HANDOFF_BUILD)/ixf_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_BUILD)/ixf_top_%.spef $(HANDOFF_WORK)/ixf_top_func_views.sdc \
    flow/handoff/timing_model.tcl
	HANDOFF_DATABASE=$< HANDOFF_SPEF=$(HANDOFF_BUILD)/ixf_top_$*.spef \
	  HANDOFF_LIBERTY="$(call handoff_cells,$*) $(handoff_sram) $(call handoff_tile_view,$*) $(call handoff_sensor,$*)" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/ixf_top_func_views.sdc HANDOFF_LIBRARY=ixf_top_$* HANDOFF_CELL=ixf_top \
	  HANDOFF_MODEL=$@.new \
	  $(HANDOFF_LAYPNR) flow/handoff/timing_model.tcl $(call handoff_log,model_ixf_top_$*)
	sed -i '1a /* $(call handoff_model_note,$*) */' $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# read back: the abstract and each model by OpenROAD in a one-instance
# design, the GDS by KLayout

$(HANDOFF_WORK)/%_wrapper.v: $(HANDOFF_BUILD)/%.lef flow/handoff/wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff/wrapper.py --lef $< --macro $* --module $*_wrapper --output $@

HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

$(HANDOFF_WORK)/read_back_ixf_top_%.log: $(HANDOFF_BUILD)/ixf_top.lef $(HANDOFF_BUILD)/ixf_top_%.lib \
    $(HANDOFF_WORK)/ixf_top_wrapper.v flow/handoff/read_back.tcl
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$< HANDOFF_LIBERTY=$(HANDOFF_BUILD)/ixf_top_$*.lib \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/ixf_top_wrapper.v HANDOFF_WRAPPER_TOP=ixf_top_wrapper HANDOFF_CELL=ixf_top \
	  HANDOFF_DIE=$(HANDOFF_WORK)/ixf_top_die.txt HANDOFF_SUPPLY_LAYER=met5 \
	  $(HANDOFF_OPENROAD) flow/handoff/read_back.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# The sensor's figures are one set for every corner, so it is read back
# without a die box.
$(HANDOFF_WORK)/read_back_thermal_sensor_%.log: $(HANDOFF_BUILD)/thermal_sensor.lef \
    $(HANDOFF_BUILD)/thermal_sensor_%.lib $(HANDOFF_WORK)/thermal_sensor_wrapper.v flow/handoff/read_back.tcl
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$< HANDOFF_LIBERTY=$(HANDOFF_BUILD)/thermal_sensor_$*.lib \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/thermal_sensor_wrapper.v HANDOFF_WRAPPER_TOP=thermal_sensor_wrapper \
	  HANDOFF_CELL=thermal_sensor HANDOFF_SUPPLY_LAYER=met4 \
	  $(HANDOFF_OPENROAD) flow/handoff/read_back.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/gds_ixf_top.log: $(HANDOFF_BUILD)/ixf_top.gds $(HANDOFF_BUILD)/ixf_top.lef flow/handoff/gds_check.py
	$(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $< --die $(HANDOFF_WORK)/ixf_top_die.txt \
	  --merged ixf_tile $(SRAM_NAME) --empty thermal_sensor > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/gds_ixf_tile.log: $(HANDOFF_BUILD)/ixf_tile.gds $(HANDOFF_WORK)/ixf_tile_die.txt flow/handoff/gds_check.py
	$(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $< --die $(HANDOFF_WORK)/ixf_tile_die.txt > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# port timing of the model in OpenSTA against flat timing of both levels'
# netlists with their parasitics, in the functional mode with every port
# delay at 0 on its own clock. The flat sessions also read back the
# netlists and SPEF files, which must match net for net.

HANDOFF_PORT_CLOCKS = clk {core_*} axi_clk {s_axi_* sensor_alarm}
handoff_spef_clean = ! grep -i -E "warning.*(\.spef|parasitics)" $(1)
HANDOFF_TILES = u_tile0 u_tile1 u_tile2 u_tile3

$(HANDOFF_WORK)/ports_model_%.tsv: $(HANDOFF_BUILD)/ixf_top_%.lib $(HANDOFF_WORK)/ixf_top_wrapper.v \
    $(HANDOFF_WORK)/ixf_top_func_views.sdc flow/handoff/port_timing.tcl
	HANDOFF_LIBERTY=$< HANDOFF_NETLISTS=$(HANDOFF_WORK)/ixf_top_wrapper.v HANDOFF_TOP=ixf_top_wrapper \
	  HANDOFF_SDC=$(HANDOFF_WORK)/ixf_top_func_views.sdc HANDOFF_PORT_CLOCKS="$(HANDOFF_PORT_CLOCKS)" HANDOFF_TABLE=$@ \
	  $(HANDOFF_STA) flow/handoff/port_timing.tcl $(call handoff_log,ports_model_$*)

$(HANDOFF_WORK)/ports_flat_%.tsv: $(HANDOFF_BUILD)/ixf_top.v $(HANDOFF_BUILD)/ixf_tile.v \
    $(HANDOFF_BUILD)/ixf_top_%.spef $(HANDOFF_BUILD)/ixf_tile_%.spef $(HANDOFF_WORK)/ixf_top_func_views.sdc \
    flow/handoff/port_timing.tcl
	HANDOFF_LIBERTY="$(call handoff_cells,$*) $(handoff_sram) $(call handoff_sensor,$*)" \
	  HANDOFF_NETLISTS="$(HANDOFF_BUILD)/ixf_tile.v $(HANDOFF_BUILD)/ixf_top.v" HANDOFF_TOP=ixf_top \
	  HANDOFF_SPEF=$(HANDOFF_BUILD)/ixf_top_$*.spef \
	  HANDOFF_BLOCK_SPEFS="$(foreach tile,$(HANDOFF_TILES),$(tile) $(HANDOFF_BUILD)/ixf_tile_$*.spef)" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/ixf_top_func_views.sdc HANDOFF_PORT_CLOCKS="$(HANDOFF_PORT_CLOCKS)" HANDOFF_TABLE=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff/port_timing.tcl $(call handoff_log,ports_flat_$*)
	@$(call handoff_spef_clean,$(HANDOFF_WORK)/ports_flat_$*.log) || { rm -f $@; exit 1; }

# The model may be pessimistic anywhere, and optimistic by no more than the
# spread that table lookup leaves (within 0.01 ns on the tile's own model).
HANDOFF_TOLERANCE = 0.02
HANDOFF_SAMPLE_PORTS = core_issue_valid core_issue_opcode[0] core_load_data[0] core_store_rs[0] \
  core_issue_ready core_store_data[0] core_done_valid s_axi_awaddr[2] s_axi_wdata[0] s_axi_rdata[0] \
  s_axi_bvalid sensor_alarm

$(HANDOFF_BUILD)/model_vs_flat.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_flat_$(corner).tsv \
    $(HANDOFF_WORK)/ports_model_$(corner).tsv) flow/handoff/compare.py
	python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) --sample $(HANDOFF_SAMPLE_PORTS) \
	  --title "ixf_top timing model against flat timing of both levels, functional mode" \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/ports_flat_$(corner).tsv \
	    $(HANDOFF_WORK)/ports_model_$(corner).tsv) --output $@.new > $(HANDOFF_WORK)/compare.log \
	  || { cat $(HANDOFF_WORK)/compare.log; exit 1; }
	cat $(HANDOFF_WORK)/compare.log
	mv $@.new $@

# The sensor's own figures at its pins, from its Liberty in OpenSTA. The
# clock's period sets only the slack, not the figures.
$(HANDOFF_WORK)/thermal_sensor.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name axi_clk -period 17.956 [get_ports clk]' > $@

$(HANDOFF_WORK)/ports_thermal_sensor_%.tsv: $(HANDOFF_BUILD)/thermal_sensor_%.lib $(HANDOFF_WORK)/thermal_sensor.sdc \
    $(HANDOFF_WORK)/thermal_sensor_wrapper.v flow/handoff/port_timing.tcl
	HANDOFF_LIBERTY=$< HANDOFF_NETLISTS=$(HANDOFF_WORK)/thermal_sensor_wrapper.v HANDOFF_TOP=thermal_sensor_wrapper \
	  HANDOFF_SDC=$(HANDOFF_WORK)/thermal_sensor.sdc HANDOFF_PORT_CLOCKS="axi_clk {enable select start done code*}" \
	  HANDOFF_TABLE=$@ $(HANDOFF_STA) flow/handoff/port_timing.tcl $(call handoff_log,ports_thermal_sensor_$*)

# Each mode's written constraints are read on the hand-off netlists at the
# typical corner, where a library named by its slow corner would not match.
# Any warning fails.
HANDOFF_SDC_LIBERTY = $(call handoff_cells,tt_025C_1v80) $(handoff_sram) $(call handoff_sensor,tt_025C_1v80)
handoff_read_sdc = HANDOFF_LIBERTY="$(HANDOFF_SDC_LIBERTY)" \
  HANDOFF_NETLISTS="$(HANDOFF_BUILD)/ixf_tile.v $(HANDOFF_BUILD)/ixf_top.v" HANDOFF_TOP=ixf_top HANDOFF_SDC=$(1) $(HANDOFF_STA) flow/handoff/read_sdc.tcl > $(2) 2>&1 \
  && ! grep -i -E "^(warning|error)" $(2)

$(HANDOFF_WORK)/read_back_ixf_top_%_sdc.log: $(HANDOFF_BUILD)/ixf_top_%.sdc $(HANDOFF_BUILD)/ixf_top.v \
    $(HANDOFF_BUILD)/ixf_tile.v flow/handoff/read_sdc.tcl
	@$(call handoff_read_sdc,$<,$@.new) || { tail -5 $@.new; exit 1; }
	mv $@.new $@

HANDOFF_READ_BACKS = $(HANDOFF_WORK)/read_back_ixf_top_func_sdc.log $(HANDOFF_WORK)/read_back_ixf_top_shift_sdc.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/read_back_ixf_top_$(corner).log \
    $(HANDOFF_WORK)/read_back_thermal_sensor_$(corner).log $(HANDOFF_WORK)/ports_thermal_sensor_$(corner).tsv) \
  $(HANDOFF_WORK)/gds_ixf_top.log $(HANDOFF_WORK)/gds_ixf_tile.log

$(HANDOFF_BUILD)/read_back.rpt: $(HANDOFF_READ_BACKS)
	{ for log in $(filter %.log,$^); do \
	    echo "$$(basename $$log .log)"; grep -E "^(PASS|FAIL|lef |linked|gds |read back|sdc read back)" $$log | sed 's/^/  /'; \
	  done; \
	  for table in $(filter %.tsv,$^); do echo "$$(basename $$table .tsv)"; sed 's/^/  /' $$table; done; } > $@

# ---------------------------------------------------------------------------
# IR drop at the sensor's supply pins, from the sign-off runs

$(HANDOFF_BUILD)/ir_drop.rpt: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-drop > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Each check fails on its bad case: a model optimistic by 0.3 ns at one
# port and short of another, an abstract with a pin inside its outline, its
# power pin on met4 and no ground pin, the tile's GDS held to a die 37.74 um
# narrower, constraints that name a missing port and a library by its slow
# corner's name, and a SPEF net that ends on a cell the netlist lacks.

HANDOFF_CASES = tests/cases/handoff

handoff-selftest: $(HANDOFF_BUILD)/ixf_top.v $(HANDOFF_BUILD)/ixf_tile.v $(TILE_BUILD)/final.gds
	@mkdir -p $(HANDOFF_WORK)
	@python3 flow/handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) --sample core_issue_valid \
	  --corner ss_100C_1v60 $(HANDOFF_CASES)/ports_flat.tsv $(HANDOFF_CASES)/ports_model_optimistic.tsv \
	  --output $(HANDOFF_WORK)/selftest_compare.rpt > $(HANDOFF_WORK)/selftest_compare.log; \
	  echo $$? > $(HANDOFF_WORK)/selftest_compare.status
	@python3 flow/handoff/wrapper.py --lef $(HANDOFF_CASES)/bad_block.lef --macro bad_block --module bad_block_wrapper \
	  --output $(HANDOFF_WORK)/bad_block_wrapper.v > /dev/null
	@HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_CASES)/bad_block.lef \
	  HANDOFF_LIBERTY=$(HANDOFF_CASES)/bad_block.lib HANDOFF_WRAPPER=$(HANDOFF_WORK)/bad_block_wrapper.v \
	  HANDOFF_WRAPPER_TOP=bad_block_wrapper HANDOFF_CELL=bad_block HANDOFF_DIE=$(HANDOFF_CASES)/bad_block_die.txt \
	  HANDOFF_SUPPLY_LAYER=met5 $(HANDOFF_OPENROAD) flow/handoff/read_back.tcl > $(HANDOFF_WORK)/selftest_read_back.log 2>&1; \
	  echo $$? > $(HANDOFF_WORK)/selftest_read_back.status
	@$(HANDOFF_PYTHON) flow/handoff/gds_check.py --gds $(TILE_BUILD)/final.gds --die $(HANDOFF_CASES)/tile_die_wrong.txt \
	  > $(HANDOFF_WORK)/selftest_gds.log 2>&1; echo $$? > $(HANDOFF_WORK)/selftest_gds.status
	@$(call handoff_read_sdc,$(HANDOFF_CASES)/bad_constraints.sdc,$(HANDOFF_WORK)/selftest_sdc.log) \
	  > $(HANDOFF_WORK)/selftest_sdc.found; echo $$? > $(HANDOFF_WORK)/selftest_sdc.status
	@grep -h "^FAIL" $(HANDOFF_WORK)/selftest_compare.log $(HANDOFF_WORK)/selftest_read_back.log $(HANDOFF_WORK)/selftest_gds.log
	@HANDOFF_LIBERTY=$(call handoff_cells,ss_100C_1v60) HANDOFF_NETLISTS=$(HANDOFF_BUILD)/ixf_tile.v HANDOFF_TOP=ixf_tile \
	  HANDOFF_SPEF=$(HANDOFF_CASES)/tile_stray_pin.spef HANDOFF_SDC=$(TILE_SDC) HANDOFF_PORT_CLOCKS="clk {chain_in[101]}" \
	  HANDOFF_TABLE=$(HANDOFF_WORK)/selftest_spef.tsv $(HANDOFF_LAYPNR) flow/handoff/port_timing.tcl \
	  > $(HANDOFF_WORK)/selftest_spef.log 2>&1; $(call handoff_spef_clean,$(HANDOFF_WORK)/selftest_spef.log); \
	  echo $$? > $(HANDOFF_WORK)/selftest_spef.status
	@cat $(HANDOFF_WORK)/selftest_sdc.found
	@test "$$(cat $(HANDOFF_WORK)/selftest_compare.status)" = 1 \
	  && grep -q "^FAIL ss_100C_1v60 core_issue_valid setup: .* optimistic by 0.300 ns" $(HANDOFF_WORK)/selftest_compare.log \
	  && grep -q "^FAIL ss_100C_1v60 core_done_valid: only in the flat table" $(HANDOFF_WORK)/selftest_compare.log \
	  && test "$$(cat $(HANDOFF_WORK)/selftest_read_back.status)" = 1 \
	  && grep -q "^FAIL lef size: 100.000 x 80.000 um" $(HANDOFF_WORK)/selftest_read_back.log \
	  && grep -q "^FAIL lef pins on the boundary: 1 inside, such as {data\[0\]}" $(HANDOFF_WORK)/selftest_read_back.log \
	  && grep -q "^FAIL lef VDD: 1 shapes on met4" $(HANDOFF_WORK)/selftest_read_back.log \
	  && grep -q "^FAIL lef ground pins: none" $(HANDOFF_WORK)/selftest_read_back.log \
	  && test "$$(cat $(HANDOFF_WORK)/selftest_gds.status)" = 1 \
	  && grep -q "^FAIL gds extent: .* die (0.000, 0.000) to (500.000, 598.400)" $(HANDOFF_WORK)/selftest_gds.log \
	  && test "$$(cat $(HANDOFF_WORK)/selftest_sdc.status)" = 1 \
	  && grep -q "core_issue_flush.*not found" $(HANDOFF_WORK)/selftest_sdc.found \
	  && grep -q "thermal_sensor_ss_100C_1v60.*not found" $(HANDOFF_WORK)/selftest_sdc.found \
	  && test "$$(cat $(HANDOFF_WORK)/selftest_spef.status)" = 1 \
	  && grep -q -i "warning.*tile_stray_pin.spef.*ANTENNA_9999" $(HANDOFF_WORK)/selftest_spef.log \
	  && echo "handoff selftest: PASS (each bad case fails for its reason)" \
	  || { echo "handoff selftest: FAIL"; exit 1; }
