# Layout settings

CIOA_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
CIOA_ROOT := $(abspath $(CIOA_FLOW)/..)

# Design
export DESIGN_NAME     = cioa
export DESIGN_NICKNAME = cioa
export PLATFORM        = asap7
export SDC_FILE        = $(CIOA_ROOT)/constraints/cioa_flow.sdc

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

CIOA_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(CIOA_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CIOA_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CIOA_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CIOA_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export PRE_FLOORPLAN_TCL   = $(CIOA_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(CIOA_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(CIOA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CIOA_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CIOA_FLOW)/lanes.tcl
# Free sites of the hazard table's placement guide that its cells fill
# (flow/hazard_guide.tcl)
export CIOA_HAZARD_GUIDE_DENSITY = 0.2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(CIOA_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.62
# Timing-driven placement keeps none of the buffers of its own trial
# repairs. It kept about 9,400 in r37, most on paths that met with room to
# spare; the setup repair after it buffers only where slack asks for it.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(CIOA_FLOW)/place_finish.tcl

# Spare cells for metal-only fixes (flow/spares.tcl): an island at the
# middle of each 25 um tile's control registers where it holds 8 or more,
# two where it holds over 250, and more until every control register has one
# within 15 um at global placement
export CIOA_CONTROL_UNITS = u_core.u_txn u_core.u_hazard u_core.u_snoop u_core.u_axi_in u_core.u_axi_out \
                            u_link u_hdr_queue u_csr u_tx_pack u_rx_unpack
export CIOA_SPARE_TILE    = 25
export CIOA_SPARE_LEAST   = 8
export CIOA_SPARE_DENSE   = 250
export CIOA_SPARE_REACH   = 15
export POST_RESIZE_TCL       = $(CIOA_ROOT)/tools/place_repair.tcl

# Routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree. The constraints are read again after the tree, for the port
# budgets, so the stock repair in the tree step is left out.
export PRE_CTS_TCL            = $(CIOA_FLOW)/clock_prepare.tcl
export POST_CTS_TCL           = $(CIOA_FLOW)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CIOA_SDC               = $(CIOA_ROOT)/constraints/cioa_flow.sdc
export CIOA_SIGNAL_LAYERS     = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CIOA_CLOCK_LAYERS      = M5-$(MAX_ROUTING_LAYER)
export HOLD_SLACK_MARGIN      = 10
export CIOA_SCAN_HOLD_MARGIN  = 5

# Global routing. Its repair leaves the scan inputs' hold to the last hook,
# which repairs it with their own margin.
export PRE_GLOBAL_ROUTE_TCL  = $(CIOA_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(CIOA_FLOW)/route_finish.tcl

# Routing. core_clk's tree is balanced again on the extracted routes
# (flow/clock_balance.tcl): the registers' late arrivals at SS aim to lie
# within CIOA_BALANCE_GOAL ps; a buffer that is sized up holds no register
# within CIOA_BALANCE_MARGIN ps of the earliest, one that is sized down none
# within that of the latest, and keeps the slew at its loads within
# CIOA_BALANCE_SLEW ps at SS. Then the last violations are mended on the
# routed database.
export POST_DETAIL_ROUTE_TCL = $(CIOA_FLOW)/route_eco.tcl
export CIOA_BALANCE_TCL      = $(CIOA_FLOW)/clock_balance.tcl
export CIOA_BALANCE_GOAL     = 25
export CIOA_BALANCE_MARGIN   = 10
export CIOA_BALANCE_SLEW     = 45
export CIOA_BALANCE_ROUNDS   = 400
# Each pass that resizes cells routes them again, and the next pass judges
# their new routes. In r86 the second pass's routes left the registers
# 34.2 ps apart and the clock table's core_clk skew at 80.5 ps at SS, over
# its cap; a third pass brought them to 29.0 and 75.7 ps (r87).
export CIOA_BALANCE_PASSES   = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(CIOA_FLOW)/final_rc.tcl
