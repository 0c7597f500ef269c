# Layout flow

SHELL := /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
FLOW_WORK    ?= build/flow
FLOW_TOP     := cioa
FLOW_CONFIG  := flow/config.mk
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/$(FLOW_TOP)/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(FLOW_TOP)/$(FLOW_VARIANT)

# The stage whose database the checks, reports and pictures read
FLOW_STAGE ?= 3_place

# Pin the heavy steps to FLOW_CORES processors
FLOW_PIN ?= taskset -c 0-$(shell echo $$(($(FLOW_CORES) - 1)))

# Sources as the design description lists them, with the macros' models left
# out because synthesis takes the macros from their Liberty views. FLOW_RTL
# names another root, such as a snapshot of a commit from flow-snapshot.
FLOW_RTL     ?= .
FLOW_SOURCES ?= $(addprefix $(FLOW_RTL)/,$(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_RTL)/design.json"))["files"]))')))
FLOW_SDC        := constraints/cioa_func.sdc
FLOW_SDC_SHARED := constraints/cioa_common.sdc

# Kit views for synthesis: the slow corner in the threshold flavors that
# synthesis may use, and the macros' typical views
ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7
FLOW_SYNTH_VT   ?= L R
FLOW_SLOW_LIBS  := $(foreach vt,$(FLOW_SYNTH_VT),$(filter-out %FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))
FLOW_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
FLOW_TECH_LEF   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS  := $(foreach vt,$(FLOW_SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_MACRO_LEFS := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
FLOW_TIE_HIGH   := TIEHIx1_ASAP7_75t_L H
FLOW_TIE_LOW    := TIELOx1_ASAP7_75t_L L
FLOW_SYNTH_EFFORT ?= medium

# Cells that no step may pick: the platform's own list, the flops that
# have no scan twin (DFFHQx4, DFFLQx4) or an asynchronous reset, and the full
# adder FAx1, whose arc from CON to SN the timing model writer leaves out, so
# that the block's SS model was 7.1 ps optimistic on a hold (r37, r38; the
# kit's other cell with such arcs, HAxp5, is already out under *xp*)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* FAx1_*

# The kit's hold cells, which the platform's *xp* bars with the small gates.
# The hold repairs of the tree step may use them (flow/clock_finish.tcl).
# Without them hold repair padded with chains of plain BUFx2 and BUFx4:
# 5,568 cells before 3,280 pins in r37, 2.2 before each register file input,
# whose hold time is 50 ps at every corner. Elsewhere they stay barred: free
# in every step, they replaced port and slew buffers.
export CIOA_HOLD_CELLS := HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# The global routing step's repairs, mostly of hold, may use them too: its
# list bars the other xp cells by name (flow/route_prepare.tcl).
FLOW_XP_CELLS := $(shell grep -h '^MACRO' $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | awk '{print $$2}' \
	| sed 's/_ASAP7_75t_.*//' | grep xp | grep -v '^HB' | sort -u | sed 's/$$/_ASAP7*/')
export CIOA_ROUTE_DONT_USE := $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) $(FLOW_XP_CELLS)

include tools/tools.mk

# The ORFS make flow. Its synthesis step only copies the netlist, which is
# also its VERILOG_FILES, and the -o words keep make from copying it again at
# every call. The platform sets DONT_USE_CELLS itself, so the list goes on
# the command line.
FLOW_ORFS = $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	VERILOG_FILES=$(abspath $(SYNTH_NETLIST)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_KEEP = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-clean flow-snapshot

# Copy the RTL and the design description of a commit, so that a run does
# not pick up edits in progress
FLOW_COMMIT ?= HEAD
flow-snapshot:
	rm -rf $(FLOW_WORK)/snapshot && mkdir -p $(FLOW_WORK)/snapshot
	git archive $(FLOW_COMMIT) rtl design.json | tar -x -C $(FLOW_WORK)/snapshot
	git rev-parse $(FLOW_COMMIT) > $(FLOW_WORK)/snapshot/commit

flow-synth: $(SYNTH_NETLIST)
	$(FLOW_ORFS) synth

flow-floorplan: flow-synth
	$(FLOW_ORFS) $(FLOW_KEEP) floorplan

flow-global-place: flow-floorplan
	$(FLOW_ORFS) $(FLOW_KEEP) $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb

flow-place: flow-floorplan
	$(FLOW_ORFS) $(FLOW_KEEP) place

# Clock trees, routing, and the final database, DEF and GDS. Each target
# goes on from the last stage's database, without running the stages before.
.PHONY: flow-cts flow-global-route flow-route flow-final flow-signoff

flow-cts:
	$(FLOW_ORFS) $(FLOW_KEEP) cts

flow-global-route:
	$(FLOW_ORFS) $(FLOW_KEEP) grt

flow-route:
	$(FLOW_ORFS) $(FLOW_KEEP) route

# The final report stops at extraction when the routing left shorts. The GDS
# is then streamed all the same, so that sign-off can judge the layout, and
# the target still fails.
FLOW_GDS_ANYWAY = { echo "The final report failed, see 6_report.log. Streaming the GDS for sign-off."; \
	$(FLOW_ORFS) $(FLOW_KEEP) do-gds; }

flow-final:
	$(FLOW_ORFS) $(FLOW_KEEP) finish || { $(FLOW_GDS_ANYWAY); exit 1; }

# The layout from the RTL, its hand-off views, the whole sign-off and the
# project's own checks. Every check runs, even when an earlier one fails, and
# the target fails unless the verdict is SIGNOFF PASS and every check passes.
# The sign-off takes SIGNOFF_JOBS jobs on the cores of FLOW_PIN, one job a
# core. On r33 its timing sessions held up to 3.0 GB each and the constraint
# audits 2.9 GB each, so the six sessions fit at once in 18 GB beside the
# other checks. The audits of func and shift then take 87 and 95 minutes,
# one job each, whatever the job count (runs/audit_time.rst).
FLOW_SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_JOBS ?= $(FLOW_CORES)
SIGNOFF_ARGS ?=
flow-signoff: flow-place
	$(FLOW_ORFS) $(FLOW_KEEP) finish || $(FLOW_GDS_ANYWAY)
	@failed=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-views || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-clock-report FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-clock-model || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-views-cases || failed=1; \
	$(FLOW_PIN) signoff run signoff/cioa.toml -j $(SIGNOFF_JOBS) --out $(FLOW_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(FLOW_SIGNOFF_OUT)/report.json) \
	  || verdict="not read"; \
	if [ "$$verdict" != PASS ]; then echo "FAIL not signed off: the verdict is $$verdict, not SIGNOFF PASS"; failed=1; fi; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-design FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-clocks FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-floorplan FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-lane-table FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-spares FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-spare-cases FLOW_STAGE=6_final || failed=1; \
	python3 checks/vt_share.py $(FLOW_RESULTS)/6_final.v || failed=1; \
	python3 checks/scan_shift.py $(FLOW_RESULTS)/6_final.v || failed=1; \
	python3 checks/latency.py || failed=1; \
	bash tools/reset_x.sh || failed=1; \
	exit $$failed

flow-clean:
	rm -rf $(FLOW_WORK)

# Reports, views and checks of a stage's database
FLOW_RUN      = $(FLOW_ORFS) $(FLOW_KEEP) run
FLOW_LEFS    := $(FLOW_TECH_LEF) $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_MACRO_LEFS)
FLOW_MODES   := func shift
FLOW_PICTURE ?= doc/placement.png

# The timer's words for a name or a list that matches nothing
FLOW_UNMATCHED := STA-(0349|0350|0351|0352|0353|0363|0365|0366|0471|0472)

.PHONY: flow-timing flow-power-grid flow-check-design flow-check-floorplan flow-check-cases flow-picture flow-early flow-ci

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	DATABASE=$< DEF=$@ $(OPENROAD_EXE) -exit flow/write_def.tcl

$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	DATABASE=$< NETLIST=$@ $(OPENROAD_EXE) -exit flow/write_netlist.tcl

flow-timing:
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_timing \
	  DATABASE=$(FLOW_STAGE).odb SDC=$(FLOW_STAGE).sdc REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_timing.rpt
	cat $(FLOW_REPORTS)/$(FLOW_STAGE)_timing.rpt

flow-power-grid:
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/power_grid.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_power_grid \
	  DATABASE=$(FLOW_STAGE).odb SDC=$(FLOW_STAGE).sdc REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_power_grid.rpt
	grep -A9 'IR report' $(FLOW_REPORTS)/$(FLOW_STAGE)_power_grid.rpt

# Unmatched names, macros and supplies in each mode, and endpoints that no
# mode constrains. The timer reports a name that matches nothing only as a
# warning, so the session's log is searched for it.
flow-check-design:
	@for mode in $(FLOW_MODES); do \
	  echo "Design checks of $(FLOW_STAGE) in mode $$mode"; \
	  $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/check_design.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_check_$$mode \
	    DATABASE=$(FLOW_STAGE).odb MODE=constraints/cioa_$$mode.sdc \
	    LOOSE=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_unconstrained_$$mode.txt > /dev/null || exit 1; \
	  grep -h '^pass\|^FAIL\|^Design checks\|without a check' $(FLOW_LOGS)/$(FLOW_STAGE)_check_$$mode.log; \
	  if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/$(FLOW_STAGE)_check_$$mode.log; then \
	    echo "FAIL constraints of mode $$mode name objects that do not exist"; exit 1; \
	  fi; \
	  echo "pass every name in constraints/cioa_$$mode.sdc matches"; \
	done
	@cat $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/$(FLOW_STAGE)_unconstrained_$(mode).txt) | grep . | sort | uniq -c \
	  | awk '$$1 == $(words $(FLOW_MODES)) { print "FAIL unconstrained in every mode: " $$2; failed = 1 } \
	         END { if (failed) exit 1; print "pass every endpoint is constrained in some mode" }'

# Floorplan and scan targets, on the floorplan and the placed layout
flow-check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/$(FLOW_STAGE).def
	python3 flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.def \
	  --placed $(FLOW_RESULTS)/$(FLOW_STAGE).def --lef $(FLOW_LEFS)

# The cells by unit and the pins by interface, from the final DEF
FLOW_PICTURE_STAGE ?= 6_final
flow-picture: $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).def
	$(FLOW_PIN) klayout -zz -r flow/picture.py -rd design=$< -rd lefs="$(FLOW_LEFS)" -rd image=$(FLOW_PICTURE)

