# ==============================================================================
# place.tcl  Placement of the top
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Wires, layers and derates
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

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Single-strength buffers from repair stretched over the partitions' edges
set_dont_use sg13g2_buf_1

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------
# The resets of registers without one and the synchronizers' first stages
# share one constant net from synthesis, which repair had buffered across
# the die. Each load gets a tie cell of its own, and repair_design merges
# the ties of neighbouring loads again.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# ------------------------------------------------------------------------------
# Global placement, repair, legalization
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density [dict get $plan placement_density]

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

# Gated clock nets of over 1,000 sinks stay out of this estimate, since the
# clock tree replaces them. The router writes no congestion report when its
# table shows no overflow, so an old one is removed.
file delete -force $::env(LAYOUT_OUT)/congestion.rpt
global_route -skip_large_fanout_nets 1000 -allow_congestion -verbose \
             -congestion_report_file $::env(LAYOUT_OUT)/congestion.rpt

foreach net $serial_nets {
    $net clearSpecial
}

write_db      $::env(LAYOUT_OUT)/place.odb
write_def     $::env(LAYOUT_OUT)/place.def
write_verilog $::env(LAYOUT_OUT)/place.v
