# -----------------------------------------------------------------------------
# views.mk : hand-off views of the lane and the cluster
# -----------------------------------------------------------------------------

LANE_HANDOFF    := $(LANE_DIR)/views
CLUSTER_HANDOFF := $(CLUSTER_DIR)/views
VIEW_MODES      := func shift
VIEW_CORNERS    := SS TT FF
VIEW_SUFFIXES   := odb def gds v spef
VIEW_CLOCKS     := clk ring_clk
VIEW_TECH_LEF   := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
VIEW_SCRIPTS    := flow/common/views.mk flow/common/views_sdc.tcl flow/common/views_read.tcl flow/common/views_gds.py
PYTHON_EXE      ?= python3

.PHONY: views
views: $(LANE_HANDOFF)/views.txt $(CLUSTER_HANDOFF)/views.txt
	@cat $^

# =============================================================================
# Steps of both levels
# =============================================================================
# The views take each level as built and never build it, so that they can
# be written from a copy of the build folder. A missing input stops them.

# $(1) input files
define view_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "$$file is missing: build the level before its views"; exit 1; }; done
endef

# $(1) level, $(2) final folder, $(3) views folder
define view_copy
	@rm -rf $(3)/logs $(3)/work
	@mkdir -p $(3)/logs $(3)/work
	@$(foreach suffix,$(VIEW_SUFFIXES),cp $(2)/$(1).$(suffix) $(3)/$(1).$(suffix);)
endef

# $(1) level, $(2) views folder, $(3) slow libraries, $(4) fast libraries, $(5) project SDC
define view_sdc
	@$(foreach mode,$(VIEW_MODES),\
	  VIEW_LIBS_SLOW='$(3)' VIEW_LIBS_FAST='$(4)' VIEW_DB=$(2)/$(1).odb VIEW_SPEF=$(2)/$(1).spef \
	  PLATFORM_DIR=$(ASAP7_DIR) PROJECT_SDC=$(5) VIEW_MODE=$(mode) VIEW_SDC=$(2)/$(1)_$(mode).sdc \
	  $(PNR_RUN) flow/common/views_sdc.tcl > $(2)/logs/sdc_$(mode).log 2>&1 \
	  || { tail -20 $(2)/logs/sdc_$(mode).log; exit 1; };)
	@grep -h "^views_sdc:" $(2)/logs/sdc_*.log
	@! grep -n '^\s*source\b' $(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc) \
	  || { echo "the constraints above source another file, so they don't stand alone"; exit 1; }
endef

# $(1) level, $(2) views folder, $(3) libraries of the netlist, $(4) cells merged into the GDS
define view_read
	@VIEW_PART=abstract VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_WORK=$(2)/work VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
	  VIEW_CLOCKS='$(VIEW_CLOCKS)' $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_abstract.log 2>&1 \
	  || { tail -20 $(2)/logs/read_abstract.log; exit 1; }
	@$(foreach mode,$(VIEW_MODES),\
	  VIEW_PART=mode VIEW_MODE=$(mode) VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_LIBS='$(3)' \
	  $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_$(mode).log 2>&1 \
	  || { tail -20 $(2)/logs/read_$(mode).log; exit 1; };)
	@$(PYTHON_EXE) flow/common/views_gds.py $(2)/$(1).gds --top $(1) $(if $(4),--cells $(4)) \
	  > $(2)/logs/read_gds.log 2>&1 || { cat $(2)/logs/read_gds.log; exit 1; }
	@grep -h "^views_read:\|^views_gds:" $(2)/logs/read_*.log
endef

# $(1) level, $(2) views folder
define view_list
	@cd $(2) && stat -c '%n %s' $(addprefix $(1).,$(VIEW_SUFFIXES) lef) $(1)_*.lib $(1)_*.sdc \
	  | awk '{ printf "%-30s %12d bytes\n", $$1, $$2 }' > views.txt.new
	@mv $(2)/views.txt.new $(2)/views.txt
endef

# =============================================================================
# Lane
# =============================================================================
# The lane's LEF and Liberty come from its own views step, which must have
# read the final database.

