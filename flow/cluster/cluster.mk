# -----------------------------------------------------------------------------
# cluster.mk : cluster flow from the synthesized netlist to the merged GDS
# -----------------------------------------------------------------------------

CLUSTER_FLOW       := $(BUILD)/flow_cluster
CLUSTER_RESULTS    := $(CLUSTER_FLOW)/results/asap7/digest_cluster/base
CLUSTER_OBJECTS    := $(CLUSTER_FLOW)/objects/asap7/digest_cluster/base
CLUSTER_REPORTS    := $(CLUSTER_FLOW)/reports/asap7/digest_cluster/base
CLUSTER_LOGS       := $(CLUSTER_FLOW)/logs/asap7/digest_cluster/base
CLUSTER_CONFIG     := flow/cluster/config.mk
CLUSTER_LANE_VIEWS ?= $(LANE_DIR)/abstract

# Every stage reads the lane's LEF and both timing views, so every stamp sums
# them. The floorplan's outline and clock taps are restored into the flow's
# work folder before each later stage, whose hooks and settings read them.
CLUSTER_LANE_FILES := $(CLUSTER_LANE_VIEWS)/digest_lane.lef $(CLUSTER_LANE_VIEWS)/digest_lane_SS.lib \
                      $(CLUSTER_LANE_VIEWS)/digest_lane_FF.lib $(CLUSTER_LANE_VIEWS)/digest_lane_SS.clock
CLUSTER_RESTORE_FLOORPLAN = cp $(CLUSTER_DIR)/floorplan/floorplan.mk $(CLUSTER_DIR)/floorplan/floorplan.tcl $(CLUSTER_OBJECTS)/

CLUSTER_FLOORPLAN_SCRIPTS := $(CLUSTER_CONFIG) flow/cluster/floorplan.py flow/cluster/layer_rc.tcl \
                             flow/cluster/lanes.tcl flow/cluster/regions.tcl flow/cluster/region_members.tcl \
                             flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/cluster/post_pdn.tcl \
                             flow/common/scan_swap.tcl
CLUSTER_PLACE_SCRIPTS     := $(CLUSTER_CONFIG) flow/cluster/layer_rc.tcl flow/cluster/post_global_place.tcl \
                             flow/cluster/post_resize.tcl flow/cluster/region_members.tcl \
                             flow/cluster/post_detail_place.tcl flow/cluster/input_drivers.tcl \
                             flow/cluster/picture.tcl flow/common/scan_stitch.tcl \
                             flow/common/spares.tcl

CLUSTER_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) \
                    WORK_HOME=$(abspath $(CLUSTER_FLOW)) \
                    CLUSTER_LANE_VIEWS=$(abspath $(CLUSTER_LANE_VIEWS)) \
                    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
                    DONT_USE_CELLS='$(DONT_USE)' $(CLUSTER_PNR_ARGS)

CLUSTER_VIEWS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                 $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(CLUSTER_LANE_VIEWS)/digest_lane.lef

CLUSTER_TIMER_LIBS_SLOW = $(CELL_LIBS_SS) $(CLUSTER_LANE_VIEWS)/digest_lane_SS.lib
CLUSTER_TIMER_LIBS_FAST = $(CELL_LIBS_FF) $(CLUSTER_LANE_VIEWS)/digest_lane_FF.lib

# $(1) stage folder, $(2) parasitics (placement, global_route or extracted), $(3) SPEF
define cluster_stage_report
	STAGE_DB=$(1)/digest_cluster.odb STAGE_SDC=$(CLUSTER_SDC) STAGE_PARASITICS=$(2) STAGE_SPEF=$(3) \
	  STAGE_REPORT=$(1)/timing.txt STAGE_CLOCK_REPORT=$(1)/clock.txt PLATFORM_DIR=$(ASAP7_DIR) \
	  SLOW_LIBS='$(CLUSTER_TIMER_LIBS_SLOW)' FAST_LIBS='$(CLUSTER_TIMER_LIBS_FAST)' \
	  LANE_VIEW_SLOW=$(CLUSTER_LANE_VIEWS)/digest_lane_SS.lib LANE_VIEW_FAST=$(CLUSTER_LANE_VIEWS)/digest_lane_FF.lib \
	  $(PNR_RUN) flow/cluster/stage_report.tcl > $(1)/report.log 2>&1 \
	  || { tail -20 $(1)/report.log; exit 1; }
	head -4 $(1)/timing.txt
	cat $(1)/clock.txt
	grep -A4 '^cells' $(1)/timing.txt
endef

