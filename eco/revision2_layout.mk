# -----------------------------------------------------------------------------
# revision2_layout.mk : revision 2 as a metal-only change of both levels
# -----------------------------------------------------------------------------

# Each level's results stand under $(REV2_DIR) as the frozen level's stand
# under $(BUILD), so that the project's checks read either folder.
REV2_LANE      := $(REV2_DIR)/digest_lane
REV2_CLUSTER   := $(REV2_DIR)/digest_cluster
REV2_MAP_LIBS   = $(CELL_LIBS_SS)
REV2_MAP_TOOLS := eco/spare_map.py eco/netlist_diff.py eco/metal_only.tcl

.PHONY: rev2-lane rev2-lane-views rev2-cluster rev2-layouts rev2-map-selftest rev2-paths

# =============================================================================
# Lane on its spare cells
# =============================================================================
# The change is mapped on the frozen final database, fill included, and only
# the touched nets are routed again on M2 to M6.

$(REV2_LANE)/metal/inputs.sha256: | $(LANE_DIR)/final/digest_lane.odb $(REV2_SYNTH)/digest_lane/digest_lane.v
$(REV2_LANE)/metal/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/final/digest_lane.odb $(LANE_DIR)/final/digest_lane.v $(LANE_DIR)/final/digest_lane.def \
	  $(REV2_SYNTH)/digest_lane/digest_lane.v eco/revision2/lane_map.toml $(REV2_MAP_TOOLS),$(REV2_MAP_LIBS))

# $(1) level, $(2) frozen folder, $(3) recipe, $(4) signal layers, $(5) clock layers, $(6) more mapping options
define metal_only
	@echo "revision 2 of $(1) on its spare cells, log in $(@D)/change.log"
	@mkdir -p $(@D)
	@python3 -B eco/spare_map.py --layout $(2)/final/$(1).v --def $(2)/final/$(1).def \
	  --changed $(REV2_SYNTH)/$(1)/$(1).v --recipe $(3) --lib $(REV2_MAP_LIBS) --inserted 'scan_out*' $(6) \
	  --out $(@D)/change.tcl --report $(@D)/map.txt > $(@D)/map.log 2>&1 || { cat $(@D)/map.log; exit 1; }
	@cat $(@D)/map.txt
	@ECO_START_DB=$(2)/final/$(1).odb ECO_CHANGE=$(@D)/change.tcl ECO_DB=$@.new ECO_DRC_REPORT=$(@D)/drc.rpt \
	  ECO_SIGNAL_LAYERS=$(4) ECO_CLOCK_LAYERS=$(5) \
	  $(PNR_RUN) eco/metal_only.tcl > $(@D)/change.log 2>&1 || { tail -20 $(@D)/change.log; exit 1; }
	@grep "^metal_only:" $(@D)/change.log
	@python3 flow/lane/route_check.py detailed $(@D)/change.log
	@mv $@.new $@
	@cp $(2)/final/$(1).sdc $(@D)/$(1).sdc
endef

$(REV2_LANE)/metal/digest_lane.odb: $(REV2_LANE)/metal/inputs.sha256
	$(call metal_only,digest_lane,$(LANE_DIR),eco/revision2/lane_map.toml,M2-M6,M4-M6,)

# The stock final step extracts and writes the netlist, and the GDS merge is
# KLayout's, in a flow folder of its own. The floorplan is revision 1's, and
# its DEF is copied beside the layout for the utilization check.
REV2_LANE_FLOW    := $(REV2_DIR)/flow_lane
REV2_LANE_RESULTS := $(REV2_LANE_FLOW)/results/asap7/digest_lane/base
REV2_LANE_MAKE     = $(LANE_FLOW_MAKE) WORK_HOME=$(abspath $(REV2_LANE_FLOW)) \
                     LANE_OUTLINE=$(abspath $(LANE_DIR)/floorplan/outline.mk) \
                     LANE_NETLIST=$(abspath $(REV2_SYNTH)/digest_lane/digest_lane.v)

