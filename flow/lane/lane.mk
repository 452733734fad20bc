# -----------------------------------------------------------------------------
# lane.mk : lane flow from the synthesized netlist through placement
# -----------------------------------------------------------------------------

LANE_FLOW    := $(BUILD)/flow_lane
LANE_RESULTS := $(LANE_FLOW)/results/asap7/digest_lane/base
LANE_OUTLINE := $(LANE_FLOW)/outline.mk
LANE_CONFIG  := flow/lane/config.mk

LANE_SCRIPTS := $(LANE_CONFIG) flow/lane/outline.py flow/lane/macros.tcl flow/lane/pins.tcl \
                flow/lane/pdn.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
                flow/lane/place_repair.tcl flow/common/supply_check.tcl

# The platform sets DONT_USE_CELLS outright, so it is given on the command line.
LANE_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
                 WORK_HOME=$(abspath $(LANE_FLOW)) \
                 LANE_OUTLINE=$(abspath $(LANE_OUTLINE)) \
                 LANE_NETLIST=$(abspath $(LANE_SYNTH)/digest_lane.v) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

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
# Abstract
# =============================================================================
# The views come from the placed lane until the routed one exists. They are
# written from a copy of the SDC without set_driving_cell, because the timing
# model would count the clock port's driver into every arc.

LANE_ABSTRACT := $(LANE_DIR)/abstract
LANE_CORNERS  := SS TT FF

$(LANE_ABSTRACT)/inputs.sha256: FORCE
	$(call stamp,$(LANE_DIR)/place/digest_lane.odb $(LANE_SDC) flow/lane/abstract.tcl,$(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF))

$(LANE_ABSTRACT)/digest_lane.lef: $(LANE_ABSTRACT)/inputs.sha256 $(LANE_DIR)/place/digest_lane.odb
	@echo "abstract of digest_lane at $(LANE_CORNERS)"
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(LANE_SDC) > $(@D)/digest_lane.sdc
	@$(foreach corner,$(LANE_CORNERS),\
	  LANE_DB=$(LANE_DIR)/place/digest_lane.odb LANE_LIBS='$(CELL_LIBS_$(corner)) $(MACRO_LIBS)' \
	  ABSTRACT_SDC=$(@D)/digest_lane.sdc ABSTRACT_CORNER=$(corner) ABSTRACT_LIB=$(@D)/digest_lane_$(corner).lib \
	  $(if $(filter SS,$(corner)),ABSTRACT_LEF=$@) \
	  $(PNR_RUN) flow/lane/abstract.tcl > $(@D)/abstract_$(corner).log || exit 1;)
	@ls $(@D)/digest_lane.lef $(@D)/digest_lane_*.lib

.PHONY: lane-abstract
lane-abstract: $(LANE_ABSTRACT)/digest_lane.lef

# =============================================================================
# Checks
# =============================================================================

.PHONY: lane-check
lane-check: $(LANE_DIR)/place/digest_lane.odb
	@python3 scripts/check_floorplan.py --level lane \
	  --def $(LANE_DIR)/place/digest_lane.def --floorplan $(LANE_DIR)/floorplan/digest_lane.def \
	  --lef $(LANE_VIEWS)
