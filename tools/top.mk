# The top's layout steps: OpenROAD-flow-scripts make with laypnr as its
# OpenROAD, and laypnr sessions on its saved steps

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IXF_TOP_CONFIG) IXF_ROOT=$(IXF_ROOT) WORK_HOME=$(IXF_TOP_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(IXF_TOP_THREADS) IXF_TOOL_SETTINGS=$(IXF_ROOT)/tools/top_repair.tcl \
  $(IXF_TOP_SETTINGS)

# laypnr's databases are read back only by laypnr, so a step's DEF carries
# its layout to the rule check, the pictures and signoff --early.
top_report = cd $(IXF_TOP_RESULTS) && IXF_TOP_STEP=$(1) \
  IXF_SLOW_LIBS="$$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
  IXF_FAST_LIBS="$$($(TOP_FLOW) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  $(LAYPNR) -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/flow/ixf_top/report.tcl \
  > $(IXF_TOP_REPORTS)/$(1).rpt 2>&1 || { tail -20 $(IXF_TOP_REPORTS)/$(1).rpt; exit 1; }

# ECO on a routed step, in a laypnr session of its own (top_eco.tcl)
# The ECO times the tiles by their views, and flat timing across both levels
# reads up to 0.25 ns less on paths out of a tile (t42: +0.201 ns at
# sign-off s11, -0.052 ns flat, tile 0's results into the writeback), so
# its rounds keep 0.3 ns of setup in hand.
IXF_ECO_SETUP_MARGIN ?= 0.30
IXF_ECO_HOLD_MARGIN ?= 0.03
# The rounds judge hold on the max rules' parasitics at both corners, which
# read hold about 0.06 ns better than each corner's own extraction (t108:
# +0.046 against -0.017 ns), so they aim 0.10 ns above it and leave the
# hold round, which keeps 0.03 ns, few endpoints.
IXF_ECO_ROUNDS_HOLD_MARGIN ?= 0.10
# The ECO's antenna rounds repair against limits 30% lower where no
# diffusion has joined a net and 25% lower where it has, in at most three
# rounds of repair and detailed routing (top_eco.tcl).
IXF_ECO_ANTENNA_MARGIN ?= 30
IXF_ECO_ANTENNA_DIFF_MARGIN ?= 25
IXF_ECO_ANTENNA_ROUNDS ?= 3
top_eco = cd $(IXF_TOP_RESULTS) && IXF_ECO_INPUT=$(1) IXF_ECO_OUTPUT=$(2) \
  IXF_SLOW_LIBS="$$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
  IXF_FAST_LIBS="$$($(TOP_FLOW) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
  DONT_USE_CELLS="$$($(TOP_FLOW) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 REPORTS_DIR=$(IXF_TOP_REPORTS) \
  IXF_FLOW=$(IXF_ROOT)/flow IXF_FLOW_DIR=$(IXF_ROOT)/flow/ixf_top IXF_FLOW_SDC=$(IXF_ROOT)/$(TOP_SDC) \
  IXF_ECO_SETUP_MARGIN=$(IXF_ECO_SETUP_MARGIN) IXF_ECO_HOLD_MARGIN=$(IXF_ECO_HOLD_MARGIN) \
  IXF_ECO_ROUNDS_HOLD_MARGIN=$(IXF_ECO_ROUNDS_HOLD_MARGIN) \
  IXF_ECO_ANTENNA_MARGIN=$(IXF_ECO_ANTENNA_MARGIN) IXF_ECO_ANTENNA_DIFF_MARGIN=$(IXF_ECO_ANTENNA_DIFF_MARGIN) \
  IXF_ECO_ANTENNA_ROUNDS=$(IXF_ECO_ANTENNA_ROUNDS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  $(LAYPNR) -no_init -exit -threads $(IXF_TOP_THREADS) $(IXF_ROOT)/tools/top_eco.tcl \
  > $(IXF_TOP_REPORTS)/eco.log 2>&1 || { tail -20 $(IXF_TOP_REPORTS)/eco.log; exit 1; }
