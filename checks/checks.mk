# The project's own checks

CHECK_BUILD ?= build/checks

# synchronous resets at the SRAM and clock-domain boundaries

SYNC_RESET_NETLIST ?= $(TOP_BUILD)/synth.v

.PHONY: check-sync-reset check-sync-reset-selftest

# No cell without Liberty is listed as clocked, because no checked flip-flop
# reads a tile, SRAM or sensor output. The tiles clear their flops at once.
check-sync-reset: $(SYNC_RESET_NETLIST)
	python3 checks/sync_reset.py $(SYNC_RESET_NETLIST) --top ixf_top --liberty $(SLOW_LIB) \
	  --clock clk --clock axi_clk --srams 8 --gated-instance u_regfile --gates 16 \
	  --async-reset rst_n --async-reset axi_rst_n --rtl $(RTL_SOURCES)

# The first hand-written case holds exactly three cleared flip-flops among
# accepted cases, and a gated instance without clock gates is an error. The
# second takes its synchronous resets from the reset ports, cleared flip-flops,
# a clocked reset copy and cells without Liberty, and must print exactly the
# lines in its .expected file.
SYNC_RESET_CASE = python3 checks/sync_reset.py tests/cases/sync_reset_bad.v --top ixf_top --liberty $(SLOW_LIB) \
  --clock clk --clock axi_clk --srams 1 --exempt-instance u_reset_sync --exempt-instance u_fabric_reset_sync \
  --async-reset rst_n --async-reset axi_rst_n
SYNC_RESET_SOURCE_CASE = python3 checks/sync_reset.py tests/cases/sync_reset_reset_source.v --top ixf_top \
  --liberty $(SLOW_LIB) --clock clk --clock axi_clk --srams 1 --gated-instance u_regfile --gates 1 \
  --exempt-instance u_reset_sync --exempt-instance u_axi_reset_sync

check-sync-reset-selftest:
	@mkdir -p $(CHECK_BUILD)
	@$(SYNC_RESET_CASE) --gated-instance u_regfile --gates 1 \
	  > $(CHECK_BUILD)/sync_reset_selftest.log; status=$$?; cat $(CHECK_BUILD)/sync_reset_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL: 3 violations, 0 errors" $(CHECK_BUILD)/sync_reset_selftest.log \
	    && grep -q "^VIOLATION u_ctx_loader.sram_addr.*; asynchronous clear or preset; asynchronous reset from rst_n$$" \
	      $(CHECK_BUILD)/sync_reset_selftest.log \
	    && grep -q "^VIOLATION u_axi_slave.ctx_req.*; asynchronous clear or preset; asynchronous reset from axi_rst_n$$" \
	      $(CHECK_BUILD)/sync_reset_selftest.log \
	    && grep -q "^VIOLATION u_issue.u_schedule.slot_valid.* reaches clock gate enable: u_regfile.gen_register.0..u_clock_gate.u_cell/GATE; " \
	      $(CHECK_BUILD)/sync_reset_selftest.log; then \
	    echo "sync_reset selftest: PASS (the bad case fails as expected)"; \
	  else \
	    echo "sync_reset selftest: FAIL (exit $$status)"; exit 1; \
	  fi
	@$(SYNC_RESET_CASE) --gated-instance u_issue > $(CHECK_BUILD)/sync_reset_no_gates.log; status=$$?; \
	  cat $(CHECK_BUILD)/sync_reset_no_gates.log; \
	  if [ $$status -eq 1 ] && grep -q "^ERROR no clock gate under u_issue" $(CHECK_BUILD)/sync_reset_no_gates.log; then \
	    echo "sync_reset selftest: PASS (no clock gates is an error)"; \
	  else \
	    echo "sync_reset selftest: FAIL (exit $$status)"; exit 1; \
	  fi
	@$(SYNC_RESET_SOURCE_CASE) --async-reset rst_n --async-reset axi_rst_n \
	  --clocked-cell sky130_sram_1kbyte_1rw1r_32x256_8 > $(CHECK_BUILD)/sync_reset_source.log; status=$$?; \
	  cat $(CHECK_BUILD)/sync_reset_source.log; \
	  grep -E "^(VIOLATION|ERROR|sync_reset: (note|[0-9]+ checked|PASS|FAIL))" $(CHECK_BUILD)/sync_reset_source.log \
	    > $(CHECK_BUILD)/sync_reset_source.lines; \
	  if [ $$status -eq 1 ] && diff tests/cases/sync_reset_reset_source.expected $(CHECK_BUILD)/sync_reset_source.lines; then \
	    echo "sync_reset selftest: PASS (reset sources as expected)"; \
	  else \
	    echo "sync_reset selftest: FAIL (exit $$status)"; exit 1; \
	  fi
	@$(SYNC_RESET_SOURCE_CASE) --async-reset reset_n > $(CHECK_BUILD)/sync_reset_no_port.log; status=$$?; \
	  cat $(CHECK_BUILD)/sync_reset_no_port.log; \
	  if [ $$status -eq 1 ] && grep -q "^sync_reset: ERROR reset reset_n is not an input of ixf_top$$" \
	    $(CHECK_BUILD)/sync_reset_no_port.log; then \
	    echo "sync_reset selftest: PASS (an unknown reset port is an error)"; \
	  else \
	    echo "sync_reset selftest: FAIL (exit $$status)"; exit 1; \
	  fi

# flow results held to the pending list

.PHONY: check-tile-flow check-top-flow check-flow-gate-selftest

check-tile-flow:
	python3 checks/flow_gate.py --pending signoff/pending --key ixf_tile_routed \
	  --timing $(TILE_BUILD)/reports/route_timing.rpt \
	  --route-json $(TILE_BUILD)/orfs/logs/sky130hd/ixf_tile/base/5_2_route.json

check-top-flow:
	python3 checks/flow_gate.py --pending signoff/pending --key ixf_top_routed \
	  --timing $(TOP_BUILD)/reports/5_route.rpt \
	  --route-json $(TOP_BUILD)/orfs/logs/sky130hd/ixf_top/base/5_2_route.json
	python3 checks/flow_gate.py --pending signoff/pending --key ixf_top_eco \
	  --timing $(TOP_BUILD)/reports/5_route.rpt --route-json $(TOP_BUILD)/reports/eco_route.json

# A setup miss and router violations that no row lists must fail.
check-flow-gate-selftest:
	! python3 checks/flow_gate.py --pending tests/cases/flow_gate/pending_empty --key case \
	  --timing tests/cases/flow_gate/timing_setup_miss.rpt \
	  --route-json tests/cases/flow_gate/route_violations.json
