# Layout settings for bing_olivine

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = bing_olivine
export DESIGN_NICKNAME = bing_olivine

FLOW_DIR = flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_256x32_c2_bm_bist

# Inputs
export SDC_FILE ?= constraints/func.sdc

# Libraries and corners
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(SRAM).gds

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export CORE_UTILIZATION_TARGET = 0.52
# Release 1.2 drops into the chip in place of release 1.1, so it keeps the
# outline of 1.1's final layout, which the cell area would now make smaller
export KEEP_DIE_AREA  = 0 0 4384.8 1096.2
export KEEP_CORE_AREA = 10.08 11.34 4374.72 1084.86
# and the height of 1.1's always-on register block, beside which the west
# pins lie at a pitch that the height sets
export KEEP_AON_BLOCK_HEIGHT = 158.76
# Space between the macros of rows 2 and 3, which stand back to back. The
# kit's SRAM draws NWell up to the edge opposite its pins and Metal2 to
# within 0.03 um of it, so macros edge to edge break the kit's rules. Both
# macros' NWells are on VDD_EQ, joined through the grid, and the kit asks
# 0.62 um between NWells of one net (NW.b). 0.735 um leaves 0.115 um more,
# and lets the ECO of release 1.6 split each pair's move so that no clock
# wire but the macros' own moves.
export MACRO_GAP_UM = 0.735
# Share of the standard-cell area that placement adds in buffers and
# sizing, mostly the reset and scan enable trees (8% in the first placement)
export PLACE_CELL_GROWTH  = 0.08
export DIE_ASPECT_RATIO   = 4.0
export CORE_MARGIN        = 10
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export REMOVE_ABC_BUFFERS = 1

# Scan swap, ahead of the grid
export POST_TAPCELL_TCL = $(FLOW_DIR)/hooks/post_tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# Placement
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/hooks/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/hooks/post_detail_place.tcl
export PLACE_DENSITY          = 0.65
# Spare gates: this many groups of eight in each band of each column and in
# the always-on register block, about 0.5% of the placed cells
export SPARE_GROUPS           = 3
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree: the hooks run the clock plan, which clones the spread gates,
# builds a trunk to the columns, clocks the macros ahead of their lanes and
# balances the gates to their columns and cfg_clk to eq_clk
export PRE_CTS_TCL      = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/hooks/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
# A clock gate drives its registers directly up to this load, in pF on
# placement's estimate at the slow corner, and through a buf_4 above it.
# Sign-off limits the clock slew at the typical corner to 0.15 ns; there
# the gate cell's output slew is 0.105 ns at 23.4 fF and 0.167 ns at 39 fF
# (its Liberty table at 0.1 ns of input slew). Placement's estimate read
# 7% below extraction on one clone of the layout of release 1.3, so 30 fF
# is about 32 fF extracted at the slow corner and 29 fF at the nominal,
# about 0.125 ns.
export GATE_BUFFER_LOAD = 0.030
# A gated branch is delayed before its gate, by buffers of about 0.13 ns,
# while it is more than this, in ns, ahead of the mean latency of the
# free registers of its column
export GATE_TOLERANCE   = 0.065
# Aim of the gated branches against their columns after the tree, in ns
# ahead: the ECO balances them again on the extracted layout
export GATE_BIAS        = 0.0
# Mean eq_clk latency of each column's free registers that the tree aims
# at, in ns at the slow corner: the port registers of release 1.1 have
# 1.967 ns at the slow corner in its final layout
export ROOT_LATENCY     = 1.967
# Delay of one delay cell ahead of a column's free tap or arm, in ns at
# the slow corner: a column is delayed while it is more than half of this
# early of ROOT_LATENCY
export COLUMN_STEP      = 0.15
# cfg_clk's mean latency less eq_clk's, in ns: -0.033 at the port
# registers of release 1.1 at the slow corner, which 1.2 keeps
export CFG_CLOCK_OFFSET = -0.033
# Repair after the tree runs in the hook, once the constraints are read
# again against the tree, and the flow unsets SDC_FILE by then
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
# The macros' hold times are large, so hold is repaired with margin
export HOLD_SLACK_MARGIN      = 0.1

# Routing: repair on the global routes runs in the hook, which keeps new
# cells in their domains, and antennas are cured by the detailed router
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/hooks/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/hooks/post_detail_route.tcl
# Detailed routing starts only from global routes without overflow and
# with timing missed by no more than these, in ns, and stops after
# DETAILED_ROUTE_END_ITERATION rounds
export ROUTE_SETUP_MISS = 0.15
export ROUTE_HOLD_MISS  = 0.05
export DETAILED_ROUTE_END_ITERATION = 32

# Fill: filler cells alone, because the decap cells break rule M1.b
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_DIR)/hooks/post_fillcell.tcl

# ECO on the routed layout. The extraction rules are nominal, so the slow
# corner reads 12% more capacitance and the fast corner 12% less, as
# sign-off takes them.
export RCX_CORNER_SCALES = slow 1.12 fast 0.88
# The setup margin also serves the reset tree of the test modes, which the
# flow's constraints do not time before the ECO
export ECO_SETUP_MARGIN  = 0.15
# Sign-off read hold up to 50 ps worse than the flow on the clock tree at
# the fast corner (0.056 against 0.106 ns on one scan path of routed run
# 15), so the ECO repairs hold to this margin wherever the flow's slack is
# below it
export ECO_HOLD_MARGIN   = 0.16
# The first rounds balance the columns and the gated branches on the
# extracted layout, and repair nothing else; the gated branches aim 0.03 ns
# ahead of their columns at the slow corner, where they come out about that
# much later at the fast corner. With seven rounds one gate was still early
# after the last balance round in a trial (runs/clock13.rst, v14j).
export ECO_ROUNDS        = 8
export ECO_GATE_BIAS     = 0.03
# The tree is balanced on estimated wires, which price the long eq_clk
# trunks higher than extraction does, so the ECO evens cfg_clk's mean
# latency and eq_clk's at its port registers again to within this, in ns
export ECO_CLOCK_BALANCE = 0.06