# $(1) DEF, $(2) picture
define cluster_picture
	CLUSTER_VIEWS='$(CLUSTER_VIEWS)' CLUSTER_DEF=$(1) CLUSTER_PICTURE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/cluster/picture.tcl > $(dir $(2))picture.log 2>&1
endef

# =============================================================================
# Floorplan
# =============================================================================
# The lane's views are only summed here, never made: the lane flow writes
# them, and a missing one stops the stamp. CLUSTER_LANE_VIEWS may point at
# another folder of views, such as those of a placed lane.

$(CLUSTER_DIR)/floorplan/inputs.sha256: FORCE
	$(call stamp,$(CLUSTER_SYNTH)/digest_cluster.v $(CLUSTER_SDC) $(CLUSTER_FLOORPLAN_SCRIPTS) \
	  $(CLUSTER_LANE_FILES),$(DONT_USE) $(NUM_CORES))

$(CLUSTER_DIR)/floorplan/digest_cluster.odb: $(CLUSTER_DIR)/floorplan/inputs.sha256 $(CLUSTER_SYNTH)/digest_cluster.v
	rm -rf $(CLUSTER_FLOW)/results $(CLUSTER_FLOW)/logs $(CLUSTER_FLOW)/reports $(CLUSTER_FLOW)/objects
	mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_OBJECTS)
	python3 flow/cluster/floorplan.py --lane-lef $(CLUSTER_LANE_VIEWS)/digest_lane.lef \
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

# The supply bumps in the sign-off configuration stand on the M9 straps of
# the floorplan, so they are written again whenever the outline changes.
.PHONY: cluster-bumps
cluster-bumps: $(CLUSTER_DIR)/floorplan/digest_cluster.odb
	python3 flow/cluster/bumps.py --def $(CLUSTER_DIR)/floorplan/digest_cluster.def --toml signoff/digest_cluster.toml

# =============================================================================
# Placement
# =============================================================================
# From here on each stamp waits for the stage before it, so that it sums the
# database which that stage has just written.

$(CLUSTER_DIR)/place/inputs.sha256: $(CLUSTER_DIR)/floorplan/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/floorplan/digest_cluster.odb $(CLUSTER_PLACE_SCRIPTS) \
	  $(CLUSTER_LANE_FILES),$(NUM_CORES))

$(CLUSTER_DIR)/place/digest_cluster.odb: $(CLUSTER_DIR)/place/inputs.sha256 $(CLUSTER_DIR)/floorplan/digest_cluster.odb
	rm -f $(CLUSTER_RESULTS)/3_* $(CLUSTER_REPORTS)/3_* $(CLUSTER_LOGS)/3_*
	cp $(CLUSTER_DIR)/floorplan/digest_cluster.odb $(CLUSTER_RESULTS)/2_floorplan.odb
	cp $(CLUSTER_DIR)/floorplan/digest_cluster.sdc $(CLUSTER_RESULTS)/2_floorplan.sdc
	$(CLUSTER_RESTORE_FLOORPLAN)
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

# =============================================================================
# Clock tree
# =============================================================================

CLUSTER_CTS_SCRIPTS := $(CLUSTER_CONFIG) flow/cluster/layer_rc.tcl flow/cluster/clock_trunk.tcl \
                       flow/cluster/clock_common.tcl flow/cluster/clock_balance.tcl \
                       flow/cluster/lane_scan_enable.tcl $(CLUSTER_SDC) tools/cluster_tools.mk

$(CLUSTER_DIR)/cts/inputs.sha256: $(CLUSTER_DIR)/place/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/place/digest_cluster.odb $(CLUSTER_CTS_SCRIPTS) \
	  $(CLUSTER_LANE_FILES),$(NUM_CORES))

$(CLUSTER_DIR)/cts/digest_cluster.odb: $(CLUSTER_DIR)/cts/inputs.sha256 $(CLUSTER_DIR)/place/digest_cluster.odb
	rm -f $(CLUSTER_RESULTS)/4_* $(CLUSTER_REPORTS)/4_* $(CLUSTER_LOGS)/4_*
	cp $(CLUSTER_DIR)/place/digest_cluster.odb $(CLUSTER_RESULTS)/3_place.odb
	cp $(CLUSTER_DIR)/place/digest_cluster.sdc $(CLUSTER_RESULTS)/3_place.sdc
	$(CLUSTER_RESTORE_FLOORPLAN)
	$(CLUSTER_FLOW_MAKE) do-cts > $(CLUSTER_FLOW)/cts.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(CLUSTER_FLOW)/cts.log || tail -20 $(CLUSTER_FLOW)/cts.log; exit 1; }
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/4_cts.odb $@
	cp $(CLUSTER_RESULTS)/4_cts.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_RESULTS)/4_cts.def $(@D)/digest_cluster.def
	cp $(CLUSTER_RESULTS)/4_cts.v $(@D)/digest_cluster.v
	cp $(CLUSTER_REPORTS)/4_cts_timing.rpt $(@D)/
	grep -h "^trunk\|^branch\|^feed\|^lane registers" $(CLUSTER_LOGS)/4_1_cts.log
	$(call cluster_stage_report,$(@D),placement,)
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)

