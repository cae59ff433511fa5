# ------------------------------------------------------------------------------
# picture.tcl   Picture of a layout stage from its DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pads are drawn without the supply nets, which would hide
# the placement at this size.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE_PNG)
