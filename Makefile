# Waialeale-IXF build

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include tools/unit.mk
include tools/equiv.mk
include flow/ixf_top/top.mk
include checks/checks.mk
include checks/layout.mk
include checks/timing.mk
include checks/sensor_timing.mk
include checks/mutant_proof.mk
include tools/scan.mk
include tools/handoff.mk

.PHONY: help
help:
	@echo "Targets:"
	@echo "  synth-tile      synthesize the tile to build/ixf_tile/synth.v"
	@echo "  synth-top       synthesize the top, the tile as a box, to build/ixf_top/synth.v"
	@echo "  tile-floorplan  tile outline, pins, power grid and scan flops, and its abstract"
	@echo "  tile-place      tile placement with scan chains, placed.def and placed timing"
	@echo "  tile-cts        tile clock tree and repair"
	@echo "  tile-route      tile global and detailed routing"
	@echo "  tile-final      tile GDS, final DEF and netlist"
	@echo "  tile-views      tile abstract (LEF) and timing views (Liberty, slow and fast)"
	@echo "  top-place       top floorplan, power grid, placement, placed.def"
	@echo "  top-cts         top clock tree and repair"
	@echo "  top-grt         top global routing and its repair"
	@echo "  top-route       top detailed routing"
	@echo "  top-eco         last repairs on the routed top, then fill"
	@echo "  top-final       top GDS, final DEF and netlist"
	@echo "  top-images      pictures of the top's last saved step"
	@echo "  sim             every testbench run in Verilator"
	@echo "  reset-sim       four-state reset simulation of the top"
	@echo "  equiv           equivalence of each level's netlist with the RTL"
	@echo "  check-floorplan floorplan and scan rules, and their spoiled case"
	@echo "  check-sync-reset synchronous resets at SRAM and clock-domain boundaries and register clock gates"
	@echo "  scan-shift-tile, scan-shift-top  scan shift simulation through every chain"
	@echo "  scan-capture-tile, scan-capture-top  one capture cycle in test mode, against the RTL"
	@echo "  check-flat-timing, check-tile-budgets  timing across both levels, from the sign-off runs"
	@echo "  check-mutant-proof  proofs that the surviving mutants change nothing the ports show"
	@echo "  check-sensor-timing  setup and hold at the sensor's pins, each mode and corner"
	@echo "  check-ir-drop   drop at the sensor's pins and over both levels, from the sign-off runs"
	@echo "  check-keepout-final, check-utilization-final  rules on the final layouts"
	@echo "  check-antenna-gds  antenna rule on both levels' final GDS, macros' insides included"
	@echo "  signoff         every level from synthesis to GDS, the sign-off command and the own checks"
	@echo "  handoff         the hand-off views of both levels in build/handoff, read back"
	@echo "  ci              what CI runs on every landing"
	@echo "Settings: TILE_SDC and TOP_SDC name the constraints (default constraints/ixf_tile.sdc, constraints/ixf_top.sdc)."

.PHONY: check-floorplan ci signoff
check-floorplan: top-check top-check-case

ci:
	bash checks/ci.sh

# Both levels to GDS, the whole sign-off of each, then the own checks that
# read its results. The tile's sign-off runs beside the top's flow, since
# the top reads only the tile's views, and the own checks run three at a
# time.
SIGNOFF_THREADS ?= 8
# --record after a new layout, whose figures the top's record check compares
SIGNOFF_TOP_ARGS ?=

signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	mkdir -p $(BUILD)
	{ signoff run signoff/ixf_tile.toml -j 4 > $(BUILD)/signoff_tile.log 2>&1; echo $$? > $(BUILD)/signoff_tile.status; } & \
	$(MAKE) --no-print-directory top-final; top=$$?; wait; \
	tail -3 $(BUILD)/signoff_tile.log; \
	[ $$top -eq 0 ] && [ "$$(cat $(BUILD)/signoff_tile.status)" = 0 ]
	signoff run signoff/ixf_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_TOP_ARGS)
	$(MAKE) --no-print-directory -j 3 -O check-flat-timing check-tile-budgets check-ir-drop \
	  scan-shift-tile scan-shift-top scan-capture-tile scan-capture-top check-sensor-timing \
	  check-keepout-final check-utilization-final check-antenna-tile check-antenna-top

# tile picture from its final DEF
TILE_IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: tile-images
tile-images:
	mkdir -p $(TILE_BUILD)/images
	IXF_LEFS="$(TILE_IMAGE_LEFS)" IXF_DEF=$(TILE_BUILD)/final.def IXF_IMAGE=$(TILE_BUILD)/images/final.png \
	  IXF_IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/images.tcl