.PHONY: cluster-cts
cluster-cts: $(CLUSTER_DIR)/cts/digest_cluster.odb

# =============================================================================
# Global route
# =============================================================================

CLUSTER_ROUTE_SCRIPTS := $(CLUSTER_CONFIG) flow/cluster/layer_rc.tcl flow/cluster/clock_common.tcl \
                         flow/cluster/clock_trim.tcl flow/cluster/global_route_report.tcl flow/cluster/route_write.tcl \
                         flow/cluster/input_drivers.tcl

$(CLUSTER_DIR)/grt/inputs.sha256: $(CLUSTER_DIR)/cts/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/cts/digest_cluster.odb $(CLUSTER_ROUTE_SCRIPTS) $(CLUSTER_SDC) $(CLUSTER_LANE_FILES),$(NUM_CORES))

$(CLUSTER_DIR)/grt/digest_cluster.odb: $(CLUSTER_DIR)/grt/inputs.sha256 $(CLUSTER_DIR)/cts/digest_cluster.odb
	rm -f $(CLUSTER_RESULTS)/5_* $(CLUSTER_REPORTS)/5_* $(CLUSTER_LOGS)/5_*
	cp $(CLUSTER_DIR)/cts/digest_cluster.odb $(CLUSTER_RESULTS)/4_cts.odb
	cp $(CLUSTER_DIR)/cts/digest_cluster.sdc $(CLUSTER_RESULTS)/4_cts.sdc
	$(CLUSTER_RESTORE_FLOORPLAN)
	$(CLUSTER_FLOW_MAKE) do-grt > $(CLUSTER_FLOW)/grt.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(CLUSTER_FLOW)/grt.log || tail -20 $(CLUSTER_FLOW)/grt.log; exit 1; }
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/5_1_grt.odb $@
	cp $(CLUSTER_RESULTS)/5_1_grt.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_REPORTS)/5_1_grt_timing.rpt $(@D)/
	grep -h -A12 "Final congestion report" $(CLUSTER_LOGS)/5_1_grt.log > $(@D)/congestion.txt
	cat $(@D)/congestion.txt
	grep -h "^round" $(CLUSTER_LOGS)/5_1_grt.log
	$(call cluster_stage_report,$(@D),global_route,)

.PHONY: cluster-grt
cluster-grt: $(CLUSTER_DIR)/grt/digest_cluster.odb

# =============================================================================
# Detailed route
# =============================================================================
# Detailed routing starts only from a global route without overflow.

# $(1) routed database, $(2) its SDC, $(3) report, $(4) SPEF
define cluster_route_report
	ROUTE_DB=$(1) ROUTE_SDC=$(2) ROUTE_REPORT=$(3) ROUTE_SPEF=$(4) \
	  SLOW_LIBS='$(CLUSTER_TIMER_LIBS_SLOW)' FAST_LIBS='$(CLUSTER_TIMER_LIBS_FAST)' \
	  $(PNR_RUN) flow/cluster/route_report.tcl > $(dir $(3))route_report.log 2>&1 \
	  || { tail -20 $(dir $(3))route_report.log; exit 1; }
	grep -h "^worst slack\|^tns" $(3)
endef

$(CLUSTER_DIR)/route/inputs.sha256: $(CLUSTER_DIR)/grt/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/grt/digest_cluster.odb $(CLUSTER_ROUTE_SCRIPTS) flow/cluster/route_report.tcl \
	  flow/cluster/stage_report.tcl $(CLUSTER_LANE_FILES),$(NUM_CORES))

