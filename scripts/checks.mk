# -----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# -----------------------------------------------------------------------------

CHECKS_DIR   ?= $(BUILD)/checks
CHECK_RUN    := CHECKS_DIR=$(CHECKS_DIR) scripts/checks/run_check.sh
CHECK_PYTHON := cd scripts/checks && python3 -B

# The four-state simulator's command line lives with the tool settings
SIM_FOURSTATE ?=

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LANE_LEF   := $(BUILD)/digest_lane/abstract/digest_lane.lef
MEM_MODELS := rtl/sim/fakeram_256x128.sv rtl/sim/fakeregfile_128x64.sv

# Layout figures read the build folder, and each level's simulations its
# latest netlist
CHECK_BUILD   ?= $(BUILD)
latest_netlist = $(firstword $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage)/$(1).v)))

check_empty :=
check_space := $(check_empty) $(check_empty)
check_comma := ,
comma_list   = $(subst $(check_space),$(check_comma),$(strip $(1)))

CHECK_LANE_LOGS    ?= $(BUILD)/flow_lane/logs/asap7/digest_lane/base
CHECK_CLUSTER_LOGS ?= $(BUILD)/flow_cluster/logs/asap7/digest_cluster/base

# The cluster's routed ECO stage logs its own hold inserts
CHECK_CLUSTER_ECO_LOGS ?= $(dir $(wildcard $(BUILD)/digest_cluster/eco/eco.log))

.PHONY: checks check-utilization check-slvt-share check-hold-buffers check-latency check-macros \
        check-xprop check-xprop-netlist check-clock-tree check-flat-timing \
        check-port-budgets check-port-classes check-scan check-selftest

CHECK_NAMES := utilization slvt_share hold_buffers clock_tree flat_timing port_budgets port_classes \
               latency macros xprop xprop_netlist scan

# Every check runs, and the target fails at the end if any of them failed
checks: CHECK_IGNORE := -
checks: $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))
	@for name in $(CHECK_NAMES); do \
	  if [ -f $(CHECKS_DIR)/$$name.txt ]; then tail -n 1 $(CHECKS_DIR)/$$name.txt; \
	  else echo "CHECK $$name FAIL: no report"; fi; \
	done | tee $(CHECKS_DIR)/verdicts.txt
	@failed=$$(grep -cv ' PASS$$' $(CHECKS_DIR)/verdicts.txt); \
	  if [ "$$failed" -ne 0 ]; then echo "$$failed checks failed"; exit 1; fi

# =============================================================================
# Layout figures
# =============================================================================

