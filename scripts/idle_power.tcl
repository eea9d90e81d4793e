# ==============================================================================
# idle_power.tcl  Standard-cell power of the routed design in one window
# ==============================================================================

# ==============================================================================
# Design
# ==============================================================================

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# The partition is read as a netlist, not as its abstract, so that every
# copy of it is flattened into the top with cells of its own.
read_verilog $::env(POWER_LINK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier rp3a_top

read_sdc $::env(POWER_SDC)

# ==============================================================================
# Parasitics
# ==============================================================================

read_spef $::env(POWER_TOP_SPEF)
foreach link $::env(POWER_LINKS) {
    read_spef -path $link $::env(POWER_LINK_SPEF)
}

# ==============================================================================
# Activity
# ==============================================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out $::env(POWER_OUT)
report_activity_annotation > $out.annotation.txt
report_activity_annotation -report_unannotated > $out.unannotated.txt

# ==============================================================================
# Power by group
# ==============================================================================

# Standard cells only. The SRAM macros and the PHY are left out, and so are
# the partition instances themselves and the fill cells.
set scene [sta::cmd_scene]
array set power {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [regexp {^sg13g2_(fill|decap)_} $master]} {
        continue
    }
    # Cells of a unit carry its instance name. The router's own cells at the
    # top have none, and only its clock buffers are told apart by name.
    set name [get_full_name $cell]
    set group top_other
    if {[string match clkbuf_* $name]} {
        set group clock_tree
    }
    regexp {^(u_[a-z0-9_]+)[./]} $name -> group

    lassign [sta::instance_power $cell $scene] internal switching leakage total
    if {![info exists power($group)]} {
        set power($group) {0 0.0 0.0 0.0 0.0}
    }
    lassign $power($group) cells sum_internal sum_switching sum_leakage sum_total
    set power($group) [list [incr cells] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                           [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

set stream [open $out.groups.tsv w]
puts $stream "group\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group [lsort [array names power]] {
    lassign $power($group) cells internal switching leakage total
    puts $stream [format "%s\t%d\t%.6e\t%.6e\t%.6e\t%.6e" $group $cells $internal $switching $leakage $total]
}
close $stream

report_power > $out.report.txt
