# Checks on the routed layouts and on the sign-off's IR results

LAYOUT_CHECK_BUILD ?= $(BUILD)/checks/layout
TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
TILE_FINAL_DEF ?= $(TILE_BUILD)/final.def

.PHONY: power-sources check-ir-drop check-ir-drop-selftest check-keepout-final check-utilization-final \
  check-antenna-tile check-antenna-top check-antenna-gds check-antenna-gds-selftest

# feed points for the [power] table of the top's sign-off configuration
power-sources:
	@python3 checks/power_sources.py $(TOP_FINAL_DEF)

# IR drop at the sensor's pins and summed over the levels, from the
# sign-off runs of both levels
IR_TOP_RUN ?= build/signoff/ixf_top
IR_TILE_RUN ?= build/signoff/ixf_tile

check-ir-drop:
	python3 checks/ir_drop.py --run $(IR_TOP_RUN) --tile-run $(IR_TILE_RUN) --worst 5

# A sensor pin at 1.70 V must fail on that figure alone, and a voltage
# file without its Voltage column must fail as unreadable.
IR_CASES = tests/cases/ir_drop

check-ir-drop-selftest:
	@mkdir -p $(LAYOUT_CHECK_BUILD)
	@python3 checks/ir_drop.py --run $(IR_CASES)/top_run --tile-run $(IR_CASES)/tile_run \
	  --pending $(IR_CASES)/pending_empty > $(LAYOUT_CHECK_BUILD)/ir_sensor_low.txt; status=$$?; \
	  cat $(LAYOUT_CHECK_BUILD)/ir_sensor_low.txt; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(LAYOUT_CHECK_BUILD)/ir_sensor_low.txt)" -eq 1 ] \
	    && grep -q '^FAIL ir_sensor_vdd: 5\.556%' $(LAYOUT_CHECK_BUILD)/ir_sensor_low.txt; then \
	    echo "ir_drop selftest: the low sensor pin fails as expected"; \
	  else \
	    echo "ir_drop selftest: FAIL, the low sensor pin was not caught alone (exit $$status)"; exit 1; \
	  fi
	@python3 checks/ir_drop.py --run $(IR_CASES)/top_run --tile-run $(IR_CASES)/tile_run \
	  --ir $(IR_CASES)/missing_column --pending $(IR_CASES)/pending_empty \
	  > $(LAYOUT_CHECK_BUILD)/ir_missing_column.txt; status=$$?; \
	  cat $(LAYOUT_CHECK_BUILD)/ir_missing_column.txt; \
	  if [ $$status -eq 1 ] \
	    && grep -q "^FAIL unreadable: .*missing_column/VSS.voltage.csv: no column 'Voltage'" \
	      $(LAYOUT_CHECK_BUILD)/ir_missing_column.txt; then \
	    echo "ir_drop selftest: the missing column fails as expected"; \
	  else \
	    echo "ir_drop selftest: FAIL, the missing column was not caught (exit $$status)"; exit 1; \
	  fi

# Floorplan rules on the top's final DEF. The script always runs every rule,
# so each target below judges its own rules from the one report. The
# routing blockages are judged on the placed DEF only (check-floorplan),
# because the flow's final report deletes every routing obstruction before
# it writes the final DEF. The wire rule stands in for them here.
$(LAYOUT_CHECK_BUILD)/top_final_rules.txt: $(TOP_FINAL_DEF) checks/floorplan_rules.tcl \
    flow/ixf_top/geometry.tcl flow/ixf_top/cell_free.tcl
	@mkdir -p $(@D)
	IXF_LEFS="$(IXF_TOP_LEFS)" IXF_DEF=$(TOP_FINAL_DEF) IXF_CONFIG=$(IXF_TOP_CONFIG) \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl \
	  > $@.new 2>&1 || true
	@grep -q "^[0-9]* passed, [0-9]* failed" $@.new || { tail -20 $@.new; echo "FAIL: the rule check did not finish"; exit 1; }
	@mv $@.new $@

KEEPOUT_RULES = sensor_ring_cells sensor_ring_placement_blockage sensor_ring_wires

check-keepout-final: $(LAYOUT_CHECK_BUILD)/top_final_rules.txt
	@failed=0; for rule in $(KEEPOUT_RULES); do \
	  line=$$(grep -E "^(PASS|FAIL) $$rule:" $<); \
	  echo "$${line:-FAIL $$rule: not reported}"; \
	  case "$$line" in PASS*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

# The tile's rule is judged on its final DEF. The top's figure is printed
# only, because the rule holds the placed top and reports a routed one.
check-utilization-final: $(LAYOUT_CHECK_BUILD)/top_final_rules.txt
	IXF_LEVEL=tile IXF_LEFS="$(wordlist 1,2,$(IXF_TOP_LEFS))" IXF_DEF=$(TILE_FINAL_DEF) \
	  openroad -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/checks/floorplan_rules.tcl \
	  > $(LAYOUT_CHECK_BUILD)/tile_final_rules.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(LAYOUT_CHECK_BUILD)/tile_final_rules.txt || tail -20 $(LAYOUT_CHECK_BUILD)/tile_final_rules.txt; \
	  grep -q "^PASS tile_utilization:" $(LAYOUT_CHECK_BUILD)/tile_final_rules.txt && [ $$status -eq 0 ]
	@grep "^routed, not judged:" $< | sed 's/^/top_utilization: /' | grep . \
	  || { echo "FAIL top_utilization: no figure for the routed top"; exit 1; }

