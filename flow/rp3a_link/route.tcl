# ==============================================================================
# route.tcl  Global and detailed routing of the link partition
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

# The port budgets count from the register nearest the mean clock arrival,
# which is picked when the SDC is read; it is read again whenever the wires
# change, so that the pick follows them as sign-off's does.
set ::clock_tree_built 1
proc read_constraints {} {
    read_sdc $::env(LAYOUT_SDC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set layers [dict get $plan layers signal]
set_routing_layers -signal [join $layers -]
dict for {layer share} [dict get $plan routing_adjustment] {
    set_global_routing_layer_adjustment $layer $share
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Detailed routing starts only on a global route without overflow and with
# setup nearly met; global_route stops on overflow by itself.
set worst_setup_to_route -0.10

global_route -congestion_report_file $::env(LAYOUT_OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin 0.55
repair_timing -hold  -hold_margin 0.10

# Hold repair puts delay cells on the long nets into the memories, whose
# 0.6 ns input slew limit they then break on the extracted wires.
repair_design -slew_margin 20 -cap_margin 10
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
check_antennas -report_file $::env(LAYOUT_OUT)/antenna.rpt
drt::check_drc -output_file $::env(LAYOUT_OUT)/drc.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
write_db  $::env(LAYOUT_OUT)/route.odb
write_def $::env(LAYOUT_OUT)/route.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
