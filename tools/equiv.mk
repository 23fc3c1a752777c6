# Equivalence of the flow's netlists with the RTL (gatesyn ref, eqcheck)

EQCHECK ?= eqcheck
EQUIV_BUILD ?= $(BUILD)/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 16

# The last netlist of each level. The layout flow points these at its
# placed or routed netlist once it writes one.
EQUIV_TILE_NETLIST ?= $(TILE_BUILD)/synth.v
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/synth.v

EQUIV_SRAM_LIB ?= $(SRAM_LIB)

# inner stages of synthesis (its -stages folder), where they exist
EQUIV_TILE_HINTS ?= $(wildcard $(TILE_BUILD)/synth/stages)
EQUIV_TOP_HINTS ?= $(wildcard $(TOP_BUILD)/synth/stages)

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so each job runs in the real folder with its inputs in input/.
# The stitched scan chains drive scan_out in the layout, so that port is
# taken off both sides, and scan_en is held at 0 by the job.
# $(1) folder, $(2) level, $(3) netlist, $(4) hints, $(5) more options of the reference
define equiv_prepare
	@rm -rf $(EQUIV_BUILD)/$(1) && mkdir -p $(EQUIV_BUILD)/$(1)/input
	@echo "$(1): reference of $(2), netlist $(3)"
	@$(GATESYN) ref --top $(2) --lib $(SLOW_LIB) $(5) --remove-port scan_out \
	  --findings $(EQUIV_BUILD)/$(1)/input/findings.txt -o $(EQUIV_BUILD)/$(1)/input/reference.v \
	  $(RTL_SOURCES) > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$(1)/reference.log; exit 1; }
	@grep -E "^(x|z|undriven|latch|full_case|parallel_case|init) " $(EQUIV_BUILD)/$(1)/input/findings.txt || true
	@python3 tools/equiv/remove_port.py --top $(2) --port scan_out $(3) $(EQUIV_BUILD)/$(1)/input/netlist.v
	@sed -e 's|@CELL_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(EQUIV_SRAM_LIB)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@RSS_GB@|$(EQUIV_RSS_GB)|' \
	  tools/equiv/$(2).yaml > $(EQUIV_BUILD)/$(1)/job.yaml
	$(if $(strip $(4)),@cp -r $(4) $(EQUIV_BUILD)/$(1)/input/stages \
	  && echo "hints: ['input/stages']" >> $(EQUIV_BUILD)/$(1)/job.yaml)
endef

# Only exit 0 with an EQUIVALENT verdict passes. The timeout stands behind
# the job's own budget, in case the checker overruns it.
# $(1) folder, $(2) exit status that passes the target
define equiv_run
	@cd $$(realpath $(EQUIV_BUILD)/$(1)) \
	  && start=$$(date +%s) \
	  && timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  echo "$(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*Verdict:/  /'; \
	  if [ $$status -ne $(2) ]; then \
	    tail -20 eqcheck.out; echo "$(1): FAIL (exit $$status, expected $(2))"; exit 1; \
	  fi; \
	  if [ $(2) -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" eqcheck.out; then \
	    echo "$(1): FAIL (exit 0 without an EQUIVALENT verdict)"; exit 1; \
	  fi; \
	  echo "$(1): PASS"
endef

.PHONY: equiv equiv-tile equiv-top equiv-selftest

equiv: equiv-tile equiv-top

equiv-tile: $(EQUIV_TILE_NETLIST)
	$(call equiv_prepare,ixf_tile,ixf_tile,$(EQUIV_TILE_NETLIST),$(EQUIV_TILE_HINTS))
	$(call equiv_run,ixf_tile,0)

# The tiles, the SRAMs and the sensor are compared at their pins, and the
# tile is proved at its own level.
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_prepare,ixf_top,ixf_top,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_HINTS),--lib $(EQUIV_SRAM_LIB) --blackbox ixf_tile --blackbox thermal_sensor)
	$(call equiv_run,ixf_top,0)

# The tile's netlist with its first nand2 turned into a nor2 must be found
# not equivalent (exit 1). Exit 0 or no answer fails this target.
equiv-selftest: $(TILE_BUILD)/synth.v
	$(call equiv_prepare,selftest,ixf_tile,$(TILE_BUILD)/synth.v,)
	@sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(EQUIV_BUILD)/selftest/input/netlist.v \
	  > $(EQUIV_BUILD)/selftest/input/changed.v
	@! cmp -s $(EQUIV_BUILD)/selftest/input/netlist.v $(EQUIV_BUILD)/selftest/input/changed.v \
	  || { echo "selftest: no nand2_1 to change"; exit 1; }
	@mv -f $(EQUIV_BUILD)/selftest/input/changed.v $(EQUIV_BUILD)/selftest/input/netlist.v
	$(call equiv_run,selftest,1)
