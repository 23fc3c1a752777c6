# Simulation: the testbench in Verilator and the four-state reset check in Poppy

SIM_BUILD ?= build/sim
SIM_JOBS ?= 2
SIM_VERILATOR_FLAGS ?=

SIM_RTL = rtl/ixf_pkg.sv $(filter-out rtl/ixf_pkg.sv rtl/thermal_sensor.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))
SIM_MODEL_PKG ?= model/ixf_model_pkg.sv
SIM_BENCH = $(SIM_MODEL_PKG) tb/ixf_tb_pkg.sv tb/ixf_tb.sv

SIM_RUNS = +test=workload +test=hazards +test=chain +test=datapath +test=contexts \
           +test=sensor +test=resets +test=random,+seed=1 +test=random,+seed=2 +test=random,+seed=3

.PHONY: sim reset-sim

$(SIM_BUILD)/bench/Vixf_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)/bench
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ixf_tb -j $(SIM_JOBS) $(SIM_VERILATOR_FLAGS) \
	  --Mdir $(SIM_BUILD)/bench -o Vixf_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/bench/build.log 2>&1 \
	  || (tail -40 $(SIM_BUILD)/bench/build.log; exit 1)

# Every run must end in BENCH PASS, not counting the report that Verilator
# prints after $finish. A run that stops early, exits with an error or
# prints anything else on its last line fails the target.
sim: $(SIM_BUILD)/bench/Vixf_tb
	@status=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  log=$(SIM_BUILD)/$$name.log; \
	  ./$(SIM_BUILD)/bench/Vixf_tb $$(echo $$run | tr ',' ' ') +period_ns=8.978 > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	    echo "pass  $$name  $${seconds:-?} s"; \
	  else \
	    echo "FAIL  $$name: $$(grep -m1 -e 'BENCH FAIL' -e '^%Error' $$log || echo "$$last")"; status=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$status

# Four states: no control output may be unknown once both resets have acted.
reset-sim:
	mkdir -p $(SIM_BUILD)/reset
	poppy sim $(SIM_MODELS) $(SIM_RTL) tb/ixf_reset_tb.sv --top ixf_reset_tb --threads $(SIM_JOBS) \
	  > $(SIM_BUILD)/reset/reset.log 2>&1; status=$$?; tail -n 5 $(SIM_BUILD)/reset/reset.log; \
	  grep -q "RESET CHECK PASS" $(SIM_BUILD)/reset/reset.log && [ $$status -eq 0 ]
