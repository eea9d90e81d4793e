# ==============================================================================
# handoff_readback.tcl  Top's hand-off views placed in a bare wrapper
# ==============================================================================
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

set out $::env(HANDOFF_OUT)

# ------------------------------------------------------------------------------
# Pins of the view against the abstract
# ------------------------------------------------------------------------------
set cell [lindex [get_lib_cells */rp3a_top] 0]
set view_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    dict set view_pins $name [get_property $pin direction]
}

set lef_pins {}
foreach term [[[ord::get_db] findMaster rp3a_top] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}

set results [open $out/results.tsv w]
foreach name [lsort [dict keys $view_pins]] {
    if {$name ni $lef_pins} {
        puts $results [join [list mismatch $name "in the view, not in the abstract"] \t]
    }
}
foreach name [lsort $lef_pins] {
    if {![dict exists $view_pins $name]} {
        puts $results [join [list mismatch $name "in the abstract, not in the view"] \t]
    }
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
# Bits of a bus become one port of the wrapper, so that every port keeps the
# name that it has on the block.
set buses {}
set bus_bits {}
dict for {name direction} $view_pins {
    set bus $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend bus_bits $bus $bit
    }
    dict set buses $bus $direction
}

set declarations {}
set connections {}
dict for {bus direction} $buses {
    set direction [expr {$direction eq "output" ? "output" : "input"}]
    if {[dict exists $bus_bits $bus]} {
        set bits [lsort -integer [dict get $bus_bits $bus]]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    } else {
        lappend declarations "  $direction $bus;"
    }
    lappend connections "    .$bus\($bus\)"
}

set wrapper [open $out/wrapper.v w]
puts $wrapper "module wrapper ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  rp3a_top u_block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper

read_verilog $out/wrapper.v
link_design wrapper

# ------------------------------------------------------------------------------
# Port budgets at the block's pins
# ------------------------------------------------------------------------------
read_sdc $::env(HANDOFF_SDC)

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return "-"
    }
    return [format %.3f $value]
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $results [join [list port $name [get_property $port direction] \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] \t]
}
close $results

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/hold.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock > $out/constraints.rpt
