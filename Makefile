# -----------------------------------------------------------------------------
# Makefile : build of the digest cluster and its lane
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD       := build
NUM_CORES   := 4
export NUM_CORES

LANE_DIR      := $(BUILD)/digest_lane
LANE_SYNTH    := $(LANE_DIR)/synth
CLUSTER_DIR   := $(BUILD)/digest_cluster
CLUSTER_SYNTH := $(CLUSTER_DIR)/synth
LANE_SDC      := sdc/digest_lane.sdc
CLUSTER_SDC   := sdc/digest_cluster.sdc

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL    ?= $(call rtl_files,designs/digest_lane.json)
CLUSTER_RTL ?= $(call rtl_files,design.json)

.PHONY: all
all: synth-lane synth-cluster lane-place lane-check lane-equiv lane-final lane-views cluster-final

# =============================================================================
# Content stamps
# =============================================================================
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp is recomputed on every call and rewritten only when the sums differ.

# $(1) input files, $(2) settings text
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include flow/common/asap7.mk
include tools/tools.mk
include flow/lane/lane.mk
include flow/cluster/cluster.mk
include flow/common/views.mk
include eco/eco.mk
include tools/eco.mk
include scripts/checks.mk
include flow/common/stage_order.mk

# =============================================================================
# Synthesis
# =============================================================================

$(LANE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(MACRO_LIBS),$(SYNTH_LIBS_SS) $(DONT_USE))

$(CLUSTER_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl $(MACRO_LIBS),$(SYNTH_LIBS_SS) $(DONT_USE))

.PHONY: synth-lane synth-cluster
synth-lane: $(LANE_SYNTH)/digest_lane.v
synth-cluster: $(CLUSTER_SYNTH)/digest_cluster.v

# =============================================================================
# Continuous integration
# =============================================================================
# The lane is the main partition, so CI takes it through placement, holds it
# to the floorplan and scan targets and proves it against the RTL. The top is
# judged early on its synthesized netlist.

.PHONY: ci
ci:
	python3 -m pytest -q model
	signoff run signoff/digest_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lane_function
	signoff run signoff/digest_cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_cluster_function
	$(MAKE) lane-place lane-check lane-equiv lane-abstract synth-cluster LANE_VIEW_STAGE=place
	signoff run signoff/digest_lane.toml --early $(LANE_DIR)/place/digest_lane.def --out $(BUILD)/signoff/ci_lane_early
	signoff run signoff/digest_cluster.toml --early $(CLUSTER_SYNTH)/digest_cluster.v --out $(BUILD)/signoff/ci_cluster_early
	$(MAKE) check-macros check-latency check-xprop

# =============================================================================
# Sign-off
# =============================================================================
# Every level is built to GDS and judged, lane first, because the top's
# levels check reads the lane's verdict. The cluster's timing views are
# written from its sign-off extraction, so they follow its sign-off run. A
# lane ECO, where eco/ holds a patch, is built on the frozen lane and judged
# by its own configuration. Every step runs, and the target fails at the end
# if any of them failed.

# SIGNOFF_FLAGS=--release judges the release bars as well. The judging
# line calls make through a copy of its name, so that make -n only prints it.

SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
JUDGE_MAKE    := $(MAKE)

.PHONY: signoff
signoff:
	$(MAKE) lane-final lane-views lane-equiv
	$(MAKE) eco
	$(MAKE) cluster-final
	$(MAKE) handoff-lane
	@status=0; \
	  signoff run signoff/digest_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/digest_lane || status=1; \
	  $(if $(ECO_PATCHES),$(JUDGE_MAKE) eco-signoff || status=1;) \
	  signoff run signoff/digest_cluster.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/digest_cluster || status=1; \
	  $(JUDGE_MAKE) handoff-cluster || status=1; \
	  $(JUDGE_MAKE) checks || status=1; \
	  exit $$status

.PHONY: clean
clean:
	rm -rf $(LANE_DIR) $(CLUSTER_DIR) $(BUILD)/synth $(BUILD)/flow_lane $(BUILD)/flow_cluster