# Process antenna rule on each level's final GDS, with the metal and gates
# inside the tiles, SRAMs and sensor, which the layout tool's own check
# reads only from their abstracts: layer by layer, each net as that layer
# is laid, against the technology LEF's limits at the diffusion that has
# joined the net by then (checks/antenna_gds.py).
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
ANTENNA_THREADS ?= 4
# A level's violations that a row of signoff/pending lists (key antenna_tile
# or antenna_top) leave the check open, and a row with none fails it.
antenna_run = @mkdir -p $(LAYOUT_CHECK_BUILD); \
  $(ANTENNA_PYTHON) checks/antenna_gds.py --tech-lef $(ANTENNA_TECH_LEF) --threads $(ANTENNA_THREADS) $(1) \
    > $(LAYOUT_CHECK_BUILD)/$(2).txt 2> $(LAYOUT_CHECK_BUILD)/$(2).log; status=$$?; \
  cat $(LAYOUT_CHECK_BUILD)/$(2).txt; \
  grep -q -E "^(PASS|FAIL) antenna_gds:" $(LAYOUT_CHECK_BUILD)/$(2).txt || { tail -5 $(LAYOUT_CHECK_BUILD)/$(2).log; status=2; }; \
  if [ $$status -eq 1 ] && grep -q "^$(2) " signoff/pending; then \
    echo "OPEN $(2): listed in signoff/pending"; status=0; \
  elif [ $$status -eq 0 ] && grep -q "^$(2) " signoff/pending; then \
    echo "FAIL $(2): no violation, so its row in signoff/pending must go"; status=1; fi; \
  exit $$status

check-antenna-tile:
	$(call antenna_run,--gds $(TILE_BUILD)/final.gds --top ixf_tile --def $(TILE_FINAL_DEF) --lef $(ANTENNA_CELL_LEF) \
	  --json $(LAYOUT_CHECK_BUILD)/antenna_tile.json,antenna_tile)

check-antenna-top:
	$(call antenna_run,--gds $(TOP_BUILD)/final.gds --top ixf_top --def $(TOP_FINAL_DEF) \
	  --sub-def ixf_tile=$(TILE_FINAL_DEF) --lef $(ANTENNA_CELL_LEF) $(TOP_BUILD)/views/ixf_tile.lef \
	  $(TOP_BUILD)/views/$(SRAM_NAME).lef views/thermal_sensor.lef --json $(LAYOUT_CHECK_BUILD)/antenna_top.json,antenna_top)

check-antenna-gds: check-antenna-tile check-antenna-top

# The check must find the four bare gates of its bad case on met2 (one of
# them twice placed, one whose diode joins only on met3, one whose wire
# passes only with its via pads merged into it) and nothing else,
# pass its good case (a diode on met1, a supply net), and fail as unable to
# run on a cell that the GDS lacks.
ANTENNA_CASES = $(LAYOUT_CHECK_BUILD)/antenna_cases
check-antenna-gds-selftest:
	@mkdir -p $(ANTENNA_CASES)
	@$(ANTENNA_PYTHON) tests/cases/antenna_gds/make_cases.py $(ANTENNA_CASES)
	@$(ANTENNA_PYTHON) checks/antenna_gds.py --gds $(ANTENNA_CASES)/bad.gds --top antenna_cases \
	  --tech-lef $(ANTENNA_TECH_LEF) --threads 1 > $(ANTENNA_CASES)/bad.txt 2>&1; status=$$?; cat $(ANTENNA_CASES)/bad.txt; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL antenna_gds: 4 violations (met2 4);" $(ANTENNA_CASES)/bad.txt \
	    && [ "$$(grep -c -E '^  met2: ratio 94[0-9] against 400, .* at \((0\.50|20\.50|80\.50), 0\.25\)' $(ANTENNA_CASES)/bad.txt)" -eq 3 ] \
	    && grep -q -E '^  met2: ratio 42[0-9] against 400, .* at \(120\.50, 0\.25\)' $(ANTENNA_CASES)/bad.txt; then \
	    echo "antenna_gds selftest: the bad case fails on its four gates"; \
	  else echo "antenna_gds selftest: FAIL, the bad case was not caught as expected (exit $$status)"; exit 1; fi
	@$(ANTENNA_PYTHON) checks/antenna_gds.py --gds $(ANTENNA_CASES)/good.gds --top antenna_cases \
	  --tech-lef $(ANTENNA_TECH_LEF) --threads 1 > $(ANTENNA_CASES)/good.txt 2>&1; status=$$?; cat $(ANTENNA_CASES)/good.txt; \
	  if [ $$status -eq 0 ] && grep -q "^PASS antenna_gds:" $(ANTENNA_CASES)/good.txt; then \
	    echo "antenna_gds selftest: the good case passes"; \
	  else echo "antenna_gds selftest: FAIL, the good case did not pass (exit $$status)"; exit 1; fi
	@$(ANTENNA_PYTHON) checks/antenna_gds.py --gds $(ANTENNA_CASES)/good.gds --top no_such_cell \
	  --tech-lef $(ANTENNA_TECH_LEF) --threads 1 > $(ANTENNA_CASES)/missing.txt 2>&1; status=$$?; cat $(ANTENNA_CASES)/missing.txt; \
	  if [ $$status -eq 2 ] && grep -q "^FAIL antenna_gds: no cell no_such_cell" $(ANTENNA_CASES)/missing.txt; then \
	    echo "antenna_gds selftest: a missing cell fails as unable to run"; \
	  else echo "antenna_gds selftest: FAIL, a missing cell did not fail as unable to run (exit $$status)"; exit 1; fi
