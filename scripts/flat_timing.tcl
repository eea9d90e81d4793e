# ==============================================================================
# flat_timing.tcl  Flat timing of the top with its four partitions
# ==============================================================================
set started [clock seconds]

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LINK_NETLIST)

# The partitions keep their modules. A partition's SPEF names the nets that
# leave it by its ports, which read_spef -path joins to the top's nets only in
# a hierarchical design.
link_design -hier rp3a_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set partitions {u_link0 u_link1 u_link2 u_link3}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_LINK_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC is read after the parasitics, so that its port budgets count from the
# register nearest the mean clock arrival on the extracted wires. In this
# session that mean covers the partitions' registers too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set out $::env(FLAT_OUT)
set results [open $out/results.tsv w]

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return "-"
    }
    return [format %.3f $value]
}

# Worst slack of the path ends found, with the start and end of the worst
proc worst_path {arguments} {
    set worst ""
    set label "-"
    foreach path [find_timing_paths {*}$arguments] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set label "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list [slack_text $worst] $label]
}

# ------------------------------------------------------------------------------
# Design slack
# ------------------------------------------------------------------------------
puts $results [join [list design worst - [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]] \t]
puts $results [join [list design tns - [format %.3f [total_negative_slack -max]] [format %.3f [total_negative_slack -min]]] \t]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_check_types -violators -format end -digits 3 > $out/violators.rpt

# ------------------------------------------------------------------------------
# PHY pins
# ------------------------------------------------------------------------------
# One row per pin or bus. A pin's slack is that of the worst path through it.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set buses {}
foreach pin [get_pins u_phy/*] {
    if {[get_full_name $pin] in $clock_sources} continue
    set name [regsub {\[[0-9]+\]$} [get_property $pin name] ""]
    dict lappend buses $name $pin
}
dict for {name pins} $buses {
    set row {}
    foreach side {max min} {
        set worst ""
        set label "-"
        foreach pin $pins {
            set slack [get_property $pin slack_$side]
            if {[slack_text $slack] ne "-" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set label [get_full_name $pin]
            }
        }
        lappend row [slack_text $worst] $label
    }
    set direction [get_property [lindex $pins 0] direction]
    puts $results [join [list phy $name $direction [lindex $row 0] [lindex $row 2] [lindex $row 1] [lindex $row 3]] \t]
}

# ------------------------------------------------------------------------------
# Top ports
# ------------------------------------------------------------------------------
# One row per port, with the loads on its net, so that an unread input can be
# told from an unconstrained one. An output's budget counts from a register
# inside, whose clock path shares the tree with the launching register, so its
# slack holds a reconvergence credit that the block's pins cannot pass on. The
# slack is given again without that credit.
set ports {}
set port_rows {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_sources} continue
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]
    lappend ports $port
    lappend port_rows [list port [get_full_name $port] [get_property $port direction] \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]] $loads]
}
set sta_crpr_enabled 0
foreach port $ports row $port_rows {
    puts $results [join [list {*}$row [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] \t]
}
set sta_crpr_enabled 1

# ------------------------------------------------------------------------------
# Partition boundaries
# ------------------------------------------------------------------------------
set boundary_report $out/boundary.rpt
file delete $boundary_report

foreach partition $partitions {
    set clock_pin [get_pins $partition/core_clk]
    set inputs  [lsearch -all -inline -not -exact [get_pins $partition/* -filter "direction == input"] $clock_pin]
    set outputs [get_pins $partition/* -filter "direction == output"]
    set checks  [dict create in [list -through $inputs] out [list -through $outputs]]

    # Both enables of each clock gate. The test enable comes straight from the
    # scan_en port, which each mode holds constant.
    foreach gate {root regs} {
        dict set checks ${gate}_gate [list -to [get_pins $partition/u_${gate}_gate.u_cell/GATE]]
        dict set checks ${gate}_test [list -to [get_pins $partition/u_${gate}_gate.u_cell/SCE]]
    }

    dict for {name selection} $checks {
        lassign [worst_path [list {*}$selection -path_delay max]] setup setup_path
        lassign [worst_path [list {*}$selection -path_delay min]] hold hold_path
        puts $results [join [list boundary $partition $name $setup $hold $setup_path $hold_path] \t]
        puts "$partition $name: setup $setup, hold $hold"
        report_checks {*}$selection -path_delay min_max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $boundary_report
    }
}

# ------------------------------------------------------------------------------
# Annotation and constraint coverage
# ------------------------------------------------------------------------------
# A driver with no parasitics counts only where its net has a load, which
# report_net finds across the partition ports. Unused memory outputs and
# unused port bits are listed but pass. A name that cannot be looked up again
# counts as loaded.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set status unresolved
    if {$driver ne "" && $net eq ""} {
        set status unloaded
    } elseif {$net ne ""} {
        with_output_to_variable connections { report_net [get_full_name $net] }
        if {[regexp {Number of loads: (\d+)} $connections -> loads]} {
            set status [expr {$loads > 0 ? "loaded" : "unloaded"}]
        }
    }
    puts $results [join [list unannotated $name $status] \t]
}

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops > $out/constraints.rpt
foreach clock {core_clk axi_clk} {
    if {[get_clocks -quiet $clock] eq ""} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] == 4} {
        set pin  [lindex $words 3]
        set mean [format %.3f [mean_clock_arrival $clock]]
        puts $results [join [list reference $clock [get_full_name $pin] $mean \
            [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]]] \t]
    }
}

puts $results [join [list run seconds [expr {[clock seconds] - $started}]] \t]
close $results