$(REV2_LANE)/final/inputs.sha256: | $(REV2_LANE)/metal/digest_lane.odb
$(REV2_LANE)/final/inputs.sha256: FORCE
	$(call stamp,$(REV2_LANE)/metal/digest_lane.odb $(REV2_LANE)/metal/digest_lane.sdc $(LANE_CONFIG) \
	  $(LANE_DIR)/floorplan/outline.mk $(LANE_DIR)/floorplan/digest_lane.def,)

$(REV2_LANE)/final/digest_lane.odb: $(REV2_LANE)/final/inputs.sha256
	@echo "final revision 2 lane, log in $(REV2_LANE_FLOW)/final.log"
	@rm -rf $(REV2_LANE_FLOW)
	@mkdir -p $(REV2_LANE_RESULTS) $(@D)
	@cp $(REV2_LANE)/metal/digest_lane.odb $(REV2_LANE_RESULTS)/5_route.odb
	@cp $(REV2_LANE)/metal/digest_lane.sdc $(REV2_LANE_RESULTS)/5_route.sdc
	@$(REV2_LANE_MAKE) do-finish > $(REV2_LANE_FLOW)/final.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(REV2_LANE_FLOW)/final.log || tail -20 $(REV2_LANE_FLOW)/final.log; exit 1; }
	@$(REV2_LANE_MAKE) do-gds > $(REV2_LANE_FLOW)/gds.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(REV2_LANE_FLOW)/gds.log || tail -20 $(REV2_LANE_FLOW)/gds.log; exit 1; }
	@$(foreach suffix,def gds v sdc spef,cp $(REV2_LANE_RESULTS)/6_final.$(suffix) $(@D)/digest_lane.$(suffix);)
	@cp $(REV2_LANE_RESULTS)/6_final.odb $@
	@mkdir -p $(REV2_LANE)/floorplan
	@cp $(LANE_DIR)/floorplan/digest_lane.def $(REV2_LANE)/floorplan/digest_lane.def
	$(call lane_report,$(@D),extracted,)
	$(call lane_picture,$(@D)/digest_lane.def,$(@D)/digest_lane.png)

rev2-lane: $(REV2_LANE)/final/digest_lane.odb

# The lane's abstract blocks every layer that it occupies, so the revision 2
# LEF must equal the frozen one, which the cluster's layout was built on.
$(REV2_LANE)/abstract/inputs.sha256: | $(REV2_LANE)/final/digest_lane.odb $(LANE_ABSTRACT)/digest_lane.lef
$(REV2_LANE)/abstract/inputs.sha256: FORCE
	$(call stamp,$(REV2_LANE)/final/digest_lane.odb $(LANE_ABSTRACT)/digest_lane.lef $(LANE_SDC) flow/lane/abstract.tcl flow/lane/layer_rc.tcl flow/lane/supply_pieces.py,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) final)

$(REV2_LANE)/abstract/digest_lane.lef: $(REV2_LANE)/abstract/inputs.sha256
	@echo "views of the revision 2 lane at $(LANE_CORNERS)"
	$(call lane_views,$(REV2_LANE)/final,extracted)
	@cmp $@ $(LANE_ABSTRACT)/digest_lane.lef \
	  || { echo "the revision 2 lane's LEF differs from the frozen lane's"; rm -f $@; exit 1; }
	@echo "the revision 2 lane's LEF equals the frozen lane's"

rev2-lane-views: $(REV2_LANE)/abstract/digest_lane.lef

# =============================================================================
# Cluster on its spare cells
# =============================================================================
# The top's change is routed on M2 to M7, and its final step takes the
# revision 2 lane's views and GDS.

REV2_CLUSTER_FLOW    := $(REV2_DIR)/flow_cluster
REV2_CLUSTER_RESULTS := $(REV2_CLUSTER_FLOW)/results/asap7/digest_cluster/base
REV2_CLUSTER_OBJECTS := $(REV2_CLUSTER_FLOW)/objects/asap7/digest_cluster/base
REV2_CLUSTER_MAKE     = $(CLUSTER_FLOW_MAKE) WORK_HOME=$(abspath $(REV2_CLUSTER_FLOW)) \
                        CLUSTER_LANE_VIEWS=$(abspath $(REV2_LANE)/abstract)

