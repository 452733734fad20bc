# -----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# -----------------------------------------------------------------------------

CHECKS_DIR   ?= $(BUILD)/checks
CHECK_RUN    := CHECKS_DIR=$(CHECKS_DIR) scripts/checks/run_check.sh
CHECK_PYTHON := cd scripts/checks && python3 -B

# The four-state simulator's command line lives with the tool settings
SIM_FOURSTATE ?=

KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LEFS  := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS  := $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef
LANE_LEF   := $(BUILD)/digest_lane/abstract/digest_lane.lef
MEM_MODELS := rtl/sim/fakeram_256x128.sv rtl/sim/fakeregfile_128x64.sv

check_empty :=
check_space := $(check_empty) $(check_empty)
check_comma := ,
comma_list   = $(subst $(check_space),$(check_comma),$(strip $(1)))

CHECK_LANE_LOGS    ?= $(BUILD)/flow_lane/logs/asap7/digest_lane/base
CHECK_CLUSTER_LOGS ?= $(BUILD)/flow_cluster/logs/asap7/digest_cluster/base

.PHONY: checks check-utilization check-slvt-share check-hold-buffers check-latency check-macros \
        check-xprop check-xprop-netlist check-clock-tree check-flat-timing \
        check-port-budgets check-scan

CHECK_NAMES := utilization slvt_share hold_buffers clock_tree flat_timing port_budgets latency \
               macros xprop xprop_netlist scan

# Every check runs, and the target fails at the end if any of them failed
checks: CHECK_IGNORE := -
checks: $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))
	@for name in $(CHECK_NAMES); do tail -n 1 $(CHECKS_DIR)/$$name.txt; done | tee $(CHECKS_DIR)/verdicts.txt
	@failed=$$(grep -cv ' PASS$$' $(CHECKS_DIR)/verdicts.txt); \
	  if [ "$$failed" -ne 0 ]; then echo "$$failed checks failed"; exit 1; fi

# =============================================================================
# Layout figures
# =============================================================================

check-utilization:
	$(CHECK_IGNORE)@$(CHECK_RUN) utilization 600 $(wildcard $(BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) utilization.py --build $(abspath $(BUILD)) \
	    --level digest_lane=$(call comma_list,$(CELL_LEFS) $(SRAM_LEFS)) \
	    --level digest_cluster=$(call comma_list,$(CELL_LEFS) $(abspath $(LANE_LEF)))'

check-slvt-share:
	$(CHECK_IGNORE)@$(CHECK_RUN) slvt_share 600 $(wildcard $(BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) slvt_share.py --build $(abspath $(BUILD)) --level digest_lane --level digest_cluster'

check-hold-buffers:
	$(CHECK_IGNORE)@$(CHECK_RUN) hold_buffers 600 $(wildcard $(BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) hold_buffers.py --build $(abspath $(BUILD)) \
	    --level digest_lane=$(abspath $(CHECK_LANE_LOGS))=$(call comma_list,$(CELL_LEFS)) \
	    --level digest_cluster=$(abspath $(CHECK_CLUSTER_LOGS))=$(call comma_list,$(CELL_LEFS))'

# =============================================================================
# Simulations
# =============================================================================

LATENCY_RTL ?= $(CLUSTER_RTL) $(MEM_MODELS)

check-latency:
	$(CHECK_IGNORE)@$(CHECK_RUN) latency 1200 $(LATENCY_RTL) tests/latency/latency_tb.sv -- \
	  tests/latency/run.sh $(CHECKS_DIR)/latency $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LATENCY_RTL)

# Write and read-back of each macro wrapper on its model
check-macros:
	$(CHECK_IGNORE)@$(CHECK_RUN) macros 600 $(MEM_MODELS) rtl/ram_256x128.sv rtl/regfile_128x64.sv tests/macros/macro_tb.sv -- \
	  env BUILD=$(BUILD) tests/macros/run.sh

XPROP_RTL ?= $(CLUSTER_RTL) $(MEM_MODELS)

check-xprop:
	$(CHECK_IGNORE)@$(CHECK_RUN) xprop 900 $(XPROP_RTL) tests/xprop/xprop_tb.sv -- \
	  tests/xprop/run.sh xprop $(CHECKS_DIR)/xprop '$(SIM_FOURSTATE)' \
	  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -- $(XPROP_RTL)

# The synthesized netlists, with the kit's cell models and no timing
RVT_MODELS       = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
XPROP_NETLISTS  ?= $(BUILD)/digest_lane/synth/digest_lane.v $(BUILD)/digest_cluster/synth/digest_cluster.v
XPROP_NET_DIR   := $(CHECKS_DIR)/xprop_netlist

check-xprop-netlist:
	@mkdir -p $(XPROP_NET_DIR)
	$(CHECK_IGNORE)@$(CHECK_RUN) xprop_netlist 1800 $(XPROP_NETLISTS) tests/xprop/xprop_tb.sv -- \
	  bash -c 'python3 -B scripts/checks/cell_models.py $(XPROP_NET_DIR)/cells_lvt.v $(RVT_MODELS) && \
	    tests/xprop/run.sh xprop_netlist $(XPROP_NET_DIR) "$(SIM_FOURSTATE)" \
	    $(RVT_MODELS) $(KIT_MODELS)/empty.v $(XPROP_NET_DIR)/cells_lvt.v -- \
	    +nospecify $(MEM_MODELS) $(XPROP_NETLISTS)'

# =============================================================================
# Scan
# =============================================================================
# Lane chains on the lane netlist first, then every cluster chain through the
# cluster netlist and its lanes. Each level's latest stitched netlist is used.

latest_netlist = $(firstword $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage)/$(1).v)))