# The metals of the final GDS, whole and in a window of 12 um around the
# tx_clk pin, among the TX pins of groups 1 and 2
FLOW_ROUTED_PICTURE ?= doc/routed.png
FLOW_ROUTED_WINDOW  ?= 64 0 76 12
.PHONY: flow-picture-routed
flow-picture-routed: $(FLOW_RESULTS)/6_final.gds
	$(FLOW_PIN) klayout -zz -r flow/picture_layout.py -rd gds=$< -rd layers=$(ASAP7_DIR)/KLayout/asap7.lyp \
	  -rd window="$(FLOW_ROUTED_WINDOW)" -rd image=$(FLOW_ROUTED_PICTURE)

# Worst setup at SS and hold at FF from and to each register file, in each
# mode, one corner a session on the stage's SPEF. The register files have a
# typical view only, so these paths rest on the allowance of the
# constraints. FLOW_MACRO_RUN=r76 writes the table to
# runs/macro_paths_r76.txt.
FLOW_MACRO_RUN   ?=
FLOW_MACRO_TABLE ?= $(if $(FLOW_MACRO_RUN),runs/macro_paths_$(FLOW_MACRO_RUN).txt,$(FLOW_REPORTS)/$(FLOW_STAGE)_macro_paths.txt)
FLOW_MACRO_PATHS  = $(FLOW_REPORTS)/$(FLOW_STAGE)_macro_paths
.PHONY: flow-macro-paths
flow-macro-paths:
	@rm -f $(FLOW_MACRO_PATHS)_*.rpt
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
	  name=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  echo "Timing the register files of $(FLOW_STAGE) in mode $$mode at $$name"; \
	  CLOCK_CORNER=$$corner CORNER_NAME=$$name MODE_NAME=$$mode DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath constraints)/cioa_$$mode.sdc \
	    SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_MACRO_PATHS))_$${mode}_$$corner.rpt \
	    $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/macro_paths.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_macro_paths_$${mode}_$$corner > /dev/null \
	    || { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$(FLOW_STAGE)_macro_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@{ echo "# make -f flow/flow.mk flow-macro-paths on $(FLOW_STAGE) of $$(cat $(FLOW_RTL)/commit 2>/dev/null || git rev-parse --short HEAD), slack in ps"; \
	  head -1 $(FLOW_MACRO_PATHS)_func_slow.rpt; \
	  for report in $(FLOW_MACRO_PATHS)_*.rpt; do tail -n +2 $$report; done; } > $(FLOW_MACRO_TABLE)
	@cat $(FLOW_MACRO_TABLE)

# Insertion and skew of every clock at SS and FF against the caps, in one
# table. Insertion counts from the arrival at each clock pin, and the driving
# cell of the constraints only sets the pin's slew. Each corner is timed in a
# session of its own, and the final stage on its SPEF. FLOW_CLOCK_RUN=r17
# writes the table to runs/clocks_r17.txt.
FLOW_CLOCK_RUN     ?=
FLOW_CLOCK_TABLE   ?= $(if $(FLOW_CLOCK_RUN),runs/clocks_$(FLOW_CLOCK_RUN).txt,$(FLOW_REPORTS)/$(FLOW_STAGE)_clocks.txt)
FLOW_CLOCK_SCRIPTS := flow/clock_report.tcl flow/clock_table.py
FLOW_CLOCK_COMMIT   = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- $(FLOW_CLOCK_SCRIPTS) || echo ", with uncommitted edits")
.PHONY: flow-clock-report
flow-clock-report:
	@for corner in slow fast; do \
	  echo "Timing the clocks of $(FLOW_STAGE) at the $$corner corner"; \
	  rm -f $(FLOW_REPORTS)/$(FLOW_STAGE)_clocks_$$corner.rpt; \
	  CLOCK_CORNER=$$corner DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath $(FLOW_SDC)) \
	    SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_clocks_$$corner.rpt \
	    $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_clocks_$$corner > /dev/null \
	    || { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$(FLOW_STAGE)_clocks_$$corner.log; \
	         echo "FAIL no clock report at the $$corner corner, see $(FLOW_LOGS)/$(FLOW_STAGE)_clocks_$$corner.log"; exit 1; }; \
	done
	python3 flow/clock_table.py --stage $(FLOW_STAGE) --run "$(FLOW_CLOCK_RUN)" --commit "$(FLOW_CLOCK_COMMIT)" \
	  --slow $(FLOW_REPORTS)/$(FLOW_STAGE)_clocks_slow.rpt --fast $(FLOW_REPORTS)/$(FLOW_STAGE)_clocks_fast.rpt \
	  --out $(FLOW_CLOCK_TABLE)

