# Metal-only ECO

# An ECO has a patch of the layout, eco/NAME.eco, and the RTL change that it
# stands for, eco/NAME.patch. Its layout is the FLOW_VARIANT eco_NAME, made
# from the release's routed database without placing, moving, resizing or
# removing any cell.
ECO         ?= rehearsal
ECO_WORK     = build/eco/$(ECO)
ECO_VARIANT  = eco_$(ECO)
ECO_START    = $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/base/6_final
ECO_TIMES    = $(ECO_WORK)/times.txt
ECO_SIGNOFF_OUT ?= build/signoff_eco_$(ECO)
ECO_CHECKS  ?= frozen,equiv,timing,layout,drc,lvs

# A net that only gains pins keeps its wires (flow/eco.tcl); 0 routes every
# changed net anew
export ECO_KEEP_WIRES ?= 1

# Layers of the routes that the ECO adds
export ECO_SIGNAL_LAYERS ?= M2-M4

.PHONY: eco-synth eco-route eco-paths eco-tables flow-eco eco-signoff

# Synthesize a copy of the RTL with the patch applied
eco-synth:
	rm -rf $(ECO_WORK)/source && mkdir -p $(ECO_WORK)/source
	cp -r rtl design.json $(ECO_WORK)/source
	patch -d $(ECO_WORK)/source -p1 --no-backup-if-mismatch < eco/$(ECO).patch
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_WORK=$(ECO_WORK) FLOW_RTL=$(ECO_WORK)/source $(ECO_WORK)/synth/$(FLOW_TOP).v

# Wire the spares, route the changed nets, and write the final database,
# SPEF, netlist and GDS. The routing step stops where the patch misses
# timing.
eco-route:
	@test -f $(ECO_START).odb || { echo "FAIL no routed database $(ECO_START).odb to start from"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	ECO_START_DB=$(abspath $(ECO_START)).odb ECO_START_SDC=$(abspath $(ECO_START)).sdc ECO_PATCH=$(abspath eco/$(ECO).eco) \
	  $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco
	$(FLOW_ORFS) $(FLOW_KEEP) do-6_report do-gds

# Worst setup and hold through each pin that the patch joins, in each mode,
# one corner a session on the patched layout's SPEF
ECO_PATHS = $(FLOW_REPORTS)/6_final_eco_paths
eco-paths:
	@rm -f $(ECO_PATHS)_*.rpt
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
	  name=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  CLOCK_CORNER=$$corner CORNER_NAME=$$name MODE_NAME=$$mode DATABASE=6_final.odb MODE_SDC=$(abspath constraints)/cioa_$$mode.sdc \
	    SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef ECO_PATCH=$(abspath eco/$(ECO).eco) REPORT=$(abspath $(ECO_PATHS))_$${mode}_$$corner.rpt \
	    $(FLOW_RUN) RUN_SCRIPT=$(abspath flow/eco_paths.tcl) RUN_LOG_NAME_STEM=6_final_eco_paths_$${mode}_$$corner > /dev/null \
	    || { grep -h '^FAIL\|^Error' $(FLOW_LOGS)/6_final_eco_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@head -1 $(ECO_PATHS)_func_slow.rpt; for report in $(ECO_PATHS)_*.rpt; do tail -n +2 $$report; done

# The release's own tables on the patched layout
eco-tables:
	@failed=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk eco-paths || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-clock-report FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-lane-table FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check-clocks FLOW_STAGE=6_final || failed=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-spares FLOW_STAGE=6_final FLOW_SPARE_ARGS=--allow-used || failed=1; \
	exit $$failed

# Each step in turn, with its run time
ECO_STEP = start=$$(date +%s); $(MAKE) --no-print-directory -f flow/flow.mk
ECO_TIME = status=$$?; echo "$$step $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TIMES); test $$status -eq 0
flow-eco:
	@mkdir -p $(ECO_WORK) && rm -f $(ECO_TIMES)
	@step=synthesis; $(ECO_STEP) eco-synth ECO=$(ECO); $(ECO_TIME)
	@step=layout; $(ECO_STEP) eco-route ECO=$(ECO) FLOW_VARIANT=$(ECO_VARIANT); $(ECO_TIME)
	@step=tables; $(ECO_STEP) eco-tables ECO=$(ECO) FLOW_VARIANT=$(ECO_VARIANT); $(ECO_TIME)

# The checks that judge a patched layout
eco-signoff:
	@step=signoff; start=$$(date +%s); \
	$(FLOW_PIN) signoff run signoff/cioa_eco.toml -D eco=$(ECO) -j $(SIGNOFF_JOBS) --only $(ECO_CHECKS) --out $(ECO_SIGNOFF_OUT); \
	$(ECO_TIME)
