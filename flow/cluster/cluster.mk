# -----------------------------------------------------------------------------
# cluster.mk : cluster flow from the synthesized netlist through placement
# -----------------------------------------------------------------------------

CLUSTER_FLOW    := $(BUILD)/flow_cluster
CLUSTER_RESULTS := $(CLUSTER_FLOW)/results/asap7/digest_cluster/base
CLUSTER_OBJECTS := $(CLUSTER_FLOW)/objects/asap7/digest_cluster/base
CLUSTER_REPORTS := $(CLUSTER_FLOW)/reports/asap7/digest_cluster/base
CLUSTER_LOGS    := $(CLUSTER_FLOW)/logs/asap7/digest_cluster/base
CLUSTER_CONFIG  := flow/cluster/config.mk
LANE_VIEWS_DIR  ?= $(LANE_DIR)/abstract

CLUSTER_FLOORPLAN_SCRIPTS := $(CLUSTER_CONFIG) flow/cluster/floorplan.py flow/cluster/layer_rc.tcl \
                             flow/cluster/lanes.tcl flow/cluster/regions.tcl flow/cluster/region_members.tcl \
                             flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/cluster/post_pdn.tcl \
                             flow/common/scan_swap.tcl
CLUSTER_PLACE_SCRIPTS     := $(CLUSTER_CONFIG) flow/cluster/layer_rc.tcl flow/cluster/post_global_place.tcl \
                             flow/cluster/post_resize.tcl flow/cluster/region_members.tcl \
                             flow/cluster/post_detail_place.tcl flow/cluster/picture.tcl \
                             flow/common/scan_stitch.tcl

CLUSTER_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) \
                    WORK_HOME=$(abspath $(CLUSTER_FLOW)) \
                    LANE_VIEWS_DIR=$(abspath $(LANE_VIEWS_DIR)) \
                    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
                    DONT_USE_CELLS='$(DONT_USE)'

CLUSTER_VIEWS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                 $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LANE_VIEWS_DIR)/digest_lane.lef

# $(1) DEF, $(2) picture
define cluster_picture
	CLUSTER_VIEWS='$(CLUSTER_VIEWS)' CLUSTER_DEF=$(1) CLUSTER_PICTURE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/cluster/picture.tcl > $(dir $(2))picture.log 2>&1
endef

# =============================================================================
# Floorplan
# =============================================================================

$(CLUSTER_DIR)/floorplan/inputs.sha256: FORCE
	$(call stamp,$(CLUSTER_SYNTH)/digest_cluster.v $(CLUSTER_SDC) $(CLUSTER_FLOORPLAN_SCRIPTS) \
	  $(LANE_VIEWS_DIR)/digest_lane.lef $(LANE_VIEWS_DIR)/digest_lane_SS.lib,$(DONT_USE) $(NUM_CORES))

$(CLUSTER_DIR)/floorplan/digest_cluster.odb: $(CLUSTER_DIR)/floorplan/inputs.sha256 $(CLUSTER_SYNTH)/digest_cluster.v \
                                              $(LANE_VIEWS_DIR)/digest_lane.lef
	rm -rf $(CLUSTER_FLOW)/results $(CLUSTER_FLOW)/logs $(CLUSTER_FLOW)/reports $(CLUSTER_FLOW)/objects
	mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_OBJECTS)
	python3 flow/cluster/floorplan.py --lane-lef $(LANE_VIEWS_DIR)/digest_lane.lef \
	  --cell-lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --out $(CLUSTER_OBJECTS)
	cp $(CLUSTER_SYNTH)/digest_cluster.v $(CLUSTER_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(CLUSTER_FLOW_MAKE) do-1_synth do-floorplan
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/2_floorplan.odb $@
	cp $(CLUSTER_RESULTS)/2_floorplan.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_RESULTS)/2_floorplan.def $(@D)/digest_cluster.def
	cp $(CLUSTER_OBJECTS)/floorplan.mk $(CLUSTER_OBJECTS)/floorplan.tcl $(@D)/
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)

.PHONY: cluster-floorplan
cluster-floorplan: $(CLUSTER_DIR)/floorplan/digest_cluster.odb

# =============================================================================
# Placement
# =============================================================================

$(CLUSTER_DIR)/place/inputs.sha256: FORCE
	$(call stamp,$(CLUSTER_DIR)/floorplan/digest_cluster.odb $(CLUSTER_PLACE_SCRIPTS) \
	  $(LANE_VIEWS_DIR)/digest_lane_SS.lib,$(NUM_CORES))

$(CLUSTER_DIR)/place/digest_cluster.odb: $(CLUSTER_DIR)/place/inputs.sha256 $(CLUSTER_DIR)/floorplan/digest_cluster.odb
	rm -f $(CLUSTER_RESULTS)/3_* $(CLUSTER_REPORTS)/3_* $(CLUSTER_LOGS)/3_*
	cp $(CLUSTER_DIR)/floorplan/digest_cluster.odb $(CLUSTER_RESULTS)/2_floorplan.odb
	cp $(CLUSTER_DIR)/floorplan/digest_cluster.sdc $(CLUSTER_RESULTS)/2_floorplan.sdc
	$(CLUSTER_FLOW_MAKE) do-place
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/3_3_place_gp.odb $(@D)/digest_cluster_global.odb
	cp $(CLUSTER_RESULTS)/3_place.odb $@
	cp $(CLUSTER_RESULTS)/3_place.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_RESULTS)/3_place.def $(@D)/digest_cluster.def
	cp $(CLUSTER_RESULTS)/3_place.v $(@D)/digest_cluster.v
	cp $(CLUSTER_REPORTS)/3_3_place_gp_timing.rpt $(CLUSTER_REPORTS)/3_5_place_dp_timing.rpt $(@D)/
	grep -h "^worst slack\|^tns" $(@D)/3_3_place_gp_timing.rpt $(@D)/3_5_place_dp_timing.rpt
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)

.PHONY: cluster-place
cluster-place: $(CLUSTER_DIR)/place/digest_cluster.odb