# Clock pins of FLOW_STAGE in each mode, one session per corner on the
# stage's SPEF: the slew at every register and macro clock pin at the
# typical corner, and the registers on port paths against the mean arrival
# of their clock at every corner. Ports that the limits time against a
# forwarded clock at the pin are left out. FLOW_CLOCK_CASE names a Tcl file
# that is read after the parasitics, for the cases.
FLOW_LIMITS         := signoff/cioa.limits.toml
FLOW_CLOCK_SLEW     ?= 60
FLOW_PORT_SHARE     ?= 5
FLOW_PORT_FLOOR     ?= 30
FLOW_CLOCK_MODES    ?= $(FLOW_MODES)
FLOW_CLOCK_CORNERS  ?= slow typical fast
FLOW_CLOCK_CASE     ?=
FLOW_CLOCK_PIN_NAME ?= $(FLOW_STAGE)_clock_pins
FLOW_PIN_TIMED      := import sys, tomllib; \
	ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]; \
	print(" ".join(port["name"] for port in ports if port.get("against") == "pin" and sys.argv[2] in port.get("modes", [sys.argv[2]])))
.PHONY: flow-check-clocks
flow-check-clocks:
	@failed=0; \
	for mode in $(FLOW_CLOCK_MODES); do \
	  pin_timed=$$(python3 -c '$(FLOW_PIN_TIMED)' $(FLOW_LIMITS) $$mode) || { echo "FAIL cannot read the ports of $(FLOW_LIMITS)"; exit 1; }; \
	  for corner in $(FLOW_CLOCK_CORNERS); do \
	    name=$(FLOW_CLOCK_PIN_NAME)_$${mode}_$$corner; \
	    echo "Checking the clock pins of $(FLOW_STAGE) in mode $$mode at the $$corner corner"; \
	    rm -f $(FLOW_REPORTS)/$$name.rpt; \
	    CLOCK_CORNER=$$corner DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath constraints)/cioa_$$mode.sdc \
	      SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_REPORTS))/$$name.rpt \
	      CLOCK_SLEW_LIMIT=$(FLOW_CLOCK_SLEW) PORT_SHARE=$(FLOW_PORT_SHARE) PORT_FLOOR=$(FLOW_PORT_FLOOR) \
	      PORTS_AGAINST_PIN="$$pin_timed" CLOCK_CASE=$(if $(FLOW_CLOCK_CASE),$(abspath $(FLOW_CLOCK_CASE))) \
	      $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/check_clocks.tcl) RUN_LOG_NAME_STEM=$$name > /dev/null || failed=1; \
	    if [ -f $(FLOW_REPORTS)/$$name.rpt ]; then \
	      cat $(FLOW_REPORTS)/$$name.rpt; \
	    else \
	      grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$$name.log; \
	      echo "FAIL no clock pin report in mode $$mode at the $$corner corner, see $(FLOW_LOGS)/$$name.log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "pass clock pins of $(FLOW_STAGE) in modes $(FLOW_CLOCK_MODES) at $(FLOW_CLOCK_CORNERS)"; \
	else echo "FAIL clock pins of $(FLOW_STAGE), see the lines above"; fi; \
	exit $$failed

