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
	@rm -rf $(3)/logs $(3)/work $(3)/$(1)_*.lib $(3)/$(1)_*.sdc $(3)/$(1)_*.arrivals
	@mkdir -p $(3)/logs $(3)/work
	@$(foreach suffix,$(VIEW_SUFFIXES),cp $(2)/$(1).$(suffix) $(3)/$(1).$(suffix);)
endef

# Each mode and corner in a session of its own, so that the reference register
# of the port budgets is the one that sign-off picks at that corner.
# $(1) level, $(2) views folder, $(3) project SDC, $(4) function giving a
# corner's libraries, $(5) function giving a corner's parasitics, $(6)
# function giving the arrival table of the lanes inside, if any
define view_sdc
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_LIBS='$(call $(4),$(corner))' VIEW_DB=$(2)/$(1).odb VIEW_SPEF=$(call $(5),$(corner)) \
	  $(if $(6),VIEW_LANE_ARRIVALS=$(call $(6),$(corner))) \
	  PLATFORM_DIR=$(ASAP7_DIR) PROJECT_SDC=$(3) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) \
	  VIEW_SDC=$(2)/$(1)_$(mode)_$(corner).sdc \
	  $(PNR_RUN) flow/common/views_sdc.tcl > $(2)/logs/sdc_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(2)/logs/sdc_$(mode)_$(corner).log; exit 1; };))
	@grep -h "^views_sdc:" $(2)/logs/sdc_*.log
	@! grep -n '^\s*source\b' $(2)/$(1)_*_*.sdc \
	  || { echo "the constraints above source another file, so they don't stand alone"; exit 1; }
endef

# Read-back of one level: libraries of its netlist, LEF of the cells and
# blocks in its DEF, and cells that must be merged into its GDS
VIEW_READ_LIBS_digest_lane      = $(LANE_LIBS_SLOW)
VIEW_READ_LEFS_digest_lane      = $(CELL_LEFS) $(MACRO_LEFS)
VIEW_READ_MERGED_digest_lane    =
VIEW_READ_LIBS_digest_cluster   = $(call CLUSTER_VIEW_LIBS,SS)
VIEW_READ_LEFS_digest_cluster   = $(CELL_LEFS) $(LANE_HANDOFF)/digest_lane.lef
VIEW_READ_MERGED_digest_cluster = digest_lane

# The DEF is held to the LEF and the netlist, the database to the DEF, and
# the GDS to the outline of both. Each reads the figures of the sessions
# before it from the work folder.
# $(1) level, $(2) views folder
define view_read
	@VIEW_PART=abstract VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
	  VIEW_CLOCKS='$(VIEW_CLOCKS)' $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_abstract.log 2>&1 \
	  || { tail -20 $(2)/logs/read_abstract.log; exit 1; }
	@$(foreach mode,$(VIEW_MODES),\
	  VIEW_PART=mode VIEW_MODE=$(mode) VIEW_CORNER=SS VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_LIBS='$(VIEW_READ_LIBS_$(1))' \
	  $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_$(mode).log 2>&1 \
	  || { tail -20 $(2)/logs/read_$(mode).log; exit 1; };)
	@VIEW_PART=def VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEFS='$(VIEW_READ_LEFS_$(1))' \
	  $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_def.log 2>&1 \
	  || { tail -20 $(2)/logs/read_def.log; exit 1; }
	@VIEW_PART=database VIEW_LEVEL=$(1) VIEW_DIR=$(2) \
	  $(PNR_RUN) flow/common/views_read.tcl > $(2)/logs/read_database.log 2>&1 \
	  || { tail -20 $(2)/logs/read_database.log; exit 1; }
	@$(PYTHON_EXE) flow/common/views_gds.py $(2)/$(1).gds --top $(1) --lef $(2)/$(1).lef --def $(2)/$(1).def \
	  $(if $(VIEW_READ_MERGED_$(1)),--cells $(VIEW_READ_MERGED_$(1))) > $(2)/logs/read_gds.log 2>&1 \
	  || { cat $(2)/logs/read_gds.log; exit 1; }
	@grep -h "^views_read:\|^views_gds:" $(foreach part,abstract $(VIEW_MODES) def database gds,$(2)/logs/read_$(part).log)
endef

# $(1) level, $(2) views folder
define view_list
	@cd $(2) && stat -c '%n %s' $(addprefix $(1).,$(VIEW_SUFFIXES) lef) $(1)_*.lib $(1)_*.sdc $$(ls $(1)_*.arrivals 2>/dev/null) \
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
                    $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/digest_lane_$(corner).lib) \
                    $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/digest_lane_$(corner).arrivals)
LANE_VIEW_LIBS    = $(CELL_LIBS_$(1)) $(MACRO_LIBS)
LANE_VIEW_SPEF    = $(LANE_HANDOFF)/digest_lane.spef