$(CLUSTER_DIR)/route/digest_cluster.odb: $(CLUSTER_DIR)/route/inputs.sha256 $(CLUSTER_DIR)/grt/digest_cluster.odb
	@awk '/^Total/ { total = $$NF; seen = 1 } END { exit !seen || total != 0 }' $(CLUSTER_DIR)/grt/congestion.txt \
	  || { echo "global route has overflow or no congestion report, no detailed route"; exit 1; }
	rm -f $(CLUSTER_RESULTS)/5_2_* $(CLUSTER_RESULTS)/5_3_* $(CLUSTER_RESULTS)/5_route.* $(CLUSTER_LOGS)/5_2_* $(CLUSTER_LOGS)/5_3_*
	cp $(CLUSTER_DIR)/grt/digest_cluster.odb $(CLUSTER_RESULTS)/5_1_grt.odb
	cp $(CLUSTER_DIR)/grt/digest_cluster.sdc $(CLUSTER_RESULTS)/5_1_grt.sdc
	$(CLUSTER_RESTORE_FLOORPLAN)
	$(CLUSTER_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(CLUSTER_FLOW)/route.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(CLUSTER_FLOW)/route.log || tail -20 $(CLUSTER_FLOW)/route.log; exit 1; }
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/5_route.odb $@
	cp $(CLUSTER_RESULTS)/5_route.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_RESULTS)/5_route.def $(@D)/digest_cluster.def
	cp $(CLUSTER_RESULTS)/5_route.v $(@D)/digest_cluster.v
	grep -h "Number of violations" $(CLUSTER_LOGS)/5_2_route.log | tail -1
	$(call cluster_route_report,$@,$(@D)/digest_cluster.sdc,$(@D)/route_timing.rpt,$(@D)/digest_cluster.spef)
	$(call cluster_stage_report,$(@D),extracted,$(@D)/digest_cluster.spef)
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)

.PHONY: cluster-route
cluster-route: $(CLUSTER_DIR)/route/digest_cluster.odb

# =============================================================================
# ECO
# =============================================================================
# Repairs setup and hold at both corners on the extracted routed top and
# routes only the touched nets again, and the final stage takes its database.
# Hold repaired on global routes came out about 10 ps lower once routed and
# extracted, at the ingress and ring inputs, so the ECO brings hold back to
# 15 ps on the extracted wires. The stage fails on any router violation, and
# the extraction of its report fails on any open net. The top's core
# registers are centred 2 ps after the lanes' at SS (CLUSTER_ECO_LEAD), which
# the ECO script explains.

# The routed wires are extracted for the ECO as sign-off extracts them, by
# stock OpenROAD from the DEF.
CLUSTER_EXTRACT_RUN  ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CLUSTER_EXTRACT_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
                        $(CLUSTER_LANE_VIEWS)/digest_lane.lef

CLUSTER_ECO_SETUP ?= 5
CLUSTER_ECO_HOLD  ?= 15
CLUSTER_ECO_LEAD  ?= 2.0

$(CLUSTER_DIR)/eco/inputs.sha256: $(CLUSTER_DIR)/route/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/route/digest_cluster.odb $(CLUSTER_DIR)/route/digest_cluster.def flow/cluster/extract.tcl flow/cluster/eco.tcl flow/cluster/clock_common.tcl flow/cluster/layer_rc.tcl \
	  flow/cluster/route_report.tcl flow/cluster/stage_report.tcl $(CLUSTER_SDC) $(CLUSTER_LANE_FILES) \
	  $(CLUSTER_LANE_VIEWS)/digest_lane_SS.arrivals $(CLUSTER_LANE_VIEWS)/digest_lane_FF.arrivals,$(CLUSTER_ECO_SETUP) $(CLUSTER_ECO_HOLD) $(CLUSTER_ECO_LEAD) $(DONT_USE) $(NUM_CORES))

