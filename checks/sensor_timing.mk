# Sensor interface timing at the macro pins, in every mode and corner

SENSOR_BUILD ?= $(CHECK_BUILD)/sensor_timing
SENSOR_TOP_CONFIG ?= signoff/ixf_top.toml
SENSOR_PENDING ?= signoff/pending
SENSOR_MODES ?= func shift
SENSOR_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SENSOR_JOBS ?= 4

# The top's netlist and parasitics come from our own extraction of its final
# DEF (layout) or from the sign-off run (signoff).
SENSOR_SOURCE ?= layout
SENSOR_SIGNOFF_OUT ?= build/signoff/ixf_top
SENSOR_DEF ?= $(TOP_BUILD)/final.def

ifeq ($(SENSOR_SOURCE),signoff)
sensor_netlist = $(SENSOR_SIGNOFF_OUT)/layout/final.v
sensor_spef = $(SENSOR_SIGNOFF_OUT)/parasitics/$(1).spef
else ifeq ($(SENSOR_SOURCE),layout)
sensor_netlist = $(SENSOR_BUILD)/layout/$(1).v
sensor_spef = $(SENSOR_BUILD)/layout/$(1).spef
else
$(error SENSOR_SOURCE must be layout or signoff, not $(SENSOR_SOURCE))
endif

# per corner: the kit's RC rules, as the sign-off takes them, and the tile's view
SENSOR_RC_ss_100C_1v60 = max
SENSOR_RC_tt_025C_1v80 = nom
SENSOR_RC_ff_n40C_1v95 = min
SENSOR_TILE_VIEW_ss_100C_1v60 = slow
SENSOR_TILE_VIEW_tt_025C_1v80 = typical
SENSOR_TILE_VIEW_ff_n40C_1v95 = fast
SENSOR_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(SENSOR_RC_$(1)).calibre

sensor_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  print(" ".join(modes[sys.argv[2]]))' $(SENSOR_TOP_CONFIG) $(1))

# sessions are named MODE_CORNER
sensor_sessions = $(foreach mode,$(SENSOR_MODES),$(foreach corner,$(SENSOR_CORNERS),$(mode)_$(corner)))
sensor_mode = $(firstword $(subst _, ,$(1)))
sensor_corner = $(patsubst $(call sensor_mode,$(1))_%,%,$(1))

# extraction of one corner, with the netlist that matches its names
$(SENSOR_BUILD)/layout/%.spef: $(SENSOR_DEF) checks/sensor_timing.tcl
	@mkdir -p $(@D)
	@echo "sensor timing: extracting $* from $(SENSOR_DEF) with the $(SENSOR_RC_$*) rules"
	@SENSOR_STEP=extract SENSOR_CORNER=$* SENSOR_LEFS="$(IXF_TOP_LEFS)" SENSOR_DEF=$(abspath $(SENSOR_DEF)) \
	  SENSOR_RC_RULES=$(call SENSOR_RC_RULES,$*) SENSOR_NETLIST=$(abspath $(@D))/$*.v SENSOR_SPEF=$(abspath $@).new \
	  openroad -no_init -exit -threads 1 checks/sensor_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

# One session. Arguments: mode, corner, report folder, netlist, SPEF, extra
# SDC files. Its log and exit status lie beside the report folder.
sensor_session = SENSOR_STEP=time SENSOR_MODE=$(1) SENSOR_CORNER=$(2) SENSOR_INSTANCE=u_sensor \
  SENSOR_REPORTS=$(abspath $(3)) SENSOR_NETLIST=$(abspath $(4)) SENSOR_SPEF=$(abspath $(5)) \
  SENSOR_SDC="$(call sensor_mode_sdc,$(1)) $(6)" SENSOR_ROOT=$(IXF_ROOT) \
  SENSOR_LIBERTY=$(SC_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
  SENSOR_MACRO_LIBERTY="$(SRAM_LIB) $(IXF_ROOT)/views/thermal_sensor_$(2).lib $(TILE_BUILD)/ixf_tile_$(SENSOR_TILE_VIEW_$(2)).lib" \
  sta -no_init -no_splash -threads 1 -exit checks/sensor_timing.tcl > $(3).log 2>&1; echo $$? > $(3).status

# The report. Arguments: build folder, sessions, pending list.
sensor_report = SENSOR_STEP=report SENSOR_BUILD=$(abspath $(1)) SENSOR_SESSIONS="$(2)" \
  SENSOR_PENDING=$(abspath $(3)) SENSOR_OUTPUT=$(abspath $(1))/sensor_timing.rpt tclsh checks/sensor_timing.tcl

SENSOR_INPUTS = checks/sensor_timing.tcl $(SENSOR_TOP_CONFIG) $(SRAM_LIB) $(wildcard views/thermal_sensor_*.lib) \
  $(foreach corner,$(SENSOR_CORNERS),$(call sensor_netlist,$(corner)) $(call sensor_spef,$(corner)) \
    $(TILE_BUILD)/ixf_tile_$(SENSOR_TILE_VIEW_$(corner)).lib) \
  $(sort $(foreach mode,$(SENSOR_MODES),$(call sensor_mode_sdc,$(mode))))

$(SENSOR_BUILD)/sensor.stamp: $(foreach corner,$(SENSOR_CORNERS),$(call sensor_spef,$(corner))) FORCE
	$(call stamp,echo "$(SENSOR_SOURCE) $(sensor_sessions)"; sha256sum $(SENSOR_INPUTS))

$(SENSOR_BUILD)/%.status: $(SENSOR_BUILD)/sensor.stamp
	@echo "sensor timing: session $*"
	@$(call sensor_session,$(call sensor_mode,$*),$(call sensor_corner,$*),$(SENSOR_BUILD)/$*,$(call sensor_netlist,$(call sensor_corner,$*)),$(call sensor_spef,$(call sensor_corner,$*)))

.PHONY: check-sensor-timing sensor-timing-sessions check-sensor-timing-selftest

sensor-timing-sessions: $(foreach session,$(sensor_sessions),$(SENSOR_BUILD)/$(session).status)

# The sessions run side by side in a make of their own, so that they do
# even where the calling make runs one job. A session that cannot run stops
# the check ahead of the report.
check-sensor-timing:
	@start=$$SECONDS; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SENSOR_JOBS) sensor-timing-sessions \
	  && echo "sensor timing: $$((SECONDS - start)) s"
	@broken=0; for session in $(sensor_sessions); do \
	  if [ "$$(cat $(SENSOR_BUILD)/$$session.status)" != 0 ]; then \
	    grep -h "^FAIL" $(SENSOR_BUILD)/$$session.log || tail -5 $(SENSOR_BUILD)/$$session.log; broken=1; \
	  fi; \
	done; \
	[ $$broken -eq 0 ]
	@$(call sensor_report,$(SENSOR_BUILD),$(sensor_sessions),$(SENSOR_PENDING))

