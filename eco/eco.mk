# -----------------------------------------------------------------------------
# eco.mk : functional ECO of the lane on its frozen layout
# -----------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb tests sdc designs model -type f -not -path '*/__pycache__/*')) design.json
ECO_DESIGN  := $(ECO_DIR)/digest_lane.json
ECO_RTL      = $(addprefix $(ECO_TREE)/,$(call rtl_files,$(ECO_TREE)/designs/digest_lane.json))
ECO_SDC     := $(ECO_TREE)/sdc/digest_lane.sdc
ECO_FLOW    := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/digest_lane/base

# Each step is a make call of its own, because the list of RTL files is read
# from the patched copy, which the step before writes.
.PHONY: eco eco-tree eco-layout eco-final eco-signoff
ifeq ($(ECO_PATCHES),)
eco:
	@echo "eco/ holds no patch, so the frozen lane stands"
else
eco:
	$(MAKE) eco-tree
	$(MAKE) eco-synth
	$(MAKE) eco-final
endif

# =============================================================================
# Patched copy
# =============================================================================
# The frozen RTL, testbenches, tests, constraints and model are copied, and
# every patch in eco/ is applied to the copy in the order of its name.

$(ECO_DIR)/tree.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_DESIGN): $(ECO_DIR)/tree.sha256
	@echo "copy of the frozen sources with $(words $(ECO_PATCHES)) patches in $(ECO_TREE)"
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_TREE) -i $$patch || exit 1; done
	@python3 eco/design_copy.py $(ECO_TREE)/designs/digest_lane.json --tree $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN)

# =============================================================================
# Netlist change on the frozen layout
# =============================================================================
# Where the new netlist computes another function at a register, clock gate,
# macro or port, the gates of the new function are added to the frozen final
# database, reusing every net of the layout that already carries a part of
# it, and the gates that fed only the old function are removed. Nothing else
# is placed or routed again.

ECO_START := $(LANE_DIR)/final/digest_lane.odb

$(ECO_DIR)/route/inputs.sha256: FORCE
	$(call stamp,$(ECO_START) $(LANE_DIR)/final/digest_lane.v $(LANE_SYNTH)/digest_lane.v $(ECO_DIR)/synth/digest_lane.v \
	  eco/netlist_diff.py eco/lane_change.tcl flow/lane/fastroute.tcl,$(SYNTH_LIBS_SS))

$(ECO_DIR)/route/digest_lane.odb: $(ECO_DIR)/route/inputs.sha256
	@echo "netlist change on the frozen lane, log in $(@D)/change.log"
	@mkdir -p $(@D)
	@python3 eco/netlist_diff.py --frozen $(LANE_SYNTH)/digest_lane.v --changed $(ECO_DIR)/synth/digest_lane.v \
	  --layout $(LANE_DIR)/final/digest_lane.v --lib $(SYNTH_LIBS_SS) --out $(@D)/change.tcl | tee $(@D)/diff.log
	@ECO_START_DB=$(ECO_START) ECO_CHANGE=$(@D)/change.tcl ECO_DB=$@.new ECO_DRC_REPORT=$(@D)/drc.rpt \
	  LANE_FASTROUTE=flow/lane/fastroute.tcl \
	  $(PNR_RUN) eco/lane_change.tcl > $(@D)/change.log 2>&1 || { tail -20 $(@D)/change.log; exit 1; }
	@grep "^eco_change:" $(@D)/change.log
	@if grep -q "nets to route again" $(@D)/change.log; then \
	  python3 flow/lane/route_check.py detailed $(@D)/change.log; fi
	@mv $@.new $@
	@cp $(LANE_DIR)/final/digest_lane.sdc $(@D)/digest_lane.sdc

eco-layout: $(ECO_DIR)/route/digest_lane.odb

# =============================================================================
# Final
# =============================================================================
# The same final steps as the frozen lane, in a flow folder of their own.

ECO_FLOW_MAKE = $(LANE_FLOW_MAKE) WORK_HOME=$(abspath $(ECO_FLOW)) \
                LANE_OUTLINE=$(abspath $(LANE_DIR)/floorplan/outline.mk) \
                LANE_NETLIST=$(abspath $(ECO_DIR)/synth/digest_lane.v)

$(ECO_DIR)/final/digest_lane.def: $(ECO_DIR)/route/digest_lane.odb
	@echo "final ECO lane, log in $(ECO_FLOW)/final.log"
	@rm -rf $(ECO_FLOW)
	@mkdir -p $(ECO_RESULTS) $(@D)
	@cp $< $(ECO_RESULTS)/5_2_route.odb
	@cp $(ECO_DIR)/route/digest_lane.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@$(ECO_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish > $(ECO_FLOW)/final.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(ECO_FLOW)/final.log || tail -20 $(ECO_FLOW)/final.log; exit 1; }
	@$(ECO_FLOW_MAKE) do-gds > $(ECO_FLOW)/gds.log 2>&1 \
	  || { grep -B5 -m1 "Error\|ERROR" $(ECO_FLOW)/gds.log || tail -20 $(ECO_FLOW)/gds.log; exit 1; }
	@$(foreach suffix,odb gds v sdc spef,cp $(ECO_RESULTS)/6_final.$(suffix) $(@D)/digest_lane.$(suffix);)
	@cp $(ECO_RESULTS)/6_final.def $@

eco-final: $(ECO_DIR)/final/digest_lane.def

# =============================================================================
# Sign-off
# =============================================================================

eco-signoff:
	signoff run signoff/digest_lane_functional.toml -D eco=$(ECO_DIR) -D frozen=$(LANE_DIR) --out $(SIGNOFF_DIR)/digest_lane_functional