$(REV2_CLUSTER)/metal/inputs.sha256: | $(CLUSTER_DIR)/final/digest_cluster.odb $(REV2_SYNTH)/digest_cluster/digest_cluster.v
$(REV2_CLUSTER)/metal/inputs.sha256: FORCE
	$(call stamp,$(CLUSTER_DIR)/final/digest_cluster.odb $(CLUSTER_DIR)/final/digest_cluster.v \
	  $(CLUSTER_DIR)/final/digest_cluster.def $(LANE_DIR)/final/digest_lane.v $(REV2_SYNTH)/digest_cluster/digest_cluster.v \
	  eco/revision2/cluster_map.toml $(REV2_MAP_TOOLS),$(REV2_MAP_LIBS))

$(REV2_CLUSTER)/metal/digest_cluster.odb: $(REV2_CLUSTER)/metal/inputs.sha256
	$(call metal_only,digest_cluster,$(CLUSTER_DIR),eco/revision2/cluster_map.toml,M2-M7,M6-M7,--block $(LANE_DIR)/final/digest_lane.v)

$(REV2_CLUSTER)/final/inputs.sha256: | $(REV2_CLUSTER)/metal/digest_cluster.odb $(REV2_LANE)/abstract/digest_lane.lef
$(REV2_CLUSTER)/final/inputs.sha256: FORCE
	$(call stamp,$(REV2_CLUSTER)/metal/digest_cluster.odb $(REV2_CLUSTER)/metal/digest_cluster.sdc $(CLUSTER_CONFIG) \
	  $(CLUSTER_DIR)/floorplan/floorplan.mk $(CLUSTER_DIR)/floorplan/floorplan.tcl \
	  $(REV2_LANE)/abstract/digest_lane.lef $(foreach corner,$(LANE_CORNERS),$(REV2_LANE)/abstract/digest_lane_$(corner).lib) \
	  $(REV2_LANE)/final/digest_lane.gds,)

$(REV2_CLUSTER)/final/digest_cluster.odb: $(REV2_CLUSTER)/final/inputs.sha256
	@echo "final revision 2 cluster, log in $(REV2_CLUSTER_FLOW)/final.log"
	@rm -rf $(REV2_CLUSTER_FLOW)
	@mkdir -p $(REV2_CLUSTER_RESULTS) $(REV2_CLUSTER_OBJECTS) $(@D)
	@cp $(REV2_CLUSTER)/metal/digest_cluster.odb $(REV2_CLUSTER_RESULTS)/5_route.odb
	@cp $(REV2_CLUSTER)/metal/digest_cluster.sdc $(REV2_CLUSTER_RESULTS)/5_route.sdc
	@cp $(CLUSTER_DIR)/floorplan/floorplan.mk $(CLUSTER_DIR)/floorplan/floorplan.tcl $(REV2_CLUSTER_OBJECTS)/
	@$(REV2_CLUSTER_MAKE) do-finish > $(REV2_CLUSTER_FLOW)/final.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(REV2_CLUSTER_FLOW)/final.log || tail -20 $(REV2_CLUSTER_FLOW)/final.log; exit 1; }
	@$(REV2_CLUSTER_MAKE) LANE_GDS=$(abspath $(REV2_LANE)/final/digest_lane.gds) do-gds > $(REV2_CLUSTER_FLOW)/gds.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(REV2_CLUSTER_FLOW)/gds.log || tail -20 $(REV2_CLUSTER_FLOW)/gds.log; exit 1; }
	@$(foreach suffix,def gds v sdc spef,cp $(REV2_CLUSTER_RESULTS)/6_final.$(suffix) $(@D)/digest_cluster.$(suffix);)
	@cp $(REV2_CLUSTER_RESULTS)/6_final.odb $@
	@$(call cluster_picture,$(@D)/digest_cluster.def,$(@D)/digest_cluster.png)
	@test -s $(@D)/digest_cluster.png || { echo "no layout picture, see $(@D)/picture.log"; exit 1; }

rev2-cluster: $(REV2_CLUSTER)/final/digest_cluster.odb
rev2-layouts: rev2-lane rev2-lane-views rev2-cluster

