# Tools of the flow

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

export OPENROAD_EXE := $(LAYPNR)

# Clock tree. -max_skew 0 puts no skew on purpose into the tree, and the
# repairs after it then keep the tree as built. With -max_skew 20 the tree
# builder and the repairs spent skew on setup up to the limit and a reserve
# for routing: core_clk's registers lay 30 to 53 ps apart once routed, and
# its skew at SS reached 87 to 115 ps (r41 to r55), against 75.2 ps with 0
# (r56). 25 ps of slew at the registers, against the 37.5 that the tree
# aims at unasked, took about 20 ps off core_clk's insertion (r49 against
# r47). The tree takes SLVT buffers of x6 and up: behind two BUFx4f stages,
# core_clk's latest flops came 30 ps after the bulk once routed, and its
# skew reached 86 ps at SS (r31).
export CTS_ARGS = -repair_clock_nets -max_skew 0 -max_slew 25 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Layers of the core_clk leaf nets (flow/route_prepare.tcl). With the tree
# built to no skew on purpose, core_clk's skew at SS was 75.2 ps with its
# leaves on M4 to M7 (r56), and 78.3 ps on the signal layers (r57).
export CIOA_LEAF_CLOCK_TCL := $(abspath tools/leaf_clock_layers.tcl)
export CIOA_LEAF_CLOCK_LAYERS = M4-M7

# Settings of the timing model sessions (flow/views_model.tcl)
export VIEW_MODEL_TCL := $(abspath tools/views_model.tcl)

# Synthesis
SYNTH_DIR     := $(FLOW_WORK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(FLOW_TOP).v
SYNTH_LOG     := $(SYNTH_DIR)/synthesis.log

$(SYNTH_NETLIST): $(FLOW_SOURCES) $(FLOW_SDC) $(FLOW_SDC_SHARED) tools/synthesis.tcl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_SOURCES="$(FLOW_SOURCES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(FLOW_SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(FLOW_TECH_LEF) \
	SYNTH_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_TIE_HIGH="$(FLOW_TIE_HIGH)" \
	SYNTH_TIE_LOW="$(FLOW_TIE_LOW)" \
	SYNTH_THREADS=$(FLOW_CORES) \
	SYNTH_EFFORT=$(FLOW_SYNTH_EFFORT) \
	$(FLOW_PIN) $(GATESYN) tools/synthesis.tcl 2>&1 | tee $(SYNTH_LOG); \
	test $${PIPESTATUS[0]} -eq 0

# Equivalence of the placed netlist with the RTL. eqcheck runs in the real
# folder behind the build link, with scan_en held at 0 and the scan outputs
# taken off both sides.
FLOW_ALL_SLOW_LIBS = $(foreach vt,L R SL,$(filter-out %FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))

.PHONY: flow-equivalence
flow-equivalence: $(FLOW_RESULTS)/$(FLOW_STAGE).v
	python3 tools/equivalence.py --work $(realpath $(FLOW_WORK))/equivalence --netlist $< \
	  --top $(FLOW_TOP) --sources $(FLOW_SOURCES) --libs $(FLOW_ALL_SLOW_LIBS) \
	  --hints $(SYNTH_DIR)/stages --clocks core_clk 'rx_clk[0]' 'rx_clk[1]' 'rx_clk[2]' 'rx_clk[3]' tx_clk \
	  --constant scan_en=0 --remove scan_out --wall 900 --threads $(FLOW_CORES) --macro-libs $(FLOW_MACRO_LIBS) \
	  --reset core_rst_n=0 --reset ctrl_rst_n=0 --reset rx_rst_n=0 --reset tx_rst_n=0

# The testbench's resets run from random power-up states in Poppy, two-state,
# on the RTL and on each bad design in tests/cases/power_up
.PHONY: bench-power-up
bench-power-up:
	$(BENCH_PIN) bash tools/power_up.sh --jobs $(BENCH_CORES)
