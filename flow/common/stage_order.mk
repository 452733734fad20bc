# -----------------------------------------------------------------------------
# stage_order.mk : each stage's stamp after the files it hashes
# -----------------------------------------------------------------------------
# A stamp hashes the files that the stage before it makes, so on a fresh
# checkout those files must be built first. Order-only, so that a new date
# alone reruns nothing.

$(LANE_DIR)/floorplan/inputs.sha256:    | $(LANE_SYNTH)/digest_lane.v $(LANE_SYNTH)/units.txt
$(LANE_DIR)/place/inputs.sha256:        | $(LANE_DIR)/floorplan/digest_lane.odb
$(LANE_EQ)/inputs.sha256:               | $(LANE_DIR)/place/digest_lane.odb $(LANE_SYNTH)/digest_lane.v
$(CLUSTER_DIR)/floorplan/inputs.sha256: | $(CLUSTER_SYNTH)/digest_cluster.v