# =============================================================================
# Mapping self-test
# =============================================================================
# The mapping must stop, before the layout is touched, on a recipe that needs
# a cell type that no group holds, on one whose logic differs from the
# patched netlist, and on one that hangs an inverter on a chain net.

# $(1) case, $(2) sed edit of the lane recipe, $(3) expected message
define map_case
	@mkdir -p $(REV2_DIR)/map_selftest/$(1)
	@sed $(2) eco/revision2/lane_map.toml > $(REV2_DIR)/map_selftest/$(1)/lane_map.toml
	@! cmp -s eco/revision2/lane_map.toml $(REV2_DIR)/map_selftest/$(1)/lane_map.toml \
	  || { echo "map self-test $(1): the edit changed nothing"; exit 1; }
	@if python3 -B eco/spare_map.py --layout $(LANE_DIR)/final/digest_lane.v --def $(LANE_DIR)/final/digest_lane.def \
	  --changed $(REV2_SYNTH)/digest_lane/digest_lane.v --recipe $(REV2_DIR)/map_selftest/$(1)/lane_map.toml \
	  --lib $(REV2_MAP_LIBS) --inserted 'scan_out*' --out $(REV2_DIR)/map_selftest/$(1)/change.tcl \
	  --report $(REV2_DIR)/map_selftest/$(1)/map.txt > $(REV2_DIR)/map_selftest/$(1)/map.log 2>&1; then \
	  echo "map self-test $(1): the mapping took the recipe"; exit 1; fi
	@grep -q $(3) $(REV2_DIR)/map_selftest/$(1)/map.log \
	  || { echo "map self-test $(1): stopped for another reason"; tail -n 2 $(REV2_DIR)/map_selftest/$(1)/map.log; exit 1; }
	@echo "map self-test $(1): $$(grep -m 1 '^spare_map:' $(REV2_DIR)/map_selftest/$(1)/map.log)"
endef

rev2-map-selftest: $(REV2_SYNTH)/digest_lane/digest_lane.v $(LANE_DIR)/final/digest_lane.odb
	$(call map_case,missing_cell,'s/^cell  = "NOR2x1"$$/cell  = "OA21x2"/','needs cell type OA21x2')
	$(call map_case,wrong_logic,'s/B = "gate:ident" }/B = "gate:ident_low" }/','cone ends differ from the patched netlist')
	$(call map_case,chain_inverter,'s/pins  = { A = "gate:full" }/pins  = { A = "pin:level_seen[7]\/QN" }/','puts a INVx2 on chain net')

# =============================================================================
# Timing at the changed cone ends
# =============================================================================
# Each level's cone ends before and after the change, at both corners, with
# the flow's extraction of each layout.

REV2_LANE_ENDS    := u_ring.holding[31]$$_DFFE_PP_/D u_ring.frame_out[8]$$_DFFE_PP_/D u_ring.frame_out[9]$$_DFFE_PP_/D
REV2_LANE_NEW     := spare_top_0_21/D
REV2_CLUSTER_ENDS := u_ring_top.frame_out[0]$$_DFFE_PP_/D u_ring_top.frame_out[1]$$_DFFE_PP_/D

# $(1) level, $(2) final folder, $(3) SDC, $(4) slow libraries, $(5) fast libraries, $(6) pins, $(7) report
define path_timing
	@PATH_LIBS_SLOW='$(4)' PATH_LIBS_FAST='$(5)' PATH_DB=$(2)/$(1).odb PATH_SDC=$(3) PATH_SPEF=$(2)/$(1).spef \
	  PATH_PINS='$(6)' PATH_REPORT=$(7) $(PNR_RUN) eco/path_timing.tcl > $(7:.txt=.log) 2>&1 \
	  || { tail -20 $(7:.txt=.log); exit 1; }
endef

$(REV2_LANE)/final/paths.txt: $(REV2_LANE)/final/digest_lane.odb eco/path_timing.tcl
	$(call path_timing,digest_lane,$(LANE_DIR)/final,$(LANE_SDC),$(LANE_LIBS_SLOW),$(LANE_LIBS_FAST),$(REV2_LANE_ENDS),$(@D)/paths_frozen.txt)
	$(call path_timing,digest_lane,$(@D),$(LANE_SDC),$(LANE_LIBS_SLOW),$(LANE_LIBS_FAST),$(REV2_LANE_ENDS) $(REV2_LANE_NEW),$(@D)/paths_revision2.txt)
	@{ echo "revision 1"; cat $(@D)/paths_frozen.txt; echo "revision 2"; cat $(@D)/paths_revision2.txt; } | tee $@