$(CLUSTER_DIR)/eco/digest_cluster.odb: $(CLUSTER_DIR)/eco/inputs.sha256 $(CLUSTER_DIR)/route/digest_cluster.odb
	mkdir -p $(@D)
	rm -f $@ $@.new $(@D)/digest_cluster.spef $(@D)/routed.spef
	EXTRACT_LEFS='$(CLUSTER_EXTRACT_LEFS)' EXTRACT_DEF=$(CLUSTER_DIR)/route/digest_cluster.def \
	  EXTRACT_SPEF=$(@D)/routed.spef PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CLUSTER_EXTRACT_RUN) flow/cluster/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	grep "^extract:" $(@D)/extract.log
	ECO_SOURCE_DB=$(CLUSTER_DIR)/route/digest_cluster.odb ECO_SDC=$(CLUSTER_SDC) \
	  SLOW_LIBS='$(CLUSTER_TIMER_LIBS_SLOW)' FAST_LIBS='$(CLUSTER_TIMER_LIBS_FAST)' ECO_DONT_USE='$(DONT_USE)' \
	  SLOW_LIB_FILES='$(CLUSTER_TIMER_LIBS_SLOW)' \
	  PLATFORM_DIR=$(ASAP7_DIR) ECO_SETUP_MARGIN=$(CLUSTER_ECO_SETUP) ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD) \
	  ECO_CLOCK_LEAD=$(CLUSTER_ECO_LEAD) \
	  ECO_SPEF=$(@D)/routed.spef ECO_DRC_REPORT=$(@D)/drc.rpt ECO_DB=$@.new \
	  ECO_DEF=$(@D)/digest_cluster.def ECO_NETLIST=$(@D)/digest_cluster.v \
	  $(PNR_RUN) flow/cluster/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep "^eco:" $(@D)/eco.log
	@awk '/Number of violations =/ { count = $$NF + 0; seen = 1 } END { exit !seen || count != 0 }' $(@D)/eco.log \
	  || { echo "ECO detailed route left violations or gave no count, see $(@D)/eco.log"; exit 1; }
	cp $(CLUSTER_DIR)/route/digest_cluster.sdc $(@D)/digest_cluster.sdc
	$(call cluster_route_report,$@.new,$(@D)/digest_cluster.sdc,$(@D)/eco_timing.rpt,$(@D)/digest_cluster.spef)
	mv $@.new $@
	$(call cluster_stage_report,$(@D),extracted,$(@D)/digest_cluster.spef)
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_DIR)/eco/digest_cluster.odb

# =============================================================================
# Final
# =============================================================================
# The final database, DEF, netlist and parasitics, then the GDS with the eight
# lanes merged in at their orientation, once the lane's own GDS exists.

LANE_GDS             ?= $(LANE_DIR)/final/digest_lane.gds
CLUSTER_FINAL_SOURCE ?= eco
CLUSTER_FINAL_DB     := $(CLUSTER_DIR)/$(CLUSTER_FINAL_SOURCE)/digest_cluster.odb

$(CLUSTER_DIR)/final/inputs.sha256: $(CLUSTER_FINAL_DB) FORCE
	$(call stamp,$(CLUSTER_FINAL_DB) $(CLUSTER_CONFIG) $(CLUSTER_LANE_FILES),$(CLUSTER_FINAL_SOURCE) $(NUM_CORES))

$(CLUSTER_DIR)/final/digest_cluster.odb: $(CLUSTER_DIR)/final/inputs.sha256 $(CLUSTER_FINAL_DB)
	rm -f $(CLUSTER_RESULTS)/6_* $(CLUSTER_LOGS)/6_*
	cp $(CLUSTER_FINAL_DB) $(CLUSTER_RESULTS)/5_route.odb
	cp $(CLUSTER_DIR)/$(CLUSTER_FINAL_SOURCE)/digest_cluster.sdc $(CLUSTER_RESULTS)/5_route.sdc
	$(CLUSTER_RESTORE_FLOORPLAN)
	$(CLUSTER_FLOW_MAKE) do-finish > $(CLUSTER_FLOW)/final.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(CLUSTER_FLOW)/final.log || tail -20 $(CLUSTER_FLOW)/final.log; exit 1; }
	mkdir -p $(@D)
	rm -f $(@D)/digest_cluster.gds
	cp $(CLUSTER_RESULTS)/6_final.def $(@D)/digest_cluster.def
	cp $(CLUSTER_RESULTS)/6_final.v $(@D)/digest_cluster.v
	cp $(CLUSTER_RESULTS)/6_final.sdc $(@D)/digest_cluster.sdc
	cp $(CLUSTER_RESULTS)/6_final.spef $(@D)/digest_cluster.spef
	cp $(CLUSTER_RESULTS)/6_final.odb $@
	$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)
	test -s $(@D)/digest_cluster.png || { echo "no layout picture, see $(@D)/picture.log"; exit 1; }

$(CLUSTER_DIR)/final/gds.sha256: $(CLUSTER_DIR)/final/digest_cluster.odb FORCE
	$(call stamp,$(CLUSTER_DIR)/final/digest_cluster.odb $(LANE_GDS),)

$(CLUSTER_DIR)/final/digest_cluster.gds: $(CLUSTER_DIR)/final/gds.sha256
	$(CLUSTER_FLOW_MAKE) LANE_GDS=$(abspath $(LANE_GDS)) do-gds > $(CLUSTER_FLOW)/gds.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(CLUSTER_FLOW)/gds.log || tail -20 $(CLUSTER_FLOW)/gds.log; exit 1; }
	cp $(CLUSTER_RESULTS)/6_final.gds $@

.PHONY: cluster-final
cluster-final: $(CLUSTER_DIR)/final/digest_cluster.odb $(CLUSTER_DIR)/final/digest_cluster.gds