$(LANE_HANDOFF)/inputs.sha256: FORCE
	$(call view_inputs,$(LANE_VIEW_INPUTS))
	$(call stamp,$(LANE_VIEW_INPUTS) $(LANE_SDC) $(VIEW_SCRIPTS),$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(MACRO_LIBS))

$(LANE_HANDOFF)/views.txt: $(LANE_HANDOFF)/inputs.sha256
	@echo "hand-off views of digest_lane in $(@D)"
	@grep -q "^$$(sha256sum < $(LANE_DIR)/final/digest_lane.odb | cut -c1-64) " $(LANE_ABSTRACT)/inputs.sha256 \
	  || { echo "the lane's LEF and Liberty were not written from its final database: make lane-views"; exit 1; }
	$(call view_copy,digest_lane,$(LANE_DIR)/final,$(@D))
	@cp $(LANE_ABSTRACT)/digest_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/digest_lane_$(corner).lib \
	  $(LANE_ABSTRACT)/digest_lane_$(corner).arrivals) $(@D)/
	$(call view_sdc,digest_lane,$(@D),$(LANE_SDC),LANE_VIEW_LIBS,LANE_VIEW_SPEF)
	$(call view_read,digest_lane,$(@D))
	$(call view_list,digest_lane,$(@D))

# =============================================================================
# Cluster
# =============================================================================
# The cluster's timing views are written from sign-off's extraction of each
# corner, which sign-off's own timing and flat timing read, so the cluster's
# views follow its sign-off run. On the flow's final extraction the view read
# the ingress setup 6 ps apart from flat timing. Each mode and corner has a
# view of its own, written without port drivers. The lanes inside are timed by
# the lane's views.

CLUSTER_EXTRACTION  := $(BUILD)/signoff/digest_cluster
CLUSTER_VIEW_INPUTS := $(addprefix $(CLUSTER_DIR)/final/digest_cluster.,$(VIEW_SUFFIXES)) \
                       $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/digest_lane_$(corner).lib) \
                       $(foreach corner,$(VIEW_CORNERS),$(CLUSTER_EXTRACTION)/parasitics/$(corner).spef) \
                       $(CLUSTER_EXTRACTION)/layout/final.def
CLUSTER_VIEW_LIBS    = $(CELL_LIBS_$(1)) $(LANE_HANDOFF)/digest_lane_$(1).lib
CLUSTER_VIEW_SPEF    = $(CLUSTER_EXTRACTION)/parasitics/$(1).spef
CLUSTER_VIEW_LANES   = $(LANE_HANDOFF)/digest_lane_$(1).arrivals
CLUSTER_VIEW_NAME    = digest_cluster_$(if $(filter shift,$(1)),shift_)$(2).lib

.PHONY: handoff-lane handoff-cluster
handoff-lane: $(LANE_HANDOFF)/views.txt
handoff-cluster: $(CLUSTER_HANDOFF)/views.txt

$(CLUSTER_HANDOFF)/inputs.sha256: $(LANE_HANDOFF)/views.txt FORCE
	@for file in $(CLUSTER_VIEW_INPUTS); do \
	  test -s $$file || { echo "$$file is missing: build the cluster and run its sign-off before its views"; exit 1; }; done
	@$(PYTHON_EXE) flow/common/layout_match.py $(CLUSTER_DIR)/final/digest_cluster.def $(CLUSTER_EXTRACTION)/layout/final.def \
	  || { echo "sign-off's extraction is not of the cluster's final layout: run the cluster's sign-off again"; exit 1; }
	$(call stamp,$(CLUSTER_VIEW_INPUTS) $(CLUSTER_SDC) $(VIEW_SCRIPTS) flow/common/layout_match.py flow/cluster/views_model.tcl flow/cluster/layer_rc.tcl,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF))

$(CLUSTER_HANDOFF)/views.txt: $(CLUSTER_HANDOFF)/inputs.sha256
	@echo "hand-off views of digest_cluster in $(@D)"
	$(call view_copy,digest_cluster,$(CLUSTER_DIR)/final,$(@D))
	$(call view_sdc,digest_cluster,$(@D),$(CLUSTER_SDC),CLUSTER_VIEW_LIBS,CLUSTER_VIEW_SPEF,CLUSTER_VIEW_LANES)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  grep -v '^set_driving_cell' $(@D)/digest_cluster_$(mode)_$(corner).sdc > $(@D)/work/model_$(mode)_$(corner).sdc && \
	  VIEW_LIBS='$(call CLUSTER_VIEW_LIBS,$(corner))' VIEW_DB=$(@D)/digest_cluster.odb \
	  VIEW_SPEF=$(call CLUSTER_VIEW_SPEF,$(corner)) VIEW_MODEL_SDC=$(@D)/work/model_$(mode)_$(corner).sdc \
	  PLATFORM_DIR=$(ASAP7_DIR) VIEW_CORNER=$(corner) VIEW_LIBRARY=$(basename $(call CLUSTER_VIEW_NAME,$(mode),$(corner))) \
	  VIEW_LIB=$(@D)/$(call CLUSTER_VIEW_NAME,$(mode),$(corner)) \
	  $(if $(filter func_SS,$(mode)_$(corner)),VIEW_LEF=$(@D)/digest_cluster.lef) \
	  $(PNR_RUN) flow/cluster/views_model.tcl > $(@D)/logs/model_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/logs/model_$(mode)_$(corner).log; exit 1; };))
	$(call view_read,digest_cluster,$(@D))
	$(call view_list,digest_cluster,$(@D))

