# -----------------------------------------------------------------------------
# lane.mk : lane flow from the synthesized netlist to GDS
# -----------------------------------------------------------------------------

LANE_FLOW    := $(BUILD)/flow_lane
LANE_RESULTS := $(LANE_FLOW)/results/asap7/digest_lane/base
LANE_LOGS    := $(LANE_FLOW)/logs/asap7/digest_lane/base
LANE_REPORTS := $(LANE_FLOW)/reports/asap7/digest_lane/base
LANE_OUTLINE := $(LANE_FLOW)/outline.mk
LANE_CONFIG  := flow/lane/config.mk

LANE_SCRIPTS := $(LANE_CONFIG) flow/lane/outline.py flow/lane/macros.tcl flow/lane/pins.tcl flow/lane/fastroute.tcl \
                flow/lane/pdn.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
                flow/lane/place_repair.tcl flow/common/supply_check.tcl flow/common/spares.tcl

# The platform sets DONT_USE_CELLS outright, so it is given on the command line.
LANE_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
                 WORK_HOME=$(abspath $(LANE_FLOW)) \
                 LANE_OUTLINE=$(abspath $(LANE_OUTLINE)) \
                 LANE_NETLIST=$(abspath $(LANE_SYNTH)/digest_lane.v) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LANE_PNR_ARGS)

LANE_VIEWS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

# =============================================================================
# Floorplan
# =============================================================================

$(LANE_DIR)/floorplan/inputs.sha256: FORCE
	$(call stamp,$(LANE_SYNTH)/digest_lane.v $(LANE_SYNTH)/cells.txt $(LANE_SYNTH)/units.txt $(LANE_SDC) $(LANE_SCRIPTS),$(LAYOUT_DONT_USE) $(NUM_CORES))

$(LANE_DIR)/floorplan/digest_lane.odb: $(LANE_DIR)/floorplan/inputs.sha256 $(LANE_SYNTH)/digest_lane.v $(LANE_SYNTH)/units.txt
	@echo "floorplan of digest_lane, log in $(LANE_FLOW)/logs"
	@rm -rf $(LANE_FLOW)/results $(LANE_FLOW)/logs $(LANE_FLOW)/reports $(LANE_FLOW)/objects
	@mkdir -p $(LANE_RESULTS)
	@python3 flow/lane/outline.py --cells $(LANE_SYNTH)/cells.txt --units $(LANE_SYNTH)/units.txt --lef $(MACRO_LEFS) --out $(LANE_OUTLINE)
	@cp $(LANE_SYNTH)/digest_lane.v $(LANE_RESULTS)/1_2_yosys.v
	@cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	@$(LANE_FLOW_MAKE) do-1_synth do-floorplan > $(LANE_FLOW)/floorplan.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(LANE_FLOW)/floorplan.log || tail -20 $(LANE_FLOW)/floorplan.log; exit 1; }
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/2_floorplan.odb $@
	@cp $(LANE_RESULTS)/2_floorplan.sdc $(@D)/digest_lane.sdc
	@cp $(LANE_OUTLINE) $(@D)/outline.mk
	@LANE_DB=$@ LANE_DEF=$(@D)/digest_lane.def $(PNR_RUN) flow/lane/write_def.tcl > $(@D)/write_def.log

.PHONY: lane-floorplan
lane-floorplan: $(LANE_DIR)/floorplan/digest_lane.odb

# =============================================================================
# Placement
# =============================================================================

$(LANE_DIR)/place/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/floorplan/digest_lane.odb flow/lane/place_report.tcl flow/lane/picture.tcl,$(NUM_CORES))