SCAN_LANE_NETLIST    ?= $(call latest_netlist,digest_lane)
SCAN_CLUSTER_NETLIST ?= $(call latest_netlist,digest_cluster)
SCAN_DIR             := $(CHECKS_DIR)/scan

check-scan:
	$(CHECK_IGNORE)@$(CHECK_RUN) scan 1800 $(SCAN_LANE_NETLIST) $(SCAN_CLUSTER_NETLIST) tests/scan/scan_tb.sv -- \
	  bash -c 'export LANE_STITCH_LOGS=$(CHECK_LANE_LOGS) CLUSTER_STITCH_LOGS=$(CHECK_CLUSTER_LOGS); \
	    tests/scan/run.sh scan_lane $(SCAN_DIR)/lane "$(SIM_FOURSTATE)" lane "$(SCAN_LANE_NETLIST)" \
	      || { echo "CHECK scan FAIL: lane chains"; exit 1; }; \
	    tests/scan/run.sh scan $(SCAN_DIR)/cluster "$(SIM_FOURSTATE)" cluster "$(SCAN_LANE_NETLIST)" "$(SCAN_CLUSTER_NETLIST)"'

# =============================================================================
# Flat timing
# =============================================================================
# One timer session for each mode and corner feeds the clock, timing and
# budget checks.

TIMER_RUN ?= $(PNR_RUN)
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_DIR  := $(CHECKS_DIR)/flat

flat_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 \
                AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120,$(KIT_LIB)/asap7sc7p5t_$(group).lib.gz)) \
            $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib

# The layout files are read, never made here: a stamp of their sums in
# flat_run.sh decides whether the sessions run again.
FLAT_INPUTS = $(wildcard $(BUILD)/digest_*/place/digest_*.odb $(BUILD)/digest_*/cts/digest_*.odb \
                $(BUILD)/digest_*/route/digest_*.odb $(BUILD)/signoff/digest_*/layout/final.v \
                $(BUILD)/signoff/digest_*/parasitics/*.spef) \
              sdc/digest_cluster.sdc scripts/checks/flat_run.sh scripts/checks/flat_session.tcl \
              scripts/checks/level_parasitics.tcl

# A failed run leaves its reason in failed.txt for the checks to report
.PHONY: flat-data
flat-data:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/failed.txt
	@TIMER_RUN='$(TIMER_RUN)' BUILD=$(BUILD) LIBS_SS='$(call flat_libs,SS)' LIBS_FF='$(call flat_libs,FF)' \
	  LANE_LIB_SS=$(BUILD)/digest_lane/abstract/digest_lane_SS.lib FLAT_INPUTS='$(FLAT_INPUTS)' \
	  timeout 3000 scripts/checks/flat_run.sh $(FLAT_DIR) > $(FLAT_DIR)/run.log 2>&1 \
	  || { echo "sessions ended with status $$?"; tail -n 3 $(FLAT_DIR)/run.log; } > $(FLAT_DIR)/failed.txt

flat_check = bash -c '$(CHECK_PYTHON) $(1)'

check-clock-tree: flat-data
	$(CHECK_IGNORE)@$(CHECK_RUN) clock_tree 3600 $(FLAT_INPUTS) -- \
	  $(call flat_check,clock_tree.py --data $(abspath $(FLAT_DIR)))

check-flat-timing: flat-data
	$(CHECK_IGNORE)@$(CHECK_RUN) flat_timing 3600 $(FLAT_INPUTS) -- \
	  $(call flat_check,flat_timing.py --data $(abspath $(FLAT_DIR)))

check-port-budgets: flat-data
	$(CHECK_IGNORE)@$(CHECK_RUN) port_budgets 3600 $(FLAT_INPUTS) sdc/digest_lane.sdc -- \
	  $(call flat_check,port_budgets.py --data $(abspath $(FLAT_DIR)) --sdc $(abspath sdc/digest_lane.sdc))
