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
