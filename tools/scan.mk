# Scan shift simulation of the routed netlists in poppy, chains traced first

SCAN_BUILD ?= build/scan_shift
SCAN_THREADS ?= 4
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/final.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v

SCAN_CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_CELLS = $(SCAN_CELL_DIR)/primitives.v $(SCAN_CELL_DIR)/sky130_fd_sc_hd.v
SCAN_MACROS = tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/thermal_sensor_stim_pkg.sv \
  tb/models/thermal_sensor_model.sv
SCAN_BENCH = checks/scan_shift/scan_shift_tb.sv

SCAN_RULES = --models $(SCAN_CELLS) $(SCAN_MACROS) --max-length 700 --tail-exclude '*sync*first*'

# The kit's flops take UNIT_DELAY as their clock-to-output delay, and no
# other cell has a delay. With 1 ns there, a flop whose clock passes more
# buffers than its neighbour's still samples the neighbour's old value, as
# in the routed design, whose hold times are met.
SCAN_SIMULATE = poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --threads $(SCAN_THREADS) --top scan_shift_tb

# Prints the bench's chain lines and summary from a log.
scan_summary = grep -E '^(PASS|FAIL) chain|^SCAN SHIFT|[Ee]rror' $(1) || true

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest

# tile

scan-shift-tile:
	@mkdir -p $(SCAN_BUILD)/tile
	@set -o pipefail; python3 checks/scan_shift/scan_chains.py $(SCAN_TILE_NETLIST) --top ixf_tile $(SCAN_RULES) \
	  --chains $(SCAN_BUILD)/tile/chains.txt | tee $(SCAN_BUILD)/tile/chains.log
	@start=$$SECONDS; \
	$(SCAN_SIMULATE) $(SCAN_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_BENCH) +chains=$(SCAN_BUILD)/tile/chains.txt \
	  > $(SCAN_BUILD)/tile/shift.log 2>&1; status=$$?; \
	$(call scan_summary,$(SCAN_BUILD)/tile/shift.log); \
	echo "tile shift simulation: exit $$status, $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/tile/shift.log

# top, with the tile netlist in each tile instance

scan-shift-top:
	@mkdir -p $(SCAN_BUILD)/top
	@set -o pipefail; python3 checks/scan_shift/scan_chains.py $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --top ixf_top $(SCAN_RULES) \
	  --chains $(SCAN_BUILD)/top/chains.txt | tee $(SCAN_BUILD)/top/chains.log
	@start=$$SECONDS; \
	$(SCAN_SIMULATE) -DSCAN_SHIFT_TOP $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) \
	  +chains=$(SCAN_BUILD)/top/chains.txt > $(SCAN_BUILD)/top/shift.log 2>&1; status=$$?; \
	$(call scan_summary,$(SCAN_BUILD)/top/shift.log); \
	echo "top shift simulation: exit $$status, $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/top/shift.log

# Two spoiled tile netlists, made from the routed one and simulated with the
# good netlist's chain table. In the first, one flop of chain 2 is skipped:
# the trace must find that flop on no chain, and the bench must see chain 2
# alone come out one cycle early. In the second, one flop of chain 4 has its
# scan enable tied low: the trace must find that enable, and the bench must
# fail chain 4 alone.
SCAN_CASE = $(SCAN_BUILD)/selftest
SCAN_SPOIL = python3 tests/cases/scan_shift/spoil_chain.py $(SCAN_TILE_NETLIST) --top ixf_tile \
  --models $(SCAN_CELLS) $(SCAN_MACROS)

