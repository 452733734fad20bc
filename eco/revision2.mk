# -----------------------------------------------------------------------------
# revision2.mk : revision 2 sources, model and bench
# -----------------------------------------------------------------------------

# The patches stand in a folder of their own, because eco/*.patch is taken by
# the functional ECO of the lane.
REV2_DIR     := $(BUILD)/rev2
REV2_TREE    := $(REV2_DIR)/tree
REV2_PATCHES := $(sort $(wildcard eco/revision2/*.patch))

.PHONY: rev2-tree rev2-model rev2-bench rev2-synth

# =============================================================================
# Patched copy
# =============================================================================
# The same sources as the functional ECO's copy, with every patch of
# eco/revision2 applied in the order of its name.

$(REV2_DIR)/tree.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(REV2_PATCHES),)

$(REV2_DIR)/tree.done: $(REV2_DIR)/tree.sha256
	@echo "revision 2 copy with $(words $(REV2_PATCHES)) patches in $(REV2_TREE)"
	@rm -rf $(REV2_TREE) $@
	@mkdir -p $(REV2_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(REV2_TREE)
	@for patch in $(abspath $(REV2_PATCHES)); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(REV2_TREE) -i $$patch || exit 1; done
	@python3 eco/design_copy.py $(REV2_TREE)/designs/digest_lane.json --tree $(REV2_TREE) --out $(REV2_DIR)/digest_lane.json
	@python3 eco/design_copy.py $(REV2_TREE)/design.json --tree $(REV2_TREE) --out $(REV2_DIR)/digest_cluster.json
	@touch $@

rev2-tree: $(REV2_DIR)/tree.done

# =============================================================================
# Reference model
# =============================================================================

$(REV2_DIR)/model.pass: $(REV2_DIR)/tree.done
	@rm -f $@
	python3 -m pytest -q -p no:cacheprovider $(REV2_TREE)/model
	@touch $@

rev2-model: $(REV2_DIR)/model.pass

# =============================================================================
# Synthesis
# =============================================================================
# Each level is synthesized with its own script and settings, so that its
# cell count can be set against the frozen level's.

REV2_SYNTH       := $(REV2_DIR)/synth
REV2_LANE_RTL     = $(addprefix $(REV2_TREE)/,$(call rtl_files,$(REV2_TREE)/designs/digest_lane.json))
REV2_CLUSTER_RTL  = $(addprefix $(REV2_TREE)/,$(call rtl_files,$(REV2_TREE)/design.json))

$(REV2_SYNTH)/digest_lane/inputs.sha256: $(REV2_DIR)/tree.done FORCE
	$(call stamp,$(REV2_LANE_RTL) $(REV2_TREE)/$(LANE_SDC) tools/synth.tcl $(MACRO_LIBS),$(SYNTH_LIBS_SS) $(DONT_USE))

$(REV2_SYNTH)/digest_cluster/inputs.sha256: $(REV2_DIR)/tree.done FORCE
	$(call stamp,$(REV2_CLUSTER_RTL) $(REV2_TREE)/$(CLUSTER_SDC) tools/synth.tcl $(MACRO_LIBS),$(SYNTH_LIBS_SS) $(DONT_USE))

$(REV2_SYNTH)/digest_lane/digest_lane.v: $(REV2_SYNTH)/digest_lane/inputs.sha256
	$(call synthesize,digest_lane,$(@D),$(REV2_LANE_RTL),$(REV2_TREE)/$(LANE_SDC),)

$(REV2_SYNTH)/digest_cluster/digest_cluster.v: $(REV2_SYNTH)/digest_cluster/inputs.sha256
	$(call synthesize,digest_cluster,$(@D),$(REV2_CLUSTER_RTL),$(REV2_TREE)/$(CLUSTER_SDC),digest_lane)

rev2-synth: $(REV2_SYNTH)/digest_lane/digest_lane.v $(REV2_SYNTH)/digest_cluster/digest_cluster.v
	@for level in digest_lane digest_cluster; do echo "$$level: $$(head -1 $(REV2_SYNTH)/$$level/figures.txt)"; done

# =============================================================================
# Bench
# =============================================================================
# Every run of the lane and cluster testbenches on the patched copy, as the
# patched design files list them for sign-off. The bench script runs from the
# folder above its own, so a copy of it is put into the tree.

REV2_SIMULATORS ?= both
REV2_FOUR_STATE ?= $(abspath tools/four_state_sim.sh)

# Run names of a design file, each run being one +test= list of cases
design_runs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  assert runs and all(run.startswith("+test=") and " " not in run for run in runs), runs; \
  print(" ".join(run[6:] for run in runs))' $(1)

rev2-bench: $(REV2_DIR)/tree.done
	@mkdir -p $(REV2_TREE)/scripts $(REV2_DIR)/bench
	@cp scripts/run_bench.sh $(REV2_TREE)/scripts/run_bench.sh
	@status=0; \
	  for bench in lane cluster; do \
	    case $$bench in lane) design=digest_lane ;; *) design=digest_cluster ;; esac; \
	    runs=$$($(call design_runs,$(REV2_DIR)/$$design.json)) || exit 1; \
	    BENCH_BUILD=$(abspath $(REV2_DIR)/bench) FOUR_STATE_BENCH=$(REV2_FOUR_STATE) \
	      $(REV2_TREE)/scripts/run_bench.sh $$bench $(REV2_SIMULATORS) $$runs | tee $(REV2_DIR)/bench/$$bench.txt || status=1; \
	  done; \
	  exit $$status

# =============================================================================
# Bench on the netlists
# =============================================================================
# Revision 2's lane cases on the lane netlist after the metal-only change, and
# its IDENT and LEVEL cases on the cluster netlist, which takes the same lane
# netlist for its eight lanes. Both run in the four-state simulator from X,
# with the kit's cell models and no timing. The testbenches, package and
# memory models come from REV2_NETLIST_SOURCES, so that another revision's
# bench can be run on another revision's netlists.

REV2_NETLIST_LANE         ?= $(REV2_DIR)/digest_lane/final/digest_lane.v
REV2_NETLIST_CLUSTER      ?= $(REV2_DIR)/digest_cluster/final/digest_cluster.v
REV2_NETLIST_SOURCES      ?= $(REV2_TREE)
REV2_NETLIST_LANE_RUNS    ?= level_edge
REV2_NETLIST_CLUSTER_RUNS ?= level_full level_core_reset level_ring_reset ident
REV2_NETLIST_OUT          ?= $(REV2_DIR)/bench_netlist
REV2_NETLIST_PERIOD_NS    ?= 0.8888
REV2_NETLIST_LIMIT_S      ?= 300

REV2_NETLIST_MODELS = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v \
                      $(abspath $(REV2_NETLIST_OUT))/cells_lvt.v

# $(1) level, $(2) netlists
define netlist_list
	@{ echo "+incdir+$(abspath $(REV2_NETLIST_SOURCES))/tb"; \
	   printf -- '-v %s\n' $(REV2_NETLIST_MODELS); \
	   printf '%s\n' $(abspath $(addprefix $(REV2_NETLIST_SOURCES)/,rtl/digest_pkg.sv $(MEM_MODELS)) $(2)); \
	   echo "$(abspath $(REV2_NETLIST_SOURCES))/tb/$(1)_tb.sv"; } > $(REV2_NETLIST_OUT)/$(1)/files.f
endef

# A run passes on exit status 0 with BENCH PASS and no error line. The
# simulator's own warnings can follow BENCH PASS on a netlist, so the last
# line is not judged, unlike in the bench script.
# $(1) level, $(2) runs
define netlist_runs
	@cd $(REV2_NETLIST_SOURCES) && for name in $(2); do \
	  log=$(abspath $(REV2_NETLIST_OUT))/$(1)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(REV2_NETLIST_LIMIT_S) $(SIM_FOURSTATE) -f $(abspath $(REV2_NETLIST_OUT))/$(1)/files.f --top $(1)_tb \
	    +test=$$name +period_ns=$(REV2_NETLIST_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=PASS; \
	  fi; \
	  printf '%-4s  %-7s  netlist  test=%-18s %5d s  %s\n' $$verdict $(1) $$name $$(( $$(date +%s) - start )) \
	    "$$(grep -m 1 -E '^ERROR|BENCH FAIL|watchdog' $$log)"; \
	done | tee $(abspath $(REV2_NETLIST_OUT))/$(1).txt
endef

# The lane netlist serves both levels
REV2_NETLIST_NEEDED = $(REV2_NETLIST_LANE) $(if $(strip $(REV2_NETLIST_CLUSTER_RUNS)),$(REV2_NETLIST_CLUSTER)) \
                      $(REV2_NETLIST_SOURCES)/tb/lane_tb.sv $(REV2_NETLIST_SOURCES)/tb/cluster_tb.sv

.PHONY: rev2-netlist-bench
rev2-netlist-bench: $(if $(filter $(REV2_TREE),$(REV2_NETLIST_SOURCES)),$(REV2_DIR)/tree.done)
	@for file in $(REV2_NETLIST_NEEDED); do \
	  [ -f $$file ] || { echo "FAIL  netlist bench: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(REV2_NETLIST_OUT)/lane $(REV2_NETLIST_OUT)/cluster
	@mkdir -p $(REV2_NETLIST_OUT)/lane $(REV2_NETLIST_OUT)/cluster
	@python3 -B scripts/checks/cell_models.py $(REV2_NETLIST_OUT)/cells_lvt.v $(RVT_MODELS) > /dev/null
	$(call netlist_list,lane,$(abspath $(REV2_NETLIST_LANE)))
	$(call netlist_list,cluster,$(abspath $(REV2_NETLIST_LANE) $(REV2_NETLIST_CLUSTER)))
	$(call netlist_runs,lane,$(REV2_NETLIST_LANE_RUNS))
	$(call netlist_runs,cluster,$(REV2_NETLIST_CLUSTER_RUNS))
	@cat $(REV2_NETLIST_OUT)/lane.txt $(REV2_NETLIST_OUT)/cluster.txt > $(REV2_NETLIST_OUT)/verdicts.txt
	@passed=$$(grep -c '^PASS' $(REV2_NETLIST_OUT)/verdicts.txt); \
	  failed=$$(grep -vc '^PASS' $(REV2_NETLIST_OUT)/verdicts.txt); \
	  echo "$$passed passed, $$failed failed on the netlists"; \
	  [ "$$failed" -eq 0 ] && [ "$$passed" -gt 0 ]