$(LANE_DIR)/place/digest_lane.odb: $(LANE_DIR)/place/inputs.sha256 $(LANE_DIR)/floorplan/digest_lane.odb
	@echo "placement of digest_lane, log in $(LANE_FLOW)/logs"
	@$(LANE_FLOW_MAKE) do-place > $(LANE_FLOW)/place.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(LANE_FLOW)/place.log || tail -20 $(LANE_FLOW)/place.log; exit 1; }
	@grep "scan_stitch:" $(LANE_FLOW)/place.log
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/3_place.odb $@
	@cp $(LANE_RESULTS)/3_place.sdc $(@D)/digest_lane.sdc
	@PROJECT_SDC=$(LANE_SDC) LANE_DB=$@ LANE_DEF=$(@D)/digest_lane.def LANE_NETLIST=$(@D)/digest_lane.v \
	  LANE_REPORT=$(@D)/timing.txt LANE_LIBS='$(CELL_LIBS_SS) $(MACRO_LIBS)' \
	  $(PNR_RUN) flow/lane/place_report.tcl > $(@D)/report.log
	@head -3 $(@D)/timing.txt
	@LANE_VIEWS='$(LANE_VIEWS)' LANE_DEF=$(@D)/digest_lane.def LANE_IMAGE=$(@D)/digest_lane.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lane/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $(@D)/digest_lane.png || { echo "no layout picture, see $(@D)/picture.log"; exit 1; }

.PHONY: lane-place
lane-place: $(LANE_DIR)/place/digest_lane.odb

# =============================================================================
# Stage reports
# =============================================================================
# Timing at both corners, insertion delay and skew per clock, area and Vt
# shares of a saved stage. A stage that writes its own DEF passes no name.

LANE_LIBS_SLOW = $(CELL_LIBS_SS) $(MACRO_LIBS)
LANE_LIBS_FAST = $(CELL_LIBS_FF) $(MACRO_LIBS)

# $(1) stage folder, $(2) parasitics, $(3) DEF and netlist to write
define lane_report
	@LANE_LIBS_SLOW='$(LANE_LIBS_SLOW)' LANE_LIBS_FAST='$(LANE_LIBS_FAST)' \
	  LANE_DB=$(1)/digest_lane.odb $(if $(3),LANE_DEF=$(1)/digest_lane.def LANE_NETLIST=$(1)/digest_lane.v) \
	  PROJECT_SDC=$(LANE_SDC) PLATFORM_DIR=$(ASAP7_DIR) LANE_PARASITICS=$(2) LANE_SPEF=$(1)/digest_lane.spef \
	  LANE_REPORT=$(1)/timing.txt LANE_CLOCK_REPORT=$(1)/clock.txt \
	  $(PNR_RUN) flow/lane/stage_report.tcl > $(1)/report.log 2>&1 \
	  || { tail -20 $(1)/report.log; exit 1; }
	@head -5 $(1)/timing.txt
	@cat $(1)/clock.txt
	@grep -A4 '^cells' $(1)/timing.txt
endef

# $(1) DEF, $(2) picture
define lane_picture
	@LANE_VIEWS='$(LANE_VIEWS)' LANE_DEF=$(1) LANE_IMAGE=$(2) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lane/picture.tcl > $(dir $(2))picture.log 2>&1
	@test -s $(2) || { echo "no layout picture, see $(dir $(2))picture.log"; exit 1; }
endef

# $(1) stage targets, $(2) log
define lane_flow_step
	@$(LANE_FLOW_MAKE) $(1) > $(2) 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(2) || tail -20 $(2); exit 1; }
endef

# =============================================================================
# Stage order
# =============================================================================
# Each stamp hashes the database of the stage before, so that one is built
# first. The reports change no database and are left out of the stamps.

$(LANE_DIR)/cts/inputs.sha256:   | $(LANE_DIR)/place/digest_lane.odb
$(LANE_DIR)/grt/inputs.sha256:   | $(LANE_DIR)/cts/digest_lane.odb
$(LANE_DIR)/route/inputs.sha256: | $(LANE_DIR)/grt/digest_lane.odb
$(LANE_DIR)/eco/inputs.sha256:   | $(LANE_DIR)/route/digest_lane.odb

# =============================================================================
# Clock tree
# =============================================================================

LANE_CTS_SCRIPTS := $(LANE_CONFIG) $(LANE_SDC) flow/lane/layer_rc.tcl flow/lane/cts_prepare.tcl flow/lane/cts_repair.tcl \
                    flow/common/clock_gate_size.tcl \
                    flow/common/sram_clock_detach.tcl flow/common/sram_clock_attach.tcl \
                    flow/common/clock_root_buffer.tcl

$(LANE_DIR)/cts/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/place/digest_lane.odb $(LANE_CTS_SCRIPTS),$(NUM_CORES) $(LANE_PNR_ARGS))