scan-shift-selftest:
	@mkdir -p $(SCAN_CASE)
	@python3 checks/scan_shift/scan_chains.py $(SCAN_TILE_NETLIST) --top ixf_tile $(SCAN_RULES) \
	  --chains $(SCAN_CASE)/chains.txt > $(SCAN_CASE)/chains.log || (cat $(SCAN_CASE)/chains.log; exit 1)
	@$(SCAN_SPOIL) --output $(SCAN_CASE)/skip.v --chain 2 --position 276 --fault skip
	@$(SCAN_SPOIL) --output $(SCAN_CASE)/hold.v --chain 4 --position 300 --fault hold
	@python3 checks/scan_shift/scan_chains.py $(SCAN_CASE)/skip.v --top ixf_tile $(SCAN_RULES) \
	  > $(SCAN_CASE)/skip_chains.log; echo $$? > $(SCAN_CASE)/skip_chains.status
	@python3 checks/scan_shift/scan_chains.py $(SCAN_CASE)/hold.v --top ixf_tile $(SCAN_RULES) \
	  > $(SCAN_CASE)/hold_chains.log; echo $$? > $(SCAN_CASE)/hold_chains.status
	@echo "skip, trace: $$(grep -e '^VIOLATION' -e '^CHAINS' $(SCAN_CASE)/skip_chains.log | tr '\n' ' ')"
	@echo "hold, trace: $$(grep -e '^VIOLATION' -e '^CHAINS' $(SCAN_CASE)/hold_chains.log | tr '\n' ' ')"
	@for fault in skip hold; do \
	  $(SCAN_SIMULATE) $(SCAN_CELLS) $(SCAN_CASE)/$$fault.v $(SCAN_BENCH) +chains=$(SCAN_CASE)/chains.txt \
	    > $(SCAN_CASE)/$$fault.log 2>&1; echo $$? > $(SCAN_CASE)/$$fault.status; \
	  echo "$$fault, simulation:"; $(call scan_summary,$(SCAN_CASE)/$$fault.log); \
	done
	@length=$$(awk '$$1 == 2 {print $$2}' $(SCAN_CASE)/chains.txt); \
	ok=1; \
	[ "$$(cat $(SCAN_CASE)/skip_chains.status)" = 1 ] && grep -q '^VIOLATION 1 of [0-9]* scan flops are on no chain' $(SCAN_CASE)/skip_chains.log || ok=0; \
	[ "$$(cat $(SCAN_CASE)/hold_chains.status)" = 1 ] && grep -q '^VIOLATION 1 of [0-9]* scan flops take their scan enable elsewhere' $(SCAN_CASE)/hold_chains.log || ok=0; \
	for fault in skip hold; do \
	  [ "$$(cat $(SCAN_CASE)/$$fault.status)" != 0 ] && grep -q '^SCAN SHIFT FAIL: 1 of 6 chains' $(SCAN_CASE)/$$fault.log \
	    && [ "$$(grep -c '^PASS chain' $(SCAN_CASE)/$$fault.log)" = 5 ] || ok=0; \
	done; \
	grep -q "^FAIL chain 2: $$length flops, .* comes out after $$((length - 1)) cycles$$" $(SCAN_CASE)/skip.log || ok=0; \
	grep -q '^FAIL chain 4: ' $(SCAN_CASE)/hold.log || ok=0; \
	if [ $$ok = 1 ]; then \
	  echo "scan shift selftest: PASS (both spoiled netlists fail as expected)"; \
	else \
	  echo "scan shift selftest: FAIL (a spoiled netlist did not fail as expected)"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Scan capture on the routed netlists. The RTL gives the expected response:
# each flop maps by its register name to an RTL register bit, the reference
# bench writes the pattern's state into those registers and takes one clock
# edge, and the tester loads the same state into the netlist through the
# chains, captures with scan_en low and compares what it unloads. The RTL
# shares no gate with the netlist, so a wrong gate, a wrong connection or a
# capture that misses its edge shows.

SCAN_CAPTURE_BUILD ?= $(SCAN_BUILD)/capture
SCAN_CAPTURE_PATTERNS ?= 16
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
# patterns of the runs with gate delays, all of them when empty
SCAN_CAPTURE_SDF_PATTERNS ?=
SCAN_TILE_DEF ?= $(TILE_BUILD)/final.def
SCAN_TOP_DEF ?= $(TOP_BUILD)/final.def