check-utilization:
	$(CHECK_IGNORE)@$(CHECK_RUN) utilization 600 $(wildcard $(CHECK_BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) utilization.py --build $(abspath $(CHECK_BUILD)) \
	    --level digest_lane=$(call comma_list,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --level digest_cluster=$(call comma_list,$(CELL_LEFS) $(abspath $(LANE_LEF)))'

check-slvt-share:
	$(CHECK_IGNORE)@$(CHECK_RUN) slvt_share 600 $(wildcard $(CHECK_BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) slvt_share.py --build $(abspath $(CHECK_BUILD)) --level digest_lane --level digest_cluster'

check-hold-buffers:
	$(CHECK_IGNORE)@$(CHECK_RUN) hold_buffers 600 $(wildcard $(CHECK_BUILD)/digest_*/*/digest_*.def) -- \
	  bash -c '$(CHECK_PYTHON) hold_buffers.py --build $(abspath $(CHECK_BUILD)) \
	    --level digest_lane=$(abspath $(CHECK_LANE_LOGS))=$(call comma_list,$(CELL_LEFS)) \
	    --level digest_cluster=$(call comma_list,$(abspath $(CHECK_CLUSTER_LOGS) $(CHECK_CLUSTER_ECO_LOGS)))=$(call comma_list,$(CELL_LEFS))'

# =============================================================================
# Simulations
# =============================================================================

LATENCY_RTL ?= $(CLUSTER_RTL) $(MEM_MODELS)

check-latency:
	$(CHECK_IGNORE)@$(CHECK_RUN) latency 1200 $(LATENCY_RTL) tests/latency/latency_tb.sv -- \
	  env CHECK_THREADS=$(NUM_CORES) tests/latency/run.sh $(CHECKS_DIR)/latency \
	  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LATENCY_RTL)

# Write and read-back of each macro wrapper on its model
MACRO_MODEL_DIR ?= rtl/sim

check-macros:
	$(CHECK_IGNORE)@$(CHECK_RUN) macros 600 $(addprefix $(MACRO_MODEL_DIR)/,$(notdir $(MEM_MODELS))) \
	  rtl/ram_256x128.sv rtl/regfile_128x64.sv tests/macros/macro_tb.sv -- \
	  env BUILD=$(CHECKS_DIR) MACRO_MODELS=$(MACRO_MODEL_DIR) CHECK_THREADS=$(NUM_CORES) tests/macros/run.sh

XPROP_RTL ?= $(CLUSTER_RTL) $(MEM_MODELS)

check-xprop:
	$(CHECK_IGNORE)@$(CHECK_RUN) xprop 900 $(XPROP_RTL) tests/xprop/xprop_tb.sv -- \
	  tests/xprop/run.sh xprop $(CHECKS_DIR)/xprop '$(SIM_FOURSTATE)' \
	  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -- $(XPROP_RTL)

# The latest netlists, with the kit's cell models and no timing
RVT_MODELS       = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
XPROP_NETLISTS  ?= $(call latest_netlist,digest_lane) $(call latest_netlist,digest_cluster)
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
# cluster netlist and its lanes. Each level's latest stitched netlist is used
# unless the netlists are given (revision 2 names its own). The cluster run
# takes the same lane netlist, so both levels are of one revision.

SCAN_LANE_NETLIST    ?= $(call latest_netlist,digest_lane)
SCAN_CLUSTER_NETLIST ?= $(call latest_netlist,digest_cluster)
SCAN_LANE_LOGS       ?= $(CHECK_LANE_LOGS)
SCAN_CLUSTER_LOGS    ?= $(CHECK_CLUSTER_LOGS)
SCAN_UNSCANNED       ?= tests/scan/unscanned.txt
SCAN_DIR             := $(CHECKS_DIR)/scan

check-scan:
	$(CHECK_IGNORE)@$(CHECK_RUN) scan 1800 $(SCAN_LANE_NETLIST) $(SCAN_CLUSTER_NETLIST) $(SCAN_UNSCANNED) tests/scan/scan_tb.sv -- \
	  bash -c 'export LANE_STITCH_LOGS=$(SCAN_LANE_LOGS) CLUSTER_STITCH_LOGS=$(SCAN_CLUSTER_LOGS) SCAN_UNSCANNED=$(SCAN_UNSCANNED); \
	    tests/scan/run.sh scan_lane $(SCAN_DIR)/lane "$(SIM_FOURSTATE)" lane "$(SCAN_LANE_NETLIST)" \
	      || { echo "CHECK scan FAIL: lane chains"; exit 1; }; \
	    tests/scan/run.sh scan $(SCAN_DIR)/cluster "$(SIM_FOURSTATE)" cluster "$(SCAN_LANE_NETLIST)" "$(SCAN_CLUSTER_NETLIST)"'

# =============================================================================
# Flat timing
# =============================================================================
# One timer session for each mode and corner feeds the clock, timing and
# budget checks.

TIMER_RUN ?= $(PNR_RUN)
FLAT_DIR  := $(CHECKS_DIR)/flat

# The layout files are read, never made here: a stamp of their sums in
# flat_run.sh decides whether the sessions run again.
FLAT_INPUTS = $(wildcard $(foreach stage,place cts route final,$(BUILD)/digest_*/$(stage)/digest_*.odb) \
                $(foreach stage,route final,$(BUILD)/digest_*/$(stage)/digest_*.v $(BUILD)/digest_*/$(stage)/digest_*.spef) \
                $(BUILD)/signoff/digest_*/layout/final.v $(BUILD)/signoff/digest_*/parasitics/*.spef) \
              sdc/digest_cluster.sdc scripts/checks/flat_run.sh scripts/checks/flat_session.tcl \
              scripts/checks/level_parasitics.tcl

# A failed run leaves its reason in failed.txt for the checks to report
.PHONY: flat-data
flat-data:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/failed.txt
	@TIMER_RUN='$(TIMER_RUN)' BUILD=$(BUILD) LIBS_SS='$(CELL_LIBS_SS) $(MACRO_LIBS)' LIBS_FF='$(CELL_LIBS_FF) $(MACRO_LIBS)' \
	  LANE_LIB_SS=$(BUILD)/digest_lane/abstract/digest_lane_SS.lib FLAT_INPUTS='$(FLAT_INPUTS)' \
	  timeout 3000 scripts/checks/flat_run.sh $(FLAT_DIR) > $(FLAT_DIR)/run.log 2>&1 \
	  || { echo "sessions ended with status $$?"; tail -n 3 $(FLAT_DIR)/run.log; } > $(FLAT_DIR)/failed.txt

flat_check     = bash -c '$(CHECK_PYTHON) $(1)'
FLAT_SESSIONS ?= flat-data
FLAT_DATA     ?= $(FLAT_DIR)

check-clock-tree: $(FLAT_SESSIONS)
	$(CHECK_IGNORE)@$(CHECK_RUN) clock_tree 3600 $(FLAT_INPUTS) -- \
	  $(call flat_check,clock_tree.py --data $(abspath $(FLAT_DATA)))

check-flat-timing: $(FLAT_SESSIONS)
	$(CHECK_IGNORE)@$(CHECK_RUN) flat_timing 3600 $(FLAT_INPUTS) -- \
	  $(call flat_check,flat_timing.py --data $(abspath $(FLAT_DATA)))

# The self-test gives a spoiled copy of the lane constraints
PORT_BUDGET_SDC ?= sdc/digest_lane.sdc

check-port-budgets: $(FLAT_SESSIONS)
	$(CHECK_IGNORE)@$(CHECK_RUN) port_budgets 3600 $(FLAT_INPUTS) $(PORT_BUDGET_SDC) -- \
	  $(call flat_check,port_budgets.py --data $(abspath $(FLAT_DATA)) --sdc $(abspath $(PORT_BUDGET_SDC)))

# =============================================================================
# Port classes
# =============================================================================
# Worst slack at each class of cluster port, from the top with the lane views,
# from flat timing and from the cluster's own view in a wrapper. The top and
# the wrapper run in sign-off's timer, because the layout tool's timer takes a
# reference register's early arrival for an output's setup check where
# sign-off takes the late one, 52 ps apart at in_credit. The flat sessions run
# in sta, which keeps each lane netlist under its instance for read_spef -path.
# Sessions run side by side on one thread each, a flat one in about 5 GB.

PORT_CLASSES_DIR        ?= $(CHECKS_DIR)/port_classes
PORT_CLASSES_VIEWS      ?= $(BUILD)/digest_cluster/views
PORT_CLASSES_TOP_TIMER  ?= openroad -no_init -no_splash -threads 1 -exit
PORT_CLASSES_FLAT_TIMER ?= sta -no_init -no_splash -threads 1 -exit

.PHONY: check-port-classes port-classes
port-classes: check-port-classes
check-port-classes:
	$(CHECK_IGNORE)@$(CHECK_RUN) port_classes 10800 $(CLUSTER_SDC) $(wildcard $(PORT_CLASSES_VIEWS)/digest_cluster_*.lib) -- \
	  python3 -B scripts/port_classes.py --build $(BUILD) --views $(PORT_CLASSES_VIEWS) --out $(PORT_CLASSES_DIR) \
	  --jobs $(NUM_CORES) --top-timer '$(PORT_CLASSES_TOP_TIMER)' --flat-timer '$(PORT_CLASSES_FLAT_TIMER)' \
	  --libs-SS '$(CELL_LIBS_SS) $(MACRO_LIBS)' --libs-TT '$(CELL_LIBS_TT) $(MACRO_LIBS)' \
	  --libs-FF '$(CELL_LIBS_FF) $(MACRO_LIBS)' --lefs '$(VIEW_TECH_LEF) $(CELL_LEFS)' --sdc $(CLUSTER_SDC)

# =============================================================================
# Insertion delay table
# =============================================================================
# The integration notes include doc/insertion_delay.rst, written from the
# clock-tree check's report.

.PHONY: insertion-table
insertion-table: check-clock-tree
	python3 -B scripts/insertion_table.py --report $(CHECKS_DIR)/clock_tree.txt --output doc/insertion_delay.rst

# =============================================================================
# Spare-cell table
# =============================================================================
# The integration notes include doc/spare_cells.rst, written from the final
# DEF of each level.

.PHONY: spare-table
spare-table:
	python3 -B scripts/spare_table.py \
	  --level digest_lane=$(BUILD)/digest_lane/final/digest_lane.def \
	  --level digest_cluster=$(BUILD)/digest_cluster/final/digest_cluster.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --output doc/spare_cells.rst

# =============================================================================
# Self-test
# =============================================================================
# Each check once more, on a corrupted copy of its input, where it must fail.
# Runs outside the checks target, after it has made the flat sessions.

check-selftest:
	$(CHECK_IGNORE)@$(CHECK_RUN) selftest 7200 scripts/checks/selftest.sh scripts/checks/bad_inputs.py scripts/checks/view_two_corners.tcl -- \
	  env MAKE='$(MAKE)' BUILD=$(BUILD) CHECKS_DIR=$(CHECKS_DIR) CLUSTER_RTL='$(CLUSTER_RTL)' \
	  PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(ASAP7_DIR) VIEW_LIBS_SLOW='$(call CLUSTER_VIEW_LIBS,SS)' \
	  VIEW_LIBS_FAST='$(call CLUSTER_VIEW_LIBS,FF)' scripts/checks/selftest.sh