# Hold of every scan chain step at one corner, each step's need split
# into clock skew and the rest. The final stage is timed on its SPEF.
FLOW_SCAN_MARGIN ?= 10
FLOW_SCAN_CORNER ?= fast
.PHONY: flow-scan-steps
flow-scan-steps:
	@SCAN_CORNER=$(FLOW_SCAN_CORNER) SCAN_HOLD_MARGIN=$(FLOW_SCAN_MARGIN) DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath constraints/cioa_flow.sdc) \
	  SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_scan_steps_$(FLOW_SCAN_CORNER).rpt \
	  $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/scan_steps.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_scan_steps_$(FLOW_SCAN_CORNER) > /dev/null \
	  || { grep -h '^Error\|ERROR' $(FLOW_LOGS)/$(FLOW_STAGE)_scan_steps_$(FLOW_SCAN_CORNER).log; exit 1; }
	@cat $(FLOW_REPORTS)/$(FLOW_STAGE)_scan_steps_$(FLOW_SCAN_CORNER).rpt

# Hold slack of every endpoint at FLOW_SCAN_CORNER, one line each, to set a
# stage's estimate beside the routed extraction
.PHONY: flow-hold-ends
flow-hold-ends:
	@SCAN_CORNER=$(FLOW_SCAN_CORNER) DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath constraints/cioa_flow.sdc) \
	  SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_hold_ends_$(FLOW_SCAN_CORNER).txt \
	  $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_ends.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_hold_ends_$(FLOW_SCAN_CORNER) | grep '^Hold slack'

