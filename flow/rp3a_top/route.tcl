# ==============================================================================
# route.tcl  Global and detailed routing of the top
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
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use sg13g2_buf_1

# Hold-only budget of the AXI ports against core_clk, as in shift
set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -min 0.000 -add_delay [get_ports -filter "direction == input"  s_axi_*]
set_output_delay {*}$core_reference -min 0.000 -add_delay [get_ports -filter "direction == output" s_axi_*]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay at or below TopMetal1. The PHY's serial lines alone run on
# TopMetal2, from its pins straight to the south pins; they are held as
# special nets until every other net is routed, and are routed last with
# TopMetal2 open, since with TopMetal2 in the range from the start the
# detailed router also took it for 22 other nets.
set layers [dict get $plan layers signal]
set serial [dict get $plan layers phy_serial]
set_routing_layers -signal [join $layers -]
dict for {layer share} [dict get $plan routing_adjustment] {
    set_global_routing_layer_adjustment $layer $share
}

set serial_nets {}
foreach iterm [[$block findInst u_phy] getITerms] {
    if {[regexp {^(rxp|rxn|txp|txn)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend serial_nets [$iterm getNet]
        [$iterm getNet] setSpecial
    }
}
puts "serial nets held for $serial: [llength $serial_nets]"

# The grid stage's TopMetal2 obstruction over the PHY's pin band kept the
# straps out; the serial lines run through that band, so it goes now.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $serial} {
        odb::dbObstruction_destroy $obstruction
    }
}

# ------------------------------------------------------------------------------
# Antenna diodes at the partitions
# ------------------------------------------------------------------------------
# The partition's placement abstract carried no antenna values, and a net
# across its edge can break the rule in the GDS while check_antennas passes.
# A diode goes beside each partition input and beside each gate that a
# partition output drives.
set diode [$db findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
    set inst [odb::dbInst_create $block $master "partition_diode_[incr ::diode_count]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set ::diode_count 0
foreach partition {u_link0 u_link1 u_link2 u_link3} {
    foreach iterm [[$block findInst $partition] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            add_diode $block $diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [$load getAvgXY] ok x y
                    add_diode $block $diode $net $x $y
                }
            }
        }
    }
}
puts "partition antenna diodes: $::diode_count"
# The clock-tree stage read the layout from DEF, which keeps no connection
# rules, so new cells are joined to the supplies by rules given again here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Detailed routing starts only with setup nearly met at global route. The
# router goes on past overflow that still finds free tracks, so the count in
# its log and congestion.rpt has to be read.
set worst_setup_to_route -0.10

global_route -congestion_report_file $::env(LAYOUT_OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair here touches failing paths alone. With a hold margin at or above
# zero the repair also pads every end that meets hold narrowly: 1,179 hold
# buffers for three failing ends, which took the overflow from 10 tracks to
# 113. The tree stage has repaired hold with 0.05 ns of margin already.
repair_timing -setup -setup_margin 0.02 -few_cells
repair_timing -hold  -hold_margin -0.001
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

set global_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "global route: setup [format %.3f $global_setup] ns, hold [format %.3f $global_hold] ns"
if {$global_setup < $worst_setup_to_route} {
    error "setup [format %.3f $global_setup] ns at global route; not routed in detail"
}

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

# Plain fill only: the decap cells break M1.b against their neighbours.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(LAYOUT_OUT)/route_drc.rpt \
               -droute_end_iter 64 \
               -verbose 1

# ------------------------------------------------------------------------------
# Serial lines
# ------------------------------------------------------------------------------
foreach net $serial_nets {
    $net clearSpecial
}
set_routing_layers -signal [lindex $layers 0]-$serial
set_net_routing -layers $serial [get_nets [lmap net $serial_nets {$net getName}]]
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_OUT)/serial_drc.rpt \
               -droute_end_iter 64 \
               -verbose 1

check_antennas -report_file $::env(LAYOUT_OUT)/antenna.rpt
drt::check_drc -output_file $::env(LAYOUT_OUT)/drc.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
write_db  $::env(LAYOUT_OUT)/route.odb
write_def $::env(LAYOUT_OUT)/route.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through [get_pins u_phy/rx_data*] -format end -group_path_count 3
report_checks -path_delay min -to [get_pins u_phy/tx_data*] -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