SCAN_CAPTURE = python3 checks/scan_capture/scan_capture.py
SCAN_CAPTURE_PKG = checks/scan_capture/scan_capture_pkg.sv
SCAN_CAPTURE_MACROS = checks/scan_capture/sram_capture_model.sv checks/scan_capture/sensor_capture_model.sv
SCAN_CAPTURE_RTL = rtl/ixf_pkg.sv $(filter-out rtl/ixf_pkg.sv rtl/thermal_sensor.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
SCAN_CAPTURE_TILES = u_tile0 u_tile1 u_tile2 u_tile3

# Chain map, the RTL's response and the tester's vectors. Arguments:
# folder, top module, netlists, define.
define scan_capture_vectors
	@mkdir -p $(1)
	@$(SCAN_CAPTURE) prepare $(3) --top $(2) --models $(SCAN_CELLS) $(SCAN_CAPTURE_MACROS) \
	  --patterns $(SCAN_CAPTURE_PATTERNS) --seed $(SCAN_CAPTURE_SEED) --output $(1)
	@poppy sim $(4) --threads $(SCAN_THREADS) --top scan_capture_reference_tb -I checks/scan_capture -I $(1) \
	  $(SCAN_CAPTURE_PKG) $(SCAN_CAPTURE_RTL) $(SCAN_CAPTURE_MACROS) checks/scan_capture/scan_capture_reference_tb.sv \
	  +load=$(1)/load_state.txt +expected=$(1)/expected.txt > $(1)/reference.log 2>&1 \
	  && grep -q '^SCAN CAPTURE REFERENCE DONE' $(1)/reference.log \
	  || { grep -E 'FAIL|error|reads back' $(1)/reference.log | head -20; echo "reference run on the RTL failed"; exit 1; }
	@$(SCAN_CAPTURE) vectors $(1) --expected $(1)/expected.txt --output $(1)/vectors.txt
endef

# One tester run. Arguments: folder, log name, netlists, define and timing
# options, label. Timing checks only report in the simulator, so a run
# with gate delays also fails on any violation that it reports.
define scan_capture_run
	@start=$$SECONDS; \
	poppy sim $(4) --threads $(SCAN_THREADS) --top scan_capture_tb -I checks/scan_capture $(SCAN_CAPTURE_PKG) \
	  $(SCAN_CELLS) $(SCAN_CAPTURE_MACROS) $(3) checks/scan_capture/scan_capture_tb.sv \
	  +chains=$(1)/chains.txt +flops=$(1)/flops.tsv +vectors=$(1)/vectors.txt > $(1)/$(2).log 2>&1; status=$$?; \
	grep -E '^\[sdf\]' $(1)/$(2).log | sed -E 's/; (empty|negative|skipped|NTC).*//' || true; \
	grep -E '^(FAIL|SCAN CAPTURE)|^  pattern|^\[tchk\]|[Ee]rror' $(1)/$(2).log | grep -v '^\[sdf\]' | head -40 || true; \
	echo "$(5): exit $$status, $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN CAPTURE PASS' $(1)/$(2).log \
	  && { ! grep -q '^\[sdf\]' $(1)/$(2).log || grep -q '^\[tchk\] .*: 0 violation' $(1)/$(2).log; }
endef

# The flops' clock-to-output is their only delay in the zero-delay runs, as
# in the shift runs.
SCAN_CAPTURE_ZERO_DELAY = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

# Gate and wire delays from the routed layout: the corner's cell library,
# extraction with the kit's max rules at ss and min rules at ff.
scan_corner_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(if $(filter ss%,$(1)),max,min).calibre
SCAN_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SCAN_TOP_LEFS = $(SCAN_CELL_LEFS) $(TOP_BUILD)/views/ixf_tile.lef $(TOP_BUILD)/views/$(SRAM_NAME).lef views/thermal_sensor.lef

# Arguments: LEF files, DEF, corner, SPEF.
scan_extract = IXF_LEFS="$(1)" IXF_DEF=$(2) IXF_RULES=$(call scan_corner_rules,$(3)) IXF_SPEF=$(4) \
  $(LAYPNR_RUN) checks/scan_capture/extract_spef.tcl > $(basename $(4))_spef.log 2>&1 \
  || { tail -20 $(basename $(4))_spef.log; exit 1; }

# Arguments: Liberty files, netlists, top module, SPEF, SDF, then the
# tile's SPEF and instances for the top.
scan_write_sdf = IXF_LIBERTY="$(1)" IXF_NETLISTS="$(2)" IXF_TOP=$(3) IXF_SPEF=$(4) IXF_SDF=$(5) \
  IXF_BLOCK_SPEF=$(6) IXF_BLOCK_INSTANCES="$(7)" IXF_SDF_OPTIONS=-compute_unused_arcs \
  $(LAYPNR_RUN) checks/scan_capture/write_sdf.tcl > $(basename $(5))_sdf.log 2>&1 \
  || { tail -20 $(basename $(5))_sdf.log; exit 1; }

.PRECIOUS: $(SCAN_CAPTURE_BUILD)/tile/sdf/%.spef $(SCAN_CAPTURE_BUILD)/top/sdf/%.spef

$(SCAN_CAPTURE_BUILD)/tile/sdf/%.spef: $(SCAN_TILE_DEF) checks/scan_capture/extract_spef.tcl
	@mkdir -p $(@D)
	@$(call scan_extract,$(SCAN_CELL_LEFS),$(SCAN_TILE_DEF),$*,$@)

$(SCAN_CAPTURE_BUILD)/tile/sdf/%.sdf: $(SCAN_CAPTURE_BUILD)/tile/sdf/%.spef $(SCAN_TILE_NETLIST) checks/scan_capture/write_sdf.tcl
	@$(call scan_write_sdf,$(SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib,$(SCAN_TILE_NETLIST),ixf_tile,$<,$@)
	@echo "tile SDF at $*: $@"

$(SCAN_CAPTURE_BUILD)/top/sdf/%.spef: $(SCAN_TOP_DEF) checks/scan_capture/extract_spef.tcl
	@mkdir -p $(@D)
	@$(call scan_extract,$(SCAN_TOP_LEFS),$(SCAN_TOP_DEF),$*,$@)

# One SDF for both levels, in which a net that enters a tile runs from its
# driver in the top to its loads in the tile. The SRAM and sensor cells are
# then left out of it, because the benches' models of them have no timing.
$(SCAN_CAPTURE_BUILD)/top/sdf/%.sdf: $(SCAN_CAPTURE_BUILD)/top/sdf/%.spef $(SCAN_CAPTURE_BUILD)/tile/sdf/%.spef \
  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) checks/scan_capture/write_sdf.tcl
	@$(call scan_write_sdf,$(SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB) views/thermal_sensor_$*.lib,\
	  $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),ixf_top,$<,$(@D)/$*_all.sdf,$(SCAN_CAPTURE_BUILD)/tile/sdf/$*.spef,$(SCAN_CAPTURE_TILES))
	@$(SCAN_CAPTURE) sdf-cells $(@D)/$*_all.sdf --output $@
	@echo "top SDF at $*: $@"

