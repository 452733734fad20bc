# -----------------------------------------------------------------------------
# config.mk : flow settings of the cluster top level
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = digest_cluster
export DESIGN_NICKNAME = digest_cluster
export PLATFORM        = asap7

# =============================================================================
# Inputs
# =============================================================================

export SDC_FILE        = $(PROJECT_DIR)/sdc/digest_cluster.sdc
export ADDITIONAL_LEFS = $(LANE_VIEWS_DIR)/digest_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS_DIR)/digest_lane_SS.lib

# Slow corner for every stage through placement, RVT first for taps and ties
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/cluster/layer_rc.tcl

# =============================================================================
# Floorplan
# =============================================================================

# Outline and lane halos, derived from the lane abstract by floorplan.py
-include $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/floorplan.mk

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/cluster/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/cluster/lanes.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cluster/regions.tcl
export PDN_TCL              = $(FLOW_DIR)/cluster/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/cluster/post_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# =============================================================================
# Placement
# =============================================================================

# The top's own chains are stitched after global placement, when the flops
# have their places, because every port is fixed and the first pass is skipped.
export SCAN_CHAINS           = clk {32 33 34} ring_clk {35}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cluster/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/cluster/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/cluster/post_detail_place.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
