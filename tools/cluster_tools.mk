# -----------------------------------------------------------------------------
# cluster_tools.mk : layout tool options of the cluster flow
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================
# laypnr's tree builder trades skew for slack unless it is bounded. The bound
# holds within each net below the trunk, whose branches are then balanced to
# the lanes by script.

CLUSTER_PNR_ARGS := CTS_ARGS='-max_skew 20'
