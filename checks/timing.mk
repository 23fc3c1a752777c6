# Flat timing across both levels, and the tile's budgets at every instance

FLAT_TILE_OUT ?= build/signoff/ixf_tile
FLAT_TOP_OUT ?= build/signoff/ixf_top
FLAT_BUILD ?= $(CHECK_BUILD)/flat_timing
FLAT_TOP_CONFIG ?= signoff/ixf_top.toml
FLAT_PENDING ?= signoff/pending
FLAT_TILES ?= u_tile0 u_tile1 u_tile2 u_tile3

# mode:corner:checks, one timer session each, all run side by side
FLAT_SESSIONS ?= func:ss_100C_1v60:setup,hold func:ff_n40C_1v95:hold \
  shift:ss_100C_1v60:setup,hold shift:ff_n40C_1v95:hold

# a mode's SDC files, in the order that the top's sign-off configuration gives
mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  print(" ".join(modes[sys.argv[2]]))' $(FLAT_TOP_CONFIG) $(1))

# One session. Arguments: mode, corner, checks (comma-separated), report
# folder, tile output folder, extra SDC files, pending list, tile instances.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(subst $(comma), ,$(3))" \
  FLAT_REPORTS=$(abspath $(4)) FLAT_TILE_OUT=$(abspath $(5)) FLAT_TOP_OUT=$(abspath $(FLAT_TOP_OUT)) \
  FLAT_SDC="$(call mode_sdc,$(1)) $(6)" FLAT_PENDING=$(abspath $(7)) FLAT_TILES="$(8)" FLAT_ROOT=$(IXF_ROOT) \
  FLAT_LIBERTY=$(SC_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
  FLAT_MACRO_LIBERTY="$(SRAM_LIB) $(IXF_ROOT)/views/thermal_sensor_$(2).lib" \
  sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > $(4).log 2>&1; echo $$? > $(4).status

comma := ,
session_name = $(word 1,$(subst :, ,$(1)))_$(word 2,$(subst :, ,$(1)))

FLAT_INPUTS = checks/flat_timing.tcl $(FLAT_TOP_CONFIG) $(FLAT_PENDING) $(SRAM_LIB) $(wildcard views/thermal_sensor_*.lib) \
  $(FLAT_TILE_OUT)/layout/final.v $(FLAT_TOP_OUT)/layout/final.v \
  $(wildcard $(FLAT_TILE_OUT)/parasitics/*.spef $(FLAT_TOP_OUT)/parasitics/*.spef) \
  $(sort $(foreach session,$(FLAT_SESSIONS),$(call mode_sdc,$(word 1,$(subst :, ,$(session))))))

$(FLAT_BUILD)/flat.stamp: FORCE
	$(call stamp,echo "$(FLAT_SESSIONS) $(FLAT_TILES) $(abspath $(FLAT_TILE_OUT) $(FLAT_TOP_OUT))"; \
	  sha256sum $(FLAT_INPUTS))

# A session that finds negative slack still leaves its figures. One that
# cannot run stops here.
$(FLAT_BUILD)/flat.done: $(FLAT_BUILD)/flat.stamp
	@rm -f $@
	@mkdir -p $(FLAT_BUILD)
	@echo "flat timing: $(words $(FLAT_SESSIONS)) sessions in $(FLAT_BUILD)"
	@start=$$SECONDS; \
	$(foreach session,$(FLAT_SESSIONS),( $(call flat_session,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(word 3,$(subst :, ,$(session))),$(FLAT_BUILD)/$(call session_name,$(session)),$(FLAT_TILE_OUT),,$(FLAT_PENDING),$(FLAT_TILES)) ) & ) \
	wait; echo "flat timing: $$((SECONDS - start)) s"
	@broken=0; for session in $(foreach session,$(FLAT_SESSIONS),$(call session_name,$(session))); do \
	  status=$$(cat $(FLAT_BUILD)/$$session.status); \
	  if [ "$$status" -gt 1 ]; then grep -h "^FAIL" $(FLAT_BUILD)/$$session.log || tail -5 $(FLAT_BUILD)/$$session.log; broken=1; fi; \
	done; \
	[ $$broken -eq 0 ] && touch $@

.PHONY: check-flat-timing check-tile-budgets check-flat-timing-selftest check-tile-budgets-selftest

check-flat-timing: $(FLAT_BUILD)/flat.done
	@grep -h -E "^(PASS|OPEN|FAIL|parasitics|reference|crossing|flat timing)" \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(call session_name,$(session)).log)
	@echo "worst paths: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(call session_name,$(session))/paths.rpt)"
	@! grep -L "^0$$" $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(call session_name,$(session)).status) | grep -q .

# The budgets take their late figures from the slow functional session and
# their early ones from the fast.
TILE_BUDGET_SDC ?= $(TILE_SDC)
TILE_BUDGET_GROUPS ?= operand issue result_row config chain_in rst_n result chain_out
TILE_BUDGET_LATE ?= $(FLAT_BUILD)/func_ss_100C_1v60/boundary.tsv
TILE_BUDGET_EARLY ?= $(FLAT_BUILD)/func_ff_n40C_1v95/boundary.tsv

check-tile-budgets: $(FLAT_BUILD)/flat.done
	tclsh checks/tile_budgets.tcl --sdc $(TILE_BUDGET_SDC) --late $(TILE_BUDGET_LATE) --early $(TILE_BUDGET_EARLY) \
	  --pending $(FLAT_PENDING) --groups "$(TILE_BUDGET_GROUPS)"

# Three bad inputs, each of which must fail for its own reason: 5 ns more
# setup uncertainty on clk, a tile SPEF without the tile's nets, and a tile
# instance that the top does not hold.
FLAT_SELFTEST = $(FLAT_BUILD)/selftest

check-flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)/tile/layout $(FLAT_SELFTEST)/tile/parasitics
	@ln -s $(abspath $(FLAT_TILE_OUT))/layout/final.v $(FLAT_SELFTEST)/tile/layout/final.v
	@cp tests/cases/flat_timing/tile_no_nets.spef $(FLAT_SELFTEST)/tile/parasitics/ss_100C_1v60.spef
	@( $(call flat_session,func,ss_100C_1v60,setup,$(FLAT_SELFTEST)/uncertainty,$(FLAT_TILE_OUT),tests/cases/flat_timing/tight_uncertainty.sdc,tests/cases/flat_timing/pending_empty,$(FLAT_TILES)) ) & \
	( $(call flat_session,func,ss_100C_1v60,setup,$(FLAT_SELFTEST)/spef,$(FLAT_SELFTEST)/tile,,tests/cases/flat_timing/pending_empty,$(FLAT_TILES)) ) & \
	( $(call flat_session,func,ss_100C_1v60,setup,$(FLAT_SELFTEST)/instance,$(FLAT_TILE_OUT),,tests/cases/flat_timing/pending_empty,$(filter-out u_tile3,$(FLAT_TILES)) u_tile9) ) & \
	wait
	@grep -h "^FAIL" $(FLAT_SELFTEST)/uncertainty.log $(FLAT_SELFTEST)/spef.log $(FLAT_SELFTEST)/instance.log
	@test "$$(cat $(FLAT_SELFTEST)/uncertainty.status)" = 1 \
	  && grep -qE "^FAIL flat_timing_setup_func_ss: worst slack -([2-9]|[1-9][0-9])\.[0-9]+ ns" $(FLAT_SELFTEST)/uncertainty.log \
	  && test "$$(cat $(FLAT_SELFTEST)/spef.status)" = 2 \
	  && grep -q "^FAIL flat_timing: cannot run: .* loaded drivers have no parasitics, such as u_tile" $(FLAT_SELFTEST)/spef.log \
	  && test "$$(cat $(FLAT_SELFTEST)/instance.status)" = 2 \
	  && grep -q "^FAIL flat_timing: cannot run: .*u_tile9" $(FLAT_SELFTEST)/instance.log \
	  && echo "flat timing selftest: PASS (each bad input fails for its reason)" \
	  || { echo "flat timing selftest: FAIL"; exit 1; }

# An input budget of -1.0 ns on result_row, which no instance can meet.
check-tile-budgets-selftest: $(FLAT_BUILD)/flat.done
	@tclsh checks/tile_budgets.tcl --sdc tests/cases/tile_budgets/impossible_budget.sdc \
	  --late $(TILE_BUDGET_LATE) --early $(TILE_BUDGET_EARLY) --pending tests/cases/tile_budgets/pending_empty \
	  --groups "$(TILE_BUDGET_GROUPS)" > $(FLAT_BUILD)/tile_budgets_selftest.log; \
	status=$$?; grep "_result_row_max" $(FLAT_BUILD)/tile_budgets_selftest.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL tile_budgets_u_tile[0-9]_result_row_max: arrival .* at most -1.0 ns" \
	    $(FLAT_BUILD)/tile_budgets_selftest.log) -eq $(words $(FLAT_TILES)) ]; then \
	  echo "tile budgets selftest: PASS (the impossible budget fails at every instance)"; \
	else \
	  echo "tile budgets selftest: FAIL (exit $$status)"; exit 1; \
	fi