define scan_newline


endef

scan_sdf_patterns = $(if $(SCAN_CAPTURE_SDF_PATTERNS),+patterns=$(SCAN_CAPTURE_SDF_PATTERNS))

# The wires that end at an output port act only with -sdf_port_wires.
scan_sdf = -sdf_port_wires -sdf max:scan_capture_tb.dut=$(1) $(scan_sdf_patterns)

.PHONY: scan-capture-tile scan-capture-top scan-capture-selftest

scan-capture-tile: $(foreach corner,$(SCAN_CAPTURE_CORNERS),$(SCAN_CAPTURE_BUILD)/tile/sdf/$(corner).sdf)
	$(call scan_capture_vectors,$(SCAN_CAPTURE_BUILD)/tile,ixf_tile,$(SCAN_TILE_NETLIST),)
	$(call scan_capture_run,$(SCAN_CAPTURE_BUILD)/tile,zero_delay,$(SCAN_TILE_NETLIST),$(SCAN_CAPTURE_ZERO_DELAY),tile capture without gate delays (1 ns clock-to-output at the flops only))
	$(foreach corner,$(SCAN_CAPTURE_CORNERS),$(call scan_capture_run,$(SCAN_CAPTURE_BUILD)/tile,sdf_$(corner),$(SCAN_TILE_NETLIST),$(call scan_sdf,$(SCAN_CAPTURE_BUILD)/tile/sdf/$(corner).sdf),tile capture with the routed gate and wire delays at $(corner))$(scan_newline))

