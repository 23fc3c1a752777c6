# Self-test of the reference model

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/model

SOURCES := $(ROOT)/rtl/ixf_pkg.sv $(ROOT)/model/ixf_model_pkg.sv ixf_model_test.sv

.PHONY: run clean

run: $(BUILD)/Vixf_model_test
	$(BUILD)/Vixf_model_test

$(BUILD)/Vixf_model_test: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module ixf_model_test --Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
