# ==============================================================================
# route_image.tcl  Picture of the routed partition
# ==============================================================================
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 480 $::env(LAYOUT_IMAGE)