LANE_VIEW_INPUTS := $(addprefix $(LANE_DIR)/final/digest_lane.,$(VIEW_SUFFIXES)) \
                    $(LANE_ABSTRACT)/digest_lane.lef $(LANE_ABSTRACT)/inputs.sha256 \
                    $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/digest_lane_$(corner).lib)

$(LANE_HANDOFF)/inputs.sha256: FORCE
	$(call view_inputs,$(LANE_VIEW_INPUTS))
	$(call stamp,$(LANE_VIEW_INPUTS) $(LANE_SDC) $(VIEW_SCRIPTS),$(LANE_LIBS_SLOW) $(LANE_LIBS_FAST))

$(LANE_HANDOFF)/views.txt: $(LANE_HANDOFF)/inputs.sha256
	@echo "hand-off views of digest_lane in $(@D)"
	@grep -q "^$$(sha256sum < $(LANE_DIR)/final/digest_lane.odb | cut -c1-64) " $(LANE_ABSTRACT)/inputs.sha256 \
	  || { echo "the lane's LEF and Liberty were not written from its final database: make lane-views"; exit 1; }
	$(call view_copy,digest_lane,$(LANE_DIR)/final,$(@D))
	@cp $(LANE_ABSTRACT)/digest_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/digest_lane_$(corner).lib) $(@D)/
	$(call view_sdc,digest_lane,$(@D),$(LANE_LIBS_SLOW),$(LANE_LIBS_FAST),$(LANE_SDC))
	$(call view_read,digest_lane,$(@D),$(LANE_LIBS_SLOW),)
	$(call view_list,digest_lane,$(@D))

# =============================================================================
# Cluster
# =============================================================================
# The cluster's timing view is written like the lane's, one corner a session
# and without port drivers, from the resolved func constraints. The lanes
# inside it are timed by the lane's views.

CLUSTER_VIEW_INPUTS := $(addprefix $(CLUSTER_DIR)/final/digest_cluster.,$(VIEW_SUFFIXES)) \
                       $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/digest_lane_$(corner).lib)
CLUSTER_VIEW_LIBS    = $(CELL_LIBS_$(1)) $(LANE_HANDOFF)/digest_lane_$(1).lib

$(CLUSTER_HANDOFF)/inputs.sha256: $(LANE_HANDOFF)/views.txt FORCE
	$(call view_inputs,$(CLUSTER_VIEW_INPUTS))
	$(call stamp,$(CLUSTER_VIEW_INPUTS) $(CLUSTER_SDC) $(VIEW_SCRIPTS) flow/cluster/views_model.tcl flow/cluster/layer_rc.tcl,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF))

$(CLUSTER_HANDOFF)/views.txt: $(CLUSTER_HANDOFF)/inputs.sha256
	@echo "hand-off views of digest_cluster in $(@D)"
	$(call view_copy,digest_cluster,$(CLUSTER_DIR)/final,$(@D))
	$(call view_sdc,digest_cluster,$(@D),$(call CLUSTER_VIEW_LIBS,SS),$(call CLUSTER_VIEW_LIBS,FF),$(CLUSTER_SDC))
	@grep -v '^set_driving_cell' $(@D)/digest_cluster_func.sdc > $(@D)/work/digest_cluster_model.sdc
	@$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_LIBS='$(call CLUSTER_VIEW_LIBS,$(corner))' VIEW_DB=$(@D)/digest_cluster.odb \
	  VIEW_SPEF=$(@D)/digest_cluster.spef VIEW_MODEL_SDC=$(@D)/work/digest_cluster_model.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_CORNER=$(corner) VIEW_LIB=$(@D)/digest_cluster_$(corner).lib $(if $(filter SS,$(corner)),VIEW_LEF=$(@D)/digest_cluster.lef) \
	  $(PNR_RUN) flow/cluster/views_model.tcl > $(@D)/logs/model_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/logs/model_$(corner).log; exit 1; };)
	$(call view_read,digest_cluster,$(@D),$(call CLUSTER_VIEW_LIBS,SS),digest_lane)
	$(call view_list,digest_cluster,$(@D))