# Repair cells of a stage by kind, by the names that the steps give them
.PHONY: flow-repair-cells
flow-repair-cells:
	@DATABASE=$(FLOW_STAGE).odb REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_repair_cells.rpt \
	  $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/repair_cells.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_repair_cells > /dev/null
	@cat $(FLOW_REPORTS)/$(FLOW_STAGE)_repair_cells.rpt

# The pins that hold cells pad, by kind and unit, with the corner and mode of
# each pin's tightest hold, one corner and mode a session
.PHONY: flow-hold-cells
flow-hold-cells:
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
	  rm -f $(FLOW_REPORTS)/$(FLOW_STAGE)_hold_cells_$${mode}_$$corner.rpt; \
	  CLOCK_CORNER=$$corner DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath constraints/cioa_$$mode.sdc) \
	    SPEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE)_hold_cells_$${mode}_$$corner.rpt \
	    $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_cells.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_hold_cells_$${mode}_$$corner > /dev/null \
	    || { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$(FLOW_STAGE)_hold_cells_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 flow/hold_cells.py $(foreach mode,$(FLOW_MODES),$(foreach corner,slow fast,$(mode)/$(if $(filter slow,$(corner)),SS,FF)=$(FLOW_REPORTS)/$(FLOW_STAGE)_hold_cells_$(mode)_$(corner).rpt))

# Window margins of every lane group and edge, one corner a session, then
# both corners in one table. The final stage is timed on its SPEF.
FLOW_LANE_SDC    ?= $(FLOW_SDC)
FLOW_LANE_NAME   ?= $(FLOW_STAGE)_lanes
FLOW_LANE_SPEF   ?= $(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).spef
FLOW_LANE_COMMIT ?= $(shell cat $(FLOW_RTL)/commit 2>/dev/null || git rev-parse HEAD)
.PHONY: flow-lane-table
flow-lane-table:
	@for corner in slow fast; do \
	  echo "Timing the lanes of $(FLOW_STAGE) at the $$corner corner"; \
	  rm -f $(FLOW_REPORTS)/$(FLOW_LANE_NAME)_$$corner.rpt; \
	  LANE_CORNER=$$corner DATABASE=$(FLOW_STAGE).odb MODE_SDC=$(abspath $(FLOW_LANE_SDC)) \
	    SPEF=$(abspath $(FLOW_LANE_SPEF)) REPORT=$(abspath $(FLOW_REPORTS))/$(FLOW_LANE_NAME)_$$corner.rpt \
	    $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/lane_table.tcl) RUN_LOG_NAME_STEM=$(FLOW_LANE_NAME)_$$corner > /dev/null \
	    || { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$(FLOW_LANE_NAME)_$$corner.log; \
	         echo "FAIL no lane report at the $$corner corner, see $(FLOW_LOGS)/$(FLOW_LANE_NAME)_$$corner.log"; exit 1; }; \
	done
	python3 flow/lane_table.py --stage $(FLOW_STAGE) --commit $(FLOW_LANE_COMMIT) \
	  --slow $(FLOW_REPORTS)/$(FLOW_LANE_NAME)_slow.rpt --fast $(FLOW_REPORTS)/$(FLOW_LANE_NAME)_fast.rpt \
	  --out $(FLOW_REPORTS)/$(FLOW_LANE_NAME).txt

