# Checks on the routed layouts and on the sign-off's IR results

LAYOUT_CHECK_BUILD ?= $(BUILD)/checks/layout
TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
TILE_FINAL_DEF ?= $(TILE_BUILD)/final.def

.PHONY: power-sources check-ir-drop check-ir-drop-selftest check-keepout-final check-utilization-final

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