# =============================================================================
# Read-back alone and its self-test
# =============================================================================
# views-read reads back the views in VIEW_READ_DIR as views does, for
# VIEW_READ_LEVEL. views-selftest gives it the lane's hand-off views with one
# file spoiled at a time, and each spoiled copy must fail. The unspoiled copy
# must pass, so that a fault of the test itself can't count as a failure.

VIEW_TEST_DIR   := $(BUILD)/views_selftest
VIEW_TEST_CASES := gds_shifted def_cut odb_cut odb_route lef_pin_outside

.PHONY: views-read views-selftest
views-read:
	@test -n "$(VIEW_READ_LEVEL)" -a -d "$(VIEW_READ_DIR)" || { echo "views-read needs VIEW_READ_LEVEL and VIEW_READ_DIR"; exit 1; }
	@rm -rf $(VIEW_READ_DIR)/logs $(VIEW_READ_DIR)/work
	@mkdir -p $(VIEW_READ_DIR)/logs $(VIEW_READ_DIR)/work
	$(call view_read,$(VIEW_READ_LEVEL),$(VIEW_READ_DIR))

VIEW_TEST_FILES := $(addprefix digest_lane.,$(VIEW_SUFFIXES) lef) \
                   $(foreach corner,$(VIEW_CORNERS),digest_lane_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),digest_lane_$(mode)_$(corner).sdc))

views-selftest: $(LANE_HANDOFF)/views.txt
	@rm -rf $(VIEW_TEST_DIR)
	@for case in good $(VIEW_TEST_CASES); do \
	  mkdir -p $(VIEW_TEST_DIR)/$$case && ln -s $(addprefix $(abspath $(LANE_HANDOFF))/,$(VIEW_TEST_FILES)) $(VIEW_TEST_DIR)/$$case/ \
	  || exit 1; done
	@cd $(VIEW_TEST_DIR) && rm gds_shifted/digest_lane.gds def_cut/digest_lane.def odb_cut/digest_lane.odb \
	  odb_route/digest_lane.odb lef_pin_outside/digest_lane.lef
	@$(PYTHON_EXE) flow/common/views_spoil.py shift $(LANE_HANDOFF)/digest_lane.gds $(VIEW_TEST_DIR)/gds_shifted/digest_lane.gds
	@$(PYTHON_EXE) flow/common/views_spoil.py cut $(LANE_HANDOFF)/digest_lane.def $(VIEW_TEST_DIR)/def_cut/digest_lane.def
	@$(PYTHON_EXE) flow/common/views_spoil.py cut $(LANE_HANDOFF)/digest_lane.odb $(VIEW_TEST_DIR)/odb_cut/digest_lane.odb
	@cp $(LANE_DIR)/route/digest_lane.odb $(VIEW_TEST_DIR)/odb_route/digest_lane.odb
	@$(PYTHON_EXE) flow/common/views_spoil.py pin $(LANE_HANDOFF)/digest_lane.lef $(VIEW_TEST_DIR)/lef_pin_outside/digest_lane.lef
	@$(MAKE) --no-print-directory views-read VIEW_READ_LEVEL=digest_lane VIEW_READ_DIR=$(VIEW_TEST_DIR)/good \
	  > $(VIEW_TEST_DIR)/good.log 2>&1 || { tail -20 $(VIEW_TEST_DIR)/good.log; echo "views-selftest: the unspoiled copy fails"; exit 1; }
	@status=0; for case in $(VIEW_TEST_CASES); do \
	  if $(MAKE) --no-print-directory views-read VIEW_READ_LEVEL=digest_lane VIEW_READ_DIR=$(VIEW_TEST_DIR)/$$case \
	      > $(VIEW_TEST_DIR)/$$case.log 2>&1; then \
	    echo "views-selftest: $$case passes the read-back"; status=1; \
	  else \
	    echo "views-selftest: $$case fails: $$(grep -m1 'FAIL\|ERROR\|^Error' $(VIEW_TEST_DIR)/$$case.log)"; \
	  fi; \
	done > $(VIEW_TEST_DIR)/selftest.txt; cat $(VIEW_TEST_DIR)/selftest.txt; exit $$status