scan-capture-top: $(foreach corner,$(SCAN_CAPTURE_CORNERS),$(SCAN_CAPTURE_BUILD)/top/sdf/$(corner).sdf)
	$(call scan_capture_vectors,$(SCAN_CAPTURE_BUILD)/top,ixf_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),-DSCAN_CAPTURE_TOP)
	$(call scan_capture_run,$(SCAN_CAPTURE_BUILD)/top,zero_delay,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),-DSCAN_CAPTURE_TOP $(SCAN_CAPTURE_ZERO_DELAY),top capture without gate delays (1 ns clock-to-output at the flops only))
	$(foreach corner,$(SCAN_CAPTURE_CORNERS),$(call scan_capture_run,$(SCAN_CAPTURE_BUILD)/top,sdf_$(corner),$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),-DSCAN_CAPTURE_TOP $(call scan_sdf,$(SCAN_CAPTURE_BUILD)/top/sdf/$(corner).sdf),top capture with the routed gate and wire delays at $(corner))$(scan_newline))

# One gate in front of a row-0 result flop of the tile is swapped for
# another function (an a21oi for an o21ai, say). The good netlist must pass
# and the spoiled one must fail on that flop, both without gate delays.
SCAN_CAPTURE_CASE = $(SCAN_CAPTURE_BUILD)/selftest
SCAN_CAPTURE_SPOILED_FLOP ?= g_row?0?.u_row.word_out*

# A row-0 result flop takes the spoiled gate's value only where the loaded
# configuration selects it, in a few patterns of every sixteen, so the case
# runs more patterns than the levels do.
scan-capture-selftest: SCAN_CAPTURE_PATTERNS = 32

scan-capture-selftest:
	$(call scan_capture_vectors,$(SCAN_CAPTURE_CASE),ixf_tile,$(SCAN_TILE_NETLIST),)
	@set -o pipefail; python3 tests/cases/scan_capture/spoil_gate.py $(SCAN_TILE_NETLIST) --top ixf_tile --models $(SCAN_CELLS) \
	  --flop '$(SCAN_CAPTURE_SPOILED_FLOP)' --output $(SCAN_CAPTURE_CASE)/spoiled.v | tee $(SCAN_CAPTURE_CASE)/spoil.log
	$(call scan_capture_run,$(SCAN_CAPTURE_CASE),good,$(SCAN_TILE_NETLIST),$(SCAN_CAPTURE_ZERO_DELAY),good netlist)
	$(call scan_capture_run,$(SCAN_CAPTURE_CASE),spoiled,$(SCAN_CAPTURE_CASE)/spoiled.v,$(SCAN_CAPTURE_ZERO_DELAY),spoiled netlist) || true
	@flop=$$(sed -n 's/^SPOILED //p' $(SCAN_CAPTURE_CASE)/spoil.log); \
	if [ -n "$$flop" ] && grep -q '^SCAN CAPTURE FAIL' $(SCAN_CAPTURE_CASE)/spoiled.log \
	  && grep -qF " $$flop captured" $(SCAN_CAPTURE_CASE)/spoiled.log; then \
	  echo "scan capture selftest: PASS (the spoiled netlist fails at $$flop)"; \
	else \
	  echo "scan capture selftest: FAIL (the spoiled netlist did not fail at the spoiled flop)"; exit 1; \
	fi
