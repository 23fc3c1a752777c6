# Waialeale-IXF build

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include tools/unit.mk
include tools/equiv.mk
include flow/ixf_top/top.mk
include checks/checks.mk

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
	@echo "  top-grt         top clock tree and global routing"
	@echo "  top-images      pictures of the top's last saved step"
	@echo "  sim             every testbench run in Verilator"
	@echo "  reset-sim       four-state reset simulation of the top"
	@echo "  equiv           equivalence of each level's netlist with the RTL"
	@echo "  check-floorplan floorplan and scan rules, and their spoiled case"
	@echo "  check-sync-reset synchronous resets at SRAM and clock-domain boundaries"
	@echo "  ci              what CI runs on every landing"
	@echo "Settings: TILE_SDC and TOP_SDC name the constraints (default constraints/ixf_tile.sdc, constraints/ixf_top.sdc)."

.PHONY: check-floorplan ci
check-floorplan: top-check top-check-case

ci:
	bash checks/ci.sh

# tile picture from its final DEF
TILE_IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: tile-images
tile-images:
	mkdir -p $(TILE_BUILD)/images
	IXF_LEFS="$(TILE_IMAGE_LEFS)" IXF_DEF=$(TILE_BUILD)/final.def IXF_IMAGE=$(TILE_BUILD)/images/final.png \
	  IXF_IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/images.tcl
