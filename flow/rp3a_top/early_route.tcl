# ==============================================================================
# early_route.tcl  Quick global route of the top at the floorplan
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set layers [dict get $plan layers signal]
set ::env(MIN_ROUTING_LAYER) [lindex $layers 0]
set ::env(MAX_ROUTING_LAYER) [lindex $layers 1]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $layers -]
dict for {layer share} [dict get $plan routing_adjustment] {
    set_global_routing_layer_adjustment $layer $share
}

# The PHY's serial lines run on TopMetal2, which the route stage alone opens.
# They are held as special nets here, so that repair and the estimate leave
# them out.
set serial_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^phy_(rxp|rxn|txp|txn)} [$bterm getName]]} {
        lappend serial_nets [$bterm getNet]
        [$bterm getNet] setSpecial
    }
}

# ------------------------------------------------------------------------------
# Placement, buffering, legalization
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density [dict get $plan placement_density]

estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
global_route -skip_large_fanout_nets 1000 -allow_congestion -verbose \
             -congestion_report_file $::env(LAYOUT_OUT)/congestion.rpt