$(LANE_DIR)/cts/digest_lane.odb: $(LANE_DIR)/cts/inputs.sha256 $(LANE_DIR)/place/digest_lane.odb
	@echo "clock tree of digest_lane, log in $(LANE_FLOW)/cts.log"
	@rm -f $(LANE_RESULTS)/[456]_* $(LANE_LOGS)/[456]_* $(LANE_REPORTS)/[456]_*
	@cp $(LANE_DIR)/place/digest_lane.odb $(LANE_RESULTS)/3_place.odb
	@cp $(LANE_DIR)/place/digest_lane.sdc $(LANE_RESULTS)/3_place.sdc
	$(call lane_flow_step,do-cts,$(LANE_FLOW)/cts.log)
	@grep "sram_clock_\|clock_root_buffer:" $(LANE_FLOW)/cts.log
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/4_cts.odb $@
	@cp $(LANE_RESULTS)/4_cts.sdc $(@D)/digest_lane.sdc
	$(call lane_report,$(@D),placement,write)

.PHONY: lane-cts
lane-cts: $(LANE_DIR)/cts/digest_lane.odb

# =============================================================================
# Global route
# =============================================================================
# Detailed routing starts only from a global route without overflow, so the
# global route is a stage of its own, judged by its overflow and by timing on
# its own parasitics.

LANE_GRT_SCRIPTS := $(LANE_CONFIG) flow/lane/fastroute.tcl flow/lane/route_report.tcl flow/lane/route_check.py \
                    flow/lane/layer_rc.tcl

$(LANE_DIR)/grt/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/cts/digest_lane.odb $(LANE_GRT_SCRIPTS),$(NUM_CORES))

$(LANE_DIR)/grt/digest_lane.odb: $(LANE_DIR)/grt/inputs.sha256 $(LANE_DIR)/cts/digest_lane.odb
	@echo "global route of digest_lane, log in $(LANE_FLOW)/grt.log"
	@rm -f $(LANE_RESULTS)/[56]_* $(LANE_RESULTS)/route.guide $(LANE_LOGS)/[56]_* $(LANE_REPORTS)/[56]_* $(LANE_REPORTS)/congestion*
	@cp $(LANE_DIR)/cts/digest_lane.odb $(LANE_RESULTS)/4_cts.odb
	@cp $(LANE_DIR)/cts/digest_lane.sdc $(LANE_RESULTS)/4_cts.sdc
	$(call lane_flow_step,do-5_1_grt,$(LANE_FLOW)/grt.log)
	@python3 flow/lane/route_check.py global $(LANE_LOGS)/5_1_grt.log
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/5_1_grt.odb $@
	@cp $(LANE_RESULTS)/5_1_grt.sdc $(@D)/digest_lane.sdc
	$(call lane_report,$(@D),global_route,)

.PHONY: lane-grt
lane-grt: $(LANE_DIR)/grt/digest_lane.odb

# =============================================================================
# Detailed route
# =============================================================================
# The stage fails on any violation that the router leaves. It takes 8
# threads where the machine is quiet (LANE_ROUTE_CORES=8).

LANE_ROUTE_CORES ?= $(NUM_CORES)
LANE_ROUTE_SCRIPTS := $(LANE_CONFIG) flow/lane/route_check.py

$(LANE_DIR)/route/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/grt/digest_lane.odb $(LANE_ROUTE_SCRIPTS),)

$(LANE_DIR)/route/digest_lane.odb: $(LANE_DIR)/route/inputs.sha256 $(LANE_DIR)/grt/digest_lane.odb
	@echo "detailed route of digest_lane on $(LANE_ROUTE_CORES) threads, log in $(LANE_FLOW)/route.log"
	@rm -f $(LANE_RESULTS)/5_[23]_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_* $(LANE_LOGS)/5_[23]_* $(LANE_LOGS)/6_*
	@cp $(LANE_DIR)/grt/digest_lane.odb $(LANE_RESULTS)/5_1_grt.odb
	@cp $(LANE_DIR)/grt/digest_lane.sdc $(LANE_RESULTS)/5_1_grt.sdc
	$(call lane_flow_step,NUM_CORES=$(LANE_ROUTE_CORES) do-5_2_route,$(LANE_FLOW)/route.log)
	@python3 flow/lane/route_check.py detailed $(LANE_LOGS)/5_2_route.log
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/5_2_route.odb $@
	@cp $(LANE_RESULTS)/5_1_grt.sdc $(@D)/digest_lane.sdc
	@rm -f $(@D)/digest_lane.spef
	$(call lane_report,$(@D),extracted,write)
	$(call lane_picture,$(@D)/digest_lane.def,$(@D)/digest_lane.png)