$(REV2_CLUSTER)/final/paths.txt: $(REV2_CLUSTER)/final/digest_cluster.odb eco/path_timing.tcl
	$(call path_timing,digest_cluster,$(CLUSTER_DIR)/final,$(CLUSTER_SDC),$(CELL_LIBS_SS) $(LANE_ABSTRACT)/digest_lane_SS.lib,$(CELL_LIBS_FF) $(LANE_ABSTRACT)/digest_lane_FF.lib,$(REV2_CLUSTER_ENDS),$(@D)/paths_frozen.txt)
	$(call path_timing,digest_cluster,$(@D),$(CLUSTER_SDC),$(CELL_LIBS_SS) $(REV2_LANE)/abstract/digest_lane_SS.lib,$(CELL_LIBS_FF) $(REV2_LANE)/abstract/digest_lane_FF.lib,$(REV2_CLUSTER_ENDS),$(@D)/paths_revision2.txt)
	@{ echo "revision 1"; cat $(@D)/paths_frozen.txt; echo "revision 2"; cat $(@D)/paths_revision2.txt; } | tee $@

rev2-paths: $(REV2_LANE)/final/paths.txt $(REV2_CLUSTER)/final/paths.txt

# =============================================================================
# Sign-off, hand-off views and checks
# =============================================================================
# Revision 2 is judged by its own configurations, and its bench cases run on
# the revision 2 netlists. The views and the project's checks run on the
# revision 2 folder in place of the build folder. No cell changed, so the hold buffers are those of the frozen
# flows' logs, and the scan chains are those of their stitch logs.

REV2_SIGNOFF := $(REV2_DIR)/signoff
REV2_CHECKS  := $(REV2_DIR)/checks
REV2_MEMORY_MODELS = $(addprefix $(REV2_TREE)/,$(MEM_MODELS))

REV2_CHECK_ARGS = BUILD=$(REV2_DIR) CHECKS_DIR=$(abspath $(REV2_CHECKS)) \
                  CHECK_LANE_LOGS=$(abspath $(CHECK_LANE_LOGS)) CHECK_CLUSTER_LOGS=$(abspath $(CHECK_CLUSTER_LOGS)) \
                  CHECK_CLUSTER_ECO_LOGS=$(abspath $(CHECK_CLUSTER_ECO_LOGS)) \
                  LATENCY_RTL='$(REV2_CLUSTER_RTL) $(REV2_MEMORY_MODELS)' \
                  XPROP_RTL='$(REV2_CLUSTER_RTL) $(REV2_MEMORY_MODELS)' \
                  MACRO_MODEL_DIR=$(REV2_TREE)/rtl/sim

.PHONY: rev2-signoff rev2-handoff rev2-checks rev2-judge

rev2-signoff:
	@status=0; \
	  signoff run signoff/digest_lane_eco.toml $(SIGNOFF_FLAGS) --out $(REV2_SIGNOFF)/digest_lane || status=1; \
	  signoff run signoff/digest_cluster_eco.toml $(SIGNOFF_FLAGS) --out $(REV2_SIGNOFF)/digest_cluster || status=1; \
	  exit $$status

rev2-handoff:
	$(MAKE) --no-print-directory handoff-lane handoff-cluster BUILD=$(REV2_DIR)

rev2-checks:
	$(MAKE) --no-print-directory checks $(REV2_CHECK_ARGS)

# Every step runs, and the target fails at the end if any of them failed
rev2-judge:
	@status=0; \
	  $(MAKE) --no-print-directory rev2-signoff || status=1; \
	  $(MAKE) --no-print-directory rev2-netlist-bench || status=1; \
	  $(MAKE) --no-print-directory rev2-handoff || status=1; \
	  $(MAKE) --no-print-directory rev2-checks || status=1; \
	  exit $$status
