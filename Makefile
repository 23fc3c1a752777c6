# Waialeale-IXF build

.DEFAULT_GOAL := help

include tools/flow.mk
-include tools/sim.mk
-include flow/ixf_top/top.mk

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
	@echo "Settings: TILE_SDC and TOP_SDC name the constraints (default constraints/ixf_tile.sdc, constraints/ixf_top.sdc)."
