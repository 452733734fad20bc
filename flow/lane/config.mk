# -----------------------------------------------------------------------------
# config.mk : flow settings of the lane partition
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = digest_lane
export DESIGN_NICKNAME = digest_lane
export PLATFORM        = asap7

# =============================================================================
# Inputs
# =============================================================================

export VERILOG_FILES   = $(LANE_NETLIST)
export SDC_FILE        = $(PROJECT_DIR)/sdc/digest_lane.sdc
export ADDITIONAL_LEFS = $(foreach m,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Slow corner for every stage through placement, RVT first for taps and ties.
# SLVT is loaded for timing repair only, since synthesis maps to RVT and LVT.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# =============================================================================
# Floorplan
# =============================================================================

include $(LANE_OUTLINE)

export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PROJECT_DIR)/flow/lane/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/common/supply_check.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5

# =============================================================================
# Placement
# =============================================================================

export SCAN_CHAINS                   = clk {0 1 2} ring_clk {3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/lane/place_repair.tcl