# Three bad inputs, each of which must fail for its own reason: 16 ns more
# setup and 2 ns more hold uncertainty on axi_clk, a SPEF without the top's
# nets, and a false path that leaves the sensor's start input untimed.
SENSOR_SELFTEST = $(SENSOR_BUILD)/selftest
SENSOR_CASES = tests/cases/sensor_timing
SENSOR_SELFTEST_NETLIST = $(call sensor_netlist,ss_100C_1v60)
SENSOR_SELFTEST_SPEF = $(call sensor_spef,ss_100C_1v60)

check-sensor-timing-selftest: $(SENSOR_SELFTEST_SPEF)
	@rm -rf $(SENSOR_SELFTEST)
	@mkdir -p $(SENSOR_SELFTEST)/uncertainty $(SENSOR_SELFTEST)/spef $(SENSOR_SELFTEST)/untimed
	@( $(call sensor_session,func,ss_100C_1v60,$(SENSOR_SELFTEST)/uncertainty/func_ss_100C_1v60,$(SENSOR_SELFTEST_NETLIST),$(SENSOR_SELFTEST_SPEF),$(SENSOR_CASES)/tight_uncertainty.sdc) ) & \
	( $(call sensor_session,func,ss_100C_1v60,$(SENSOR_SELFTEST)/spef/func_ss_100C_1v60,$(SENSOR_SELFTEST_NETLIST),$(SENSOR_CASES)/top_no_nets.spef) ) & \
	( $(call sensor_session,func,ss_100C_1v60,$(SENSOR_SELFTEST)/untimed/func_ss_100C_1v60,$(SENSOR_SELFTEST_NETLIST),$(SENSOR_SELFTEST_SPEF),$(SENSOR_CASES)/untimed_start.sdc) ) & \
	wait
	@$(call sensor_report,$(SENSOR_SELFTEST)/uncertainty,func_ss_100C_1v60,$(SENSOR_CASES)/pending_empty) \
	  > $(SENSOR_SELFTEST)/uncertainty/report.log; echo $$? > $(SENSOR_SELFTEST)/uncertainty/report.status
	@grep -h "^FAIL" $(SENSOR_SELFTEST)/uncertainty/report.log $(SENSOR_SELFTEST)/spef/*.log $(SENSOR_SELFTEST)/untimed/*.log
	@test "$$(cat $(SENSOR_SELFTEST)/uncertainty/func_ss_100C_1v60.status)" = 0 \
	  && test "$$(cat $(SENSOR_SELFTEST)/uncertainty/report.status)" = 1 \
	  && grep -qE "^FAIL sensor_timing_setup: worst slack -[0-9]+\.[0-9]+ ns" $(SENSOR_SELFTEST)/uncertainty/report.log \
	  && grep -qE "^FAIL sensor_timing_hold: worst slack -[0-9]+\.[0-9]+ ns" $(SENSOR_SELFTEST)/uncertainty/report.log \
	  && test "$$(cat $(SENSOR_SELFTEST)/spef/func_ss_100C_1v60.status)" = 2 \
	  && grep -q "^FAIL sensor_timing: cannot run the time step: .* loaded drivers have no parasitics" $(SENSOR_SELFTEST)/spef/func_ss_100C_1v60.log \
	  && test "$$(cat $(SENSOR_SELFTEST)/untimed/func_ss_100C_1v60.status)" = 2 \
	  && grep -q "^FAIL sensor_timing: cannot run the time step: no timed path at .*u_sensor/start" $(SENSOR_SELFTEST)/untimed/func_ss_100C_1v60.log \
	  && echo "sensor timing selftest: PASS (each bad input fails for its reason)" \
	  || { echo "sensor timing selftest: FAIL"; exit 1; }
