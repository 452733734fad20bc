# -----------------------------------------------------------------------------
# eco.mk : synthesis of the patched lane for an ECO
# -----------------------------------------------------------------------------

# The patched copy is synthesized with the lane's own script and settings, so
# that the cones which the patch leaves alone come out as they were.

$(ECO_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl $(MACRO_LIBS),$(SYNTH_LIBS_SS) $(DONT_USE))

$(ECO_DIR)/synth/digest_lane.v: $(ECO_DIR)/synth/inputs.sha256
	$(call synthesize,digest_lane,$(ECO_DIR)/synth,$(ECO_RTL),$(ECO_SDC),)

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/digest_lane.v
