# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a lane DEF
# -----------------------------------------------------------------------------

foreach lef $env(LANE_VIEWS) {
  read_lef $lef
}
read_def $env(LANE_DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(LANE_IMAGE)
