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
# Every run of the lane and cluster testbenches on the patched copy. The
# bench script runs from the folder above its own, so a copy of it is put
# into the tree. Revision 2's own bench cases reach the copy as further
# patches in eco/revision2.

REV2_SIMULATORS ?= both
REV2_FOUR_STATE ?= $(abspath tools/four_state_sim.sh)

# The bench script lists only revision 1's runs, so every run is named here
REV2_LANE_RUNS    := credits records halving reuse cut throughput grant ring resets fetch \
                     empty_close ring_pass level_edge
REV2_CLUSTER_RUNS := workload vectors segments halving protocol backpressure ring core_reset \
                     egress_reset ring_reset ring_counts ring_ready level_full level_core_reset \
                     level_ring_reset ident

rev2-bench: $(REV2_DIR)/tree.done
	@mkdir -p $(REV2_TREE)/scripts $(REV2_DIR)/bench
	@cp scripts/run_bench.sh $(REV2_TREE)/scripts/run_bench.sh
	@status=0; \
	  for bench in lane cluster; do \
	    case $$bench in lane) runs="$(REV2_LANE_RUNS)" ;; *) runs="$(REV2_CLUSTER_RUNS)" ;; esac; \
	    BENCH_BUILD=$(abspath $(REV2_DIR)/bench) FOUR_STATE_BENCH=$(REV2_FOUR_STATE) \
	      $(REV2_TREE)/scripts/run_bench.sh $$bench $(REV2_SIMULATORS) $$runs | tee $(REV2_DIR)/bench/$$bench.txt || status=1; \
	  done; \
	  exit $$status
