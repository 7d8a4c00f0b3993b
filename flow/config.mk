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
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
