# ==============================================================================
# eco.tcl  Hold repair of the routed top on extracted wires
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted wires and constraints
# ------------------------------------------------------------------------------
# As in the route stage, the scan enable is left free so that shift paths are
# timed, and the AXI ports carry their hold-only budget against core_clk.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -min 0.000 -add_delay [get_ports -filter "direction == input"  s_axi_*]
set_output_delay {*}$core_reference -min 0.000 -add_delay [get_ports -filter "direction == output" s_axi_*]

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
# Signals stay at or below TopMetal1. The PHY's serial lines, routed on
# TopMetal2 already, are held as special nets so that the router leaves them.
set layers [dict get $plan layers signal]
set_routing_layers -signal [join $layers -]
set serial_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^phy_(rxp|rxn|txp|txn)} [$bterm getName]]} {
        lappend serial_nets [$bterm getNet]
        [$bterm getNet] setSpecial
    }
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

global_route -start_incremental

# Setup first, with a margin for the slow corner's maximum capacitance, which
# sign-off takes at 1.12 times the extracted value; flat timing missed a
# crossbar path by 0.027 ns without it.
repair_timing -setup -setup_margin 0.1

# The hold margin covers the spread between the flow's extraction and
# sign-off's fast corner, which read 0.02 to 0.06 ns apart on the shift paths
# between neighbouring scan flops.
repair_timing -hold -hold_margin 0.06 -setup_margin 0.0

# In shift the PHY and AXI registers take core_clk, so their synchronizers
# and crossings become core_clk paths that function never times. The shift
# constraints are read over the functional ones for a second hold repair.
read_sdc $::env(LAYOUT_SHIFT_SDC)
repair_timing -hold -hold_margin 0.06 -setup_margin 0.0

# New buffers go to free sites while every other cell is held. The nets that
# gained a buffer lose their wires and are routed again.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set rerouted 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "hold buffers added: [llength $added], nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(LAYOUT_OUT)/congestion.rpt

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
# The clock-tree stage read the layout from DEF, which keeps no connection
# rules, so new cells are joined to the supplies by rules given again here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -output_drc $::env(LAYOUT_OUT)/route_drc.rpt \
               -droute_end_iter 64 \
               -verbose 1
check_antennas -report_file $::env(LAYOUT_OUT)/antenna.rpt
drt::check_drc -output_file $::env(LAYOUT_OUT)/drc.rpt

foreach net $serial_nets {
    $net clearSpecial
}

write_db  $::env(LAYOUT_OUT)/eco.odb
write_def $::env(LAYOUT_OUT)/eco.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
