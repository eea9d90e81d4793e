# ==============================================================================
# views.tcl  Timing view of the partition at one corner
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
# Without -for_timing the timer kept its own estimate, near pin loads alone,
# and the first views came out 1.1 ns fast on reg_ready. The extracted
# capacitance is taken at its maximum for the slow view and its minimum for
# the fast one, as the top's sign-off corners take the top's own wires.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
write_spef $out/views_$corner.spef
set nominal [open $out/views_$corner.spef]
set text    [read $nominal]
close $nominal
regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text
set scaled [open $out/views_$corner.spef w]
puts -nonewline $scaled $text
close $scaled
read_spef $out/views_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC has no set_driving_cell, so that no port arc holds the top's input
# buffer, and each session loads one corner alone. It is read after the
# parasitics, so that the port budgets count from the register nearest the
# mean arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEWS_SDC)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name rp3a_link_$corner $out/rp3a_link_$corner.lib
file delete $out/views_$corner.spef
report_checks -path_delay max -to [get_ports reg_ready] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