# The lane table must fail on each bad input in tests/cases/lanes
.PHONY: flow-lane-cases
flow-lane-cases:
	python3 flow/lane_table_cases.py --sdc $(FLOW_SDC) --work $(FLOW_WORK)/cases/lanes

# Sign-off's early checks of the constraints and taps on the placed DEF
flow-early: $(FLOW_RESULTS)/$(FLOW_STAGE).def
	signoff run signoff/cioa.toml --early $< --out build/signoff_early

# What CI runs on every landing
flow-ci: flow-place flow-check-design flow-check-floorplan flow-equivalence flow-early

# The floorplan check, the lane table and the clock table must fail on each
# bad input in tests/cases. Each clock case is an SS report, merged with the
# FF report of tests/cases/clocks/fast.rpt, and must fail with the words of
# its expect line.
FLOW_CLOCK_CASES := $(filter-out %/fast.rpt,$(wildcard tests/cases/clocks/*.rpt))
flow-check-cases: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/$(FLOW_STAGE).def
	@failed=0; \
	python3 flow/check_floorplan_cases.py --work $(FLOW_WORK)/cases --floorplan $(FLOW_RESULTS)/2_floorplan.def \
	  --placed $(FLOW_RESULTS)/$(FLOW_STAGE).def --lef $(FLOW_LEFS) || failed=1; \
	python3 flow/lane_table_cases.py --sdc $(FLOW_SDC) --work $(FLOW_WORK)/cases/lanes || failed=1; \
	$(FLOW_CHECK_CLOCK_CASES) \
	if python3 checks/vt_share.py tests/cases/vt_share/slvt_heavy.v; then \
	  echo "FAIL the SLVT share check passed a netlist with 67% SLVT cells"; failed=1; \
	else \
	  echo "pass the SLVT share check fails on tests/cases/vt_share/slvt_heavy.v"; \
	fi; \
	exit $$failed

# Run the clock table on each clock case, and set failed when one passes
FLOW_CHECK_CLOCK_CASES = \
	mkdir -p $(FLOW_WORK)/cases/clocks; \
	if [ -z "$(FLOW_CLOCK_CASES)" ]; then echo "FAIL no clock cases in tests/cases/clocks"; failed=1; fi; \
	for case in $(FLOW_CLOCK_CASES); do \
	  expect=$$(sed -n 's/^\# expect: //p' $$case); \
	  echo "case $$case: expecting FAIL ... $$expect"; \
	  output=$$(python3 flow/clock_table.py --stage case --commit case --slow $$case --fast tests/cases/clocks/fast.rpt \
	    --out $(FLOW_WORK)/cases/clocks/$$(basename $$case .rpt).txt); status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep '^FAIL' <<< "$$output" | grep -qF -- "$$expect"; then \
	    echo "  failed as expected: $$(grep '^FAIL' <<< "$$output" | grep -F -- "$$expect" | head -1)"; \
	  else \
	    echo "  NOT caught: exit $$status"; failed=1; \
	  fi; \
	done;

# Run the clock pin check of FLOW_STAGE on each case in
# tests/cases/clock_pins, in the functional mode at TT. Each case must fail
# with the words of its expect line, which name a pin that passes without it.
FLOW_CLOCK_PIN_CASES := $(wildcard tests/cases/clock_pins/*.case)
FLOW_CHECK_CLOCK_PIN_CASES = \
	if [ -z "$(FLOW_CLOCK_PIN_CASES)" ]; then echo "FAIL no clock pin cases in tests/cases/clock_pins"; failed=1; fi; \
	for case in $(FLOW_CLOCK_PIN_CASES); do \
	  expect=$$(sed -n 's/^\# expect: //p' $$case); \
	  echo "case $$case: expecting FAIL ... $$expect"; \
	  output=$$($(MAKE) --no-print-directory -f flow/flow.mk flow-check-clocks FLOW_CLOCK_CASE=$$case \
	    FLOW_CLOCK_MODES=func FLOW_CLOCK_CORNERS=typical FLOW_CLOCK_PIN_NAME=case_$$(basename $$case .case) 2>&1); status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep '^FAIL' <<< "$$output" | grep -qF -- "$$expect"; then \
	    echo "  failed as expected: $$(grep '^FAIL' <<< "$$output" | grep -F -- "$$expect" | head -1)"; \
	  else \
	    echo "  NOT caught: exit $$status"; failed=1; \
	  fi; \
	done;

.PHONY: flow-clock-cases
flow-clock-cases:
	@failed=0; $(FLOW_CHECK_CLOCK_CASES) $(FLOW_CHECK_CLOCK_PIN_CASES) exit $$failed

# Hand-off views of the final layout in build/views, then their check. The
# mode constraints are written flat at the slow corner. Each Liberty model is
# written in a session of its own corner from the flat functional mode with
# its set_driving_cell lines taken out: the model would otherwise count the
# driver at the clock ports into every arc, and the chip times its own
# drivers. The same session puts them back to time the clocks that leave
# the block as the clock table does. The router's timer must read the block
# as sign-off does for the model's arcs to agree with it, and the settings
# that this needs come from tools/ (VIEW_MODEL_TCL).
FLOW_VIEWS        ?= build/views
FLOW_VIEW_WORK    ?= $(FLOW_WORK)/views
FLOW_VIEW_CORNERS := slow:SS fast:FF
FLOW_VIEW_SPEF    := $(abspath $(FLOW_RESULTS))/6_final.spef
FLOW_VIEW_BLOCKED := M1 M2 M3 M4 M5 M6 M7 M8
FLOW_VIEW_LAYERS  := $(ASAP7_DIR)/KLayout/asap7.lyt
FLOW_VIEW_RUN      = $(FLOW_RUN) DATABASE=6_final.odb SPEF=$(FLOW_VIEW_SPEF) \
	VIEW_DIR=$(abspath $(FLOW_VIEWS)) VIEW_WORK=$(abspath $(FLOW_VIEW_WORK))

# Name the log of a session that stopped
FLOW_VIEW_FAILED = { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/$(1).log; echo "FAIL $(1) stopped, see $(FLOW_LOGS)/$(1).log"; exit 1; }

.PHONY: flow-views flow-check-views flow-views-cases
flow-views:
	rm -rf $(FLOW_VIEWS) $(FLOW_VIEW_WORK)
	mkdir -p $(FLOW_VIEWS) $(FLOW_VIEW_WORK)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/cioa.gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/cioa.spef
	@echo "Writing the abstract and the netlists"
	@$(FLOW_VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_layout.tcl) RUN_LOG_NAME_STEM=views_layout \
	  VIEW_OBSTRUCTION_LAYERS="$(FLOW_VIEW_BLOCKED)" > /dev/null || $(call FLOW_VIEW_FAILED,views_layout)
	@for mode in $(FLOW_MODES); do \
	  echo "Writing the constraints of mode $$mode"; \
	  $(FLOW_VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    MODE_SDC=$(abspath constraints/cioa_$$mode.sdc) VIEW_SDC=$(abspath $(FLOW_VIEWS))/cioa_$$mode.sdc > /dev/null || $(call FLOW_VIEW_FAILED,views_sdc_$$mode); \
	done
	python3 flow/model_sdc.py $(FLOW_VIEWS)/cioa_func.sdc --model $(FLOW_VIEW_WORK)/model_func.sdc \
	  --drivers $(FLOW_VIEW_WORK)/model_drivers.sdc
	@for pair in $(FLOW_VIEW_CORNERS); do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  echo "Writing the timing model at the $$corner corner"; \
	  $(FLOW_VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_model.tcl) RUN_LOG_NAME_STEM=views_model_$$corner \
	    VIEW_CORNER=$$corner VIEW_LIBRARY=cioa_$$name MODEL_SDC=$(abspath $(FLOW_VIEW_WORK))/model_func.sdc \
	    MODEL_DRIVERS=$(abspath $(FLOW_VIEW_WORK))/model_drivers.sdc \
	    VIEW_LIB=$(abspath $(FLOW_VIEWS))/cioa_$$name.lib \
	    VIEW_CLOCKS=$(abspath $(FLOW_VIEWS))/cioa_$${name}_clocks.txt > /dev/null || $(call FLOW_VIEW_FAILED,views_model_$$corner); \
	  cat $(FLOW_VIEWS)/cioa_$${name}_clocks.txt; \
	done
	@failed=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-views || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-model || failed=1; \
	exit $$failed

# Read the abstract and the models back, hold every view to the netlist's
# ports and the abstract to the GDS
flow-check-views:
	$(FLOW_PIN) python3 flow/check_views.py --views $(FLOW_VIEWS) --tech-lef $(FLOW_TECH_LEF) --obstructions $(FLOW_VIEW_BLOCKED) \
	  --layer-map $(FLOW_VIEW_LAYERS)

# Time a few ports of each interface on both models and on the block with
# the same corner's cells, one session each, two at a time. The kit's views
# of a corner are listed as the platform lists them for LVT, RVT and SLVT.
FLOW_VIEW_KIT = $(foreach vt,L R SL,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(FLOW_MACRO_LIBS)

.PHONY: flow-check-model
flow-check-model:
	@$(FLOW_PIN) python3 flow/check_views_model.py --views $(FLOW_VIEWS) --work $(FLOW_VIEW_WORK)/model \
	  --corner "SS=$(call FLOW_VIEW_KIT,SS)" --corner "FF=$(call FLOW_VIEW_KIT,FF)"

# The clock tree paths of both models, read at the driver's slew at each
# clock pin, and the clock arrivals at the output pins, against the clock
# reports of the final stage (flow-clock-report)
FLOW_CLOCK_REPORTS = $(FLOW_REPORTS)/6_final_clocks_slow.rpt $(FLOW_REPORTS)/6_final_clocks_fast.rpt
.PHONY: flow-check-clock-model
flow-check-clock-model:
	python3 flow/check_clock_model.py --views $(FLOW_VIEWS) \
	  --slow $(word 1,$(FLOW_CLOCK_REPORTS)) --fast $(word 2,$(FLOW_CLOCK_REPORTS))

# The view and model checks must fail on each bad input in tests/cases/views.
# The model's cases reuse the block's figures of the last flow-check-model,
# and the clock cases the clock reports of the final stage.
flow-views-cases:
	python3 flow/check_views_cases.py --views $(FLOW_VIEWS) --work $(FLOW_VIEW_WORK)/cases \
	  --tech-lef $(FLOW_TECH_LEF) --obstructions $(FLOW_VIEW_BLOCKED) --layer-map $(FLOW_VIEW_LAYERS) \
	  --model-block $(FLOW_VIEW_WORK)/model --clock-reports $(FLOW_CLOCK_REPORTS)
	python3 flow/model_sdc_cases.py --sdc $(FLOW_VIEWS)/cioa_func.sdc --work $(FLOW_VIEW_WORK)/model_sdc_cases

# Spare cells of a stage by kind and area, the utilization with and without
# them, and each kind's largest distance from a control register, with the
# islands and units as flow/config.mk gives them. FLOW_SPARE_TABLE takes the
# table of every spare and its state.
FLOW_CONTROL_UNITS := u_core.u_txn u_core.u_hazard u_core.u_snoop u_core.u_axi_in u_core.u_axi_out \
                      u_link u_hdr_queue u_csr u_tx_pack u_rx_unpack
FLOW_SPARE_ISLAND  := nand2:2 nor2:2 inv:2 buf:1 aoi22:1 oai22:1 xnor2:1 dff:2
FLOW_SPARE_REACH   ?= 25
FLOW_SPARE_TABLE   ?= $(FLOW_REPORTS)/$(FLOW_STAGE)_spares.csv
FLOW_SPARE_ARGS    ?=
FLOW_SPARE_CHECK    = --lef $(FLOW_LEFS) --units $(FLOW_CONTROL_UNITS) --island "$(FLOW_SPARE_ISLAND)" --reach $(FLOW_SPARE_REACH)
.PHONY: flow-spares flow-spare-cases
flow-spares: $(FLOW_RESULTS)/$(FLOW_STAGE).def
	python3 flow/spare_table.py --def $< $(FLOW_SPARE_CHECK) --table $(FLOW_SPARE_TABLE) $(FLOW_SPARE_ARGS)

# The spare check must fail on each bad copy of the stage's layout
flow-spare-cases: $(FLOW_RESULTS)/$(FLOW_STAGE).def
	python3 flow/spare_table_cases.py --def $< $(FLOW_SPARE_CHECK) --work $(FLOW_WORK)/cases/spares

include flow/eco.mk
