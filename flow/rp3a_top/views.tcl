# ==============================================================================
# views.tcl  Timing view of the top at one corner
# ==============================================================================
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

set out    $::env(LAYOUT_OUT)
set corner $::env(LAYOUT_CORNER)

# ------------------------------------------------------------------------------
# Parasitics of the corner
# ------------------------------------------------------------------------------
read_spef $::env(LAYOUT_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC has no set_driving_cell, so that no port arc holds an input buffer,
# and the session loads one corner alone. It is read after the parasitics, so
# that the port budgets count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEWS_SDC)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name rp3a_top_$corner $out/rp3a_top_$corner.lib

# ------------------------------------------------------------------------------
# Port budgets and their reference registers
# ------------------------------------------------------------------------------
# The budgets count from a register's clock pin, which the chip cannot see.
# The arrival of that pin's rising edge turns them into times at the block's
# clock pins.
write_sdc -no_timestamp $out/constraints_$corner.sdc

set reference [open $out/reference_$corner.tsv w]
foreach clock {core_clk axi_clk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    puts $reference [join [list $clock [get_full_name $pin] \
        [format %.4f [get_property $pin arrival_min_rise]] \
        [format %.4f [get_property $pin arrival_max_rise]] \
        [format %.4f [mean_clock_arrival $clock]]] \t]
}
close $reference

report_worst_slack -max
report_worst_slack -min
