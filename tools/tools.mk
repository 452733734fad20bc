# -----------------------------------------------------------------------------
# tools.mk : command lines of the team's synthesis, layout and proof tools
# -----------------------------------------------------------------------------

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck
POPPY   := poppy

# =============================================================================
# Layout
# =============================================================================
# The stock flow runs on laypnr in place of openroad. A laypnr database can't
# be read by openroad, so layouts leave the flow as DEF.

PNR_EXE := $(LAYPNR)
PNR_RUN := $(LAYPNR) -no_init -no_splash -threads $(NUM_CORES) -exit

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# Sign-off holds clock edges at the registers to 60 ps at TT, and the leaves
# aim at 4/5 of the -max_sink_slew given at SS, which leaves that some room.
LANE_PNR_ARGS := CTS_TOOL_ARGS='-max_skew 30 -max_sink_slew 60'

# =============================================================================
# Simulation
# =============================================================================
# Four-state simulation of RTL and netlists. The kit's cell models carry
# timing checks, which a zero-delay netlist run must leave off.

SIM_FOURSTATE := $(POPPY) sim -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES)

# =============================================================================
# Synthesis
# =============================================================================
# An SDC line that gatesyn can't run, or a name that matches nothing, is
# only a warning (SDC-002), so the run is failed on any such warning.

# $(1) top, $(2) output folder, $(3) RTL files, $(4) SDC, $(5) black boxes
define synthesize
	@echo "synthesis of $(1) in $(2)"
	@rm -rf $(2)/stages
	@mkdir -p $(2)
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_CELL_LIBS='$(SYNTH_LIBS_SS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@! grep 'SDC-002' $(2)/synth.log || { echo "synthesis of $(1): constraints not applied"; exit 1; }
	@cp $(4) $(2)/$(1).sdc
	@python3 flow/common/synth_figures.py $(2) | tee $(2)/figures.txt
endef

$(LANE_SYNTH)/digest_lane.v: $(LANE_SYNTH)/inputs.sha256
	$(call synthesize,digest_lane,$(LANE_SYNTH),$(LANE_RTL),$(LANE_SDC),)

# Area of each unit, from a quick build that keeps the hierarchy. The lane's
# floorplan shares its logic columns out by it.
$(LANE_SYNTH)/units.txt: $(LANE_SYNTH)/inputs.sha256
	@echo "unit areas of digest_lane"
	@mkdir -p $(@D)/units
	@$(GATESYN) --top digest_lane $(addprefix --lib ,$(SYNTH_LIBS_SS) $(MACRO_LIBS)) \
	  $(foreach p,$(DONT_USE),--dont-use '$(p)') --sdc $(LANE_SDC) --sdc-dir /opt/signoff \
	  --hierarchical --effort low --threads $(NUM_CORES) --stat $@ $(LANE_RTL) \
	  > $(@D)/units/synth.log 2>&1 || { tail -20 $(@D)/units/synth.log; exit 1; }

$(CLUSTER_SYNTH)/digest_cluster.v: $(CLUSTER_SYNTH)/inputs.sha256
	$(call synthesize,digest_cluster,$(CLUSTER_SYNTH),$(CLUSTER_RTL),$(CLUSTER_SDC),digest_lane)

# Lane size against BYTES_PER_CYCLE, each from a private copy of the package
SWEEP_DIR   := $(BUILD)/synth/bytes_per_cycle
SWEEP_SIZES := 3 4 5 6

$(SWEEP_DIR)/%/digest_lane.v: FORCE
	@mkdir -p $(@D)
	@sed 's/\(BYTES_PER_CYCLE *= *\)[0-9]*/\1$*/' rtl/digest_pkg.sv > $(@D)/digest_pkg.sv
	$(call synthesize,digest_lane,$(@D),$(subst rtl/digest_pkg.sv,$(@D)/digest_pkg.sv,$(LANE_RTL)),$(LANE_SDC),)

.PHONY: synth-sweep
synth-sweep: $(foreach n,$(SWEEP_SIZES),$(SWEEP_DIR)/$(n)/digest_lane.v)
	@for n in $(SWEEP_SIZES); do echo "BYTES_PER_CYCLE $$n: $$(head -1 $(SWEEP_DIR)/$$n/figures.txt)"; done

# =============================================================================
# Equivalence
# =============================================================================
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level down. The scan outputs
# leave the reference and a copy of the netlist, and scan_en is held at 0.
# With two clocks the control rule is off, so glitches and crossings are left
# to the crossing checks of sign-off. Where the reference holds an x (a read
# past the end of an array), any value of the netlist may stand for it. Both
# resets are held low for four cycles first, because registers compare only
# from reset on, and the lane captures each reset in a flop at its pin.

LANE_EQ      := $(LANE_DIR)/eqcheck
LANE_EQ_JOB  := $(LANE_EQ)/job.yaml
EQ_LIBS       = $(CELL_LIBS_SS) $(MACRO_LIBS)
empty        :=
space        := $(empty) $(empty)
comma        := ,
yaml_list     = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

$(LANE_EQ)/inputs.sha256: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_DIR)/place/digest_lane.v $(LANE_SYNTH)/digest_lane.v,$(EQ_LIBS))

$(LANE_EQ)/pass: $(LANE_EQ)/inputs.sha256 $(LANE_DIR)/place/digest_lane.odb
	@echo "equivalence of the placed lane netlist to the RTL"
	@rm -rf $(LANE_EQ)/in $(LANE_EQ)/out $@
	@mkdir -p $(LANE_EQ)/in $(LANE_EQ)/out
	@$(GATESYN) ref --top digest_lane $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(LANE_EQ)/in/ref.findings --threads $(NUM_CORES) -o $(LANE_EQ)/in/ref.v $(LANE_RTL) \
	  > $(LANE_EQ)/ref.log 2>&1 || { tail -20 $(LANE_EQ)/ref.log; exit 1; }
	@python3 flow/common/drop_port.py $(LANE_DIR)/place/digest_lane.v digest_lane scan_out -o $(LANE_EQ)/in/net.v
	@cp -r $(LANE_SYNTH)/stages $(LANE_EQ)/in/stages
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(LANE_EQ)/in/ref.findings; then \
	  echo dont_care; else echo free; fi > $(LANE_EQ)/in/golden_x
	@{ echo "input_paths:"; \
	  echo "  - [in/ref.v, in/ref.v.boxes]"; \
	  echo "  - [in/net.v, in/ref.v.boxes]"; \
	  echo "verilog_design1_top: digest_lane"; \
	  echo "verilog_design2_top: digest_lane"; \
	  echo "liberty_files: $(call yaml_list,$(EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(LANE_EQ)/in/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: [in/stages]"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/eqcheck.log"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; } > $(LANE_EQ_JOB)
	@cd "$$(realpath $(LANE_EQ))" && $(EQCHECK) --config job.yaml > out/result.txt 2>&1; \
	  status=$$?; tail -5 out/result.txt; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
	@touch $@

.PHONY: lane-equiv
lane-equiv: $(LANE_EQ)/pass

# =============================================================================
# Cluster
# =============================================================================

-include tools/cluster_tools.mk
