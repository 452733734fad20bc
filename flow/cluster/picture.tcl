# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a cluster DEF
# -----------------------------------------------------------------------------

foreach lef $::env(CLUSTER_VIEWS) {
    read_lef $lef
}
read_def $::env(CLUSTER_DEF)

# Cells and signal wires only, since the supply grid would hide them
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(CLUSTER_PICTURE)
