# ==============================================================================
# macros.tcl  Partitions and PHY of the top
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partitions mirrored about the spine, PHY on the south edge
# ------------------------------------------------------------------------------
foreach spot [dict get $plan macros] {
    set name [dict get $spot instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $spot master]} {
        error "no [dict get $spot master] instance $name"
    }
    place_macro -macro_name $name \
                -location [dict get $spot location] \
                -orientation [dict get $spot orientation] \
                -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# PHY keep-out ring and rows
# ------------------------------------------------------------------------------
create_blockage -region [dict get $plan phy_keepout]
cut_rows -halo_width_y 4.0

# ------------------------------------------------------------------------------
# Routing regions
# ------------------------------------------------------------------------------
# The west channel carries the west-edge signals to the spine. Logic drawn in by
# the register port's pins took the tracks at its mouth, so the placer is kept out.
foreach name [dict get $plan routing_regions] {
    create_blockage -region [dict get $plan regions $name] -soft
}

# Legalization still pushed register-port logic, its flops and clock buffers
# into the last 300 um of the channel, and Metal3 there ran one track over.
# That end is closed to cells.
lassign [dict get $plan regions channel] channel_x0 channel_y0 channel_x1 channel_y1
create_blockage -region [list [expr {$channel_x1 - 300.0}] $channel_y0 $channel_x1 $channel_y1]

write_db  $::env(LAYOUT_OUT)/macros.odb
write_def $::env(LAYOUT_OUT)/macros.def
