# ---------------------------------------------------------------------------
# image.tcl   Layout picture of a placed DEF
# ---------------------------------------------------------------------------
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# cells and macros only; the grid would cover them
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