.PHONY: lane-route
lane-route: $(LANE_DIR)/route/digest_lane.odb

# =============================================================================
# ECO
# =============================================================================
# Repairs what sign-off still finds on the routed lane and routes only the
# touched nets again. The final stage then takes the ECO database
# (LANE_FINAL_SOURCE=eco). Sign-off's own parasitics are read only when its
# folder is named (LANE_ECO_SIGNOFF), because a run on an older layout would
# leave parasitics that no longer fit the database.

LANE_ECO_SIGNOFF ?=
LANE_ECO_SPEF     = $(if $(LANE_ECO_SIGNOFF),$(wildcard $(LANE_ECO_SIGNOFF)/parasitics/*.spef))
LANE_ECO_SETUP   ?= 5
LANE_ECO_HOLD    ?= 5

$(LANE_DIR)/eco/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/route/digest_lane.odb flow/lane/eco.tcl flow/lane/fastroute.tcl $(LANE_ECO_SPEF),$(LANE_ECO_SETUP) $(LANE_ECO_HOLD))

$(LANE_DIR)/eco/digest_lane.odb: $(LANE_DIR)/eco/inputs.sha256 $(LANE_DIR)/route/digest_lane.odb
	@echo "timing ECO on the routed digest_lane, log in $(@D)/eco.log"
	@mkdir -p $(@D)
	@LANE_LIBS_SLOW='$(LANE_LIBS_SLOW)' LANE_LIBS_FAST='$(LANE_LIBS_FAST)' LANE_DONT_USE='$(LAYOUT_DONT_USE)' \
	  LANE_DB=$(LANE_DIR)/route/digest_lane.odb PROJECT_SDC=$(LANE_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(if $(LANE_ECO_SPEF),ECO_SPEF_SLOW=$(filter %slow.spef %SS.spef,$(LANE_ECO_SPEF)) ECO_SPEF_FAST=$(filter %fast.spef %FF.spef,$(LANE_ECO_SPEF))) \
	  ECO_SETUP_MARGIN=$(LANE_ECO_SETUP) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD) \
	  ECO_DRC_REPORT=$(@D)/drc.rpt ECO_SPEF=$(@D)/routed.spef ECO_DB=$@.new \
	  $(PNR_RUN) flow/lane/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep "^eco:" $(@D)/eco.log
	@python3 flow/lane/route_check.py detailed $(@D)/eco.log
	@mv $@.new $@
	@cp $(LANE_DIR)/route/digest_lane.sdc $(@D)/digest_lane.sdc
	@rm -f $(@D)/digest_lane.spef
	$(call lane_report,$(@D),extracted,write)

.PHONY: lane-eco
lane-eco: $(LANE_DIR)/eco/digest_lane.odb
	$(MAKE) --no-print-directory lane-final LANE_FINAL_SOURCE=eco

# =============================================================================
# Final
# =============================================================================
# The stock final step writes the database and the DEF before it extracts.
# The GDS merge is KLayout's.

LANE_FINAL_SOURCE ?= route

$(LANE_DIR)/final/inputs.sha256: | $(LANE_DIR)/$(LANE_FINAL_SOURCE)/digest_lane.odb
$(LANE_DIR)/final/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/$(LANE_FINAL_SOURCE)/digest_lane.odb $(LANE_CONFIG),$(LANE_FINAL_SOURCE))

$(LANE_DIR)/final/digest_lane.odb: $(LANE_DIR)/final/inputs.sha256 $(LANE_DIR)/$(LANE_FINAL_SOURCE)/digest_lane.odb
	@echo "final lane from $(LANE_FINAL_SOURCE), log in $(LANE_FLOW)/final.log"
	@rm -f $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_*
	@cp $(LANE_DIR)/$(LANE_FINAL_SOURCE)/digest_lane.odb $(LANE_RESULTS)/5_2_route.odb
	@cp $(LANE_DIR)/$(LANE_FINAL_SOURCE)/digest_lane.sdc $(LANE_RESULTS)/5_1_grt.sdc
	$(call lane_flow_step,do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(LANE_FLOW)/final.log)
	$(call lane_flow_step,do-gds,$(LANE_FLOW)/gds.log)
	@mkdir -p $(@D)
	@cp $(LANE_RESULTS)/6_final.def $(@D)/digest_lane.def
	@cp $(LANE_RESULTS)/6_final.gds $(@D)/digest_lane.gds
	@cp $(LANE_RESULTS)/6_final.v $(@D)/digest_lane.v
	@cp $(LANE_RESULTS)/6_final.sdc $(@D)/digest_lane.sdc
	@cp $(LANE_RESULTS)/6_final.spef $(@D)/digest_lane.spef
	@cp $(LANE_RESULTS)/6_final.odb $@
	$(call lane_report,$(@D),extracted,)
	$(call lane_picture,$(@D)/digest_lane.def,$(@D)/digest_lane.png)

.PHONY: lane-final
lane-final: $(LANE_DIR)/final/digest_lane.odb

# =============================================================================
# Views
# =============================================================================
# LEF and one Liberty file for each corner, each corner in a session of its
# own, because with several loaded every view would take the slow
# clock-to-output. The constraints are read without port drivers, which the
# timing model would otherwise count into every arc. The supply straps of the
# LEF are cut at the M5 pitch, where the lane's grid feeds them, because the
# top's drop analysis draws a block's current at the middle of each pin
# rectangle. CI writes the views from the placed lane (LANE_VIEW_STAGE=place).

LANE_ABSTRACT   := $(LANE_DIR)/abstract
LANE_CORNERS    := SS TT FF
LANE_VIEW_STAGE ?= final

$(LANE_ABSTRACT)/inputs.sha256: | $(LANE_DIR)/$(LANE_VIEW_STAGE)/digest_lane.odb
$(LANE_ABSTRACT)/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/$(LANE_VIEW_STAGE)/digest_lane.odb $(LANE_SDC) flow/lane/abstract.tcl flow/lane/layer_rc.tcl flow/lane/supply_pieces.py,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(LANE_VIEW_STAGE))

# $(1) stage folder, $(2) parasitics
define lane_views
	@mkdir -p $(@D)
	@$(foreach corner,$(LANE_CORNERS),\
	  LANE_DB=$(1)/digest_lane.odb LANE_LIBS='$(CELL_LIBS_$(corner)) $(MACRO_LIBS)' \
	  PROJECT_SDC=$(LANE_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
	  LANE_PARASITICS=$(2) LANE_SPEF=$(1)/digest_lane.spef \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_LIB=$(@D)/digest_lane_$(corner).lib \
	  ABSTRACT_CLOCK=$(@D)/digest_lane_$(corner).clock \
	  ABSTRACT_ARRIVALS=$(@D)/digest_lane_$(corner).arrivals \
	  $(if $(filter SS,$(corner)),ABSTRACT_LEF=$@) \
	  $(PNR_RUN) flow/lane/abstract.tcl > $(@D)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/abstract_$(corner).log; exit 1; };)
	@python3 flow/lane/supply_pieces.py $@ 5.4 M6
	@ls $(@D)/digest_lane.lef $(@D)/digest_lane_*.lib
endef

$(LANE_ABSTRACT)/digest_lane.lef: $(LANE_ABSTRACT)/inputs.sha256 $(LANE_DIR)/$(LANE_VIEW_STAGE)/digest_lane.odb
	@echo "views of digest_lane from $(LANE_VIEW_STAGE) at $(LANE_CORNERS)"
	$(call lane_views,$(LANE_DIR)/$(LANE_VIEW_STAGE),$(if $(filter place,$(LANE_VIEW_STAGE)),placement,extracted))

.PHONY: lane-views lane-abstract
lane-views: $(LANE_ABSTRACT)/digest_lane.lef
lane-abstract: lane-views

# =============================================================================
# Checks
# =============================================================================

.PHONY: lane-check
lane-check: $(LANE_DIR)/place/digest_lane.odb
	@python3 scripts/check_floorplan.py --level lane \
	  --def $(LANE_DIR)/place/digest_lane.def --floorplan $(LANE_DIR)/floorplan/digest_lane.def \
	  --lef $(LANE_VIEWS)
