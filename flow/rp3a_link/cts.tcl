# ==============================================================================
# cts.tcl  Clock tree and timing repair of the link partition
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
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join [dict get $plan layers signal] -]

source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Root clock gate at the clock pin
# ------------------------------------------------------------------------------
# The root gate, the register gate and the registers of their enables move to
# the clock pin, so that the tree starts there and the enables stay short.
set clock_pin [lindex [[$block findBTerm core_clk] getBBox] 0]
set pin_x     [$clock_pin xMin]
set pin_y     [$clock_pin yMin]
set step      [expr {20 * [$block getDbUnitsPerMicron]}]
set at_pin {
    u_root_gate.u_cell
    root_enable$_DFF_PN1_
    u_regs_gate.u_cell
    u_regs_gate._02_
    regs_enable$_DFF_PN1_
}
set offset 0
foreach name $at_pin {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setLocation [expr {$pin_x - $step - $offset}] [expr {$pin_y - $step}]
    $inst setPlacementStatus PLACED
    incr offset [expr {$step / 4}]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# buffer_ports leaves out ports under case analysis, so the scan enable gets
# its buffer by hand. The clock port starts the tree with a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_en] \
              -buffer_name scan_en_port -net_name scan_en_port
detailed_placement

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder balances the memories with the registers. They are taken
# off before it runs and tapped early afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend memory_clocks [$inst getName] [list $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Cells of IHP's library may drive 8 loads at most, clock pins included.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 \
                     -distance_between_buffers 160 \
                     -max_skew 0.15 \
                     -no_inverters

set ::clock_tree_built 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Memory clock taps
# ------------------------------------------------------------------------------
# Each memory gets a branch of its own: a tap buffer beside the driver of the
# tree net whose rising edge comes closest to, and not after, 0.4 ns ahead of
# the mean register arrival less the branch's delay, and a leaf buffer at the
# memory. The long wire then hangs on the tap, not on the register tree. The
# branch's delay is first guessed, then measured, and a memory that misses its
# aim by over 50 ps is tapped again.
set memory_lead 0.4
set tap_delay   0.30
set mean        [mean_clock_arrival core_clk slow]
set target      [expr {$mean - $memory_lead}]
puts "mean register clock arrival [format %.3f $mean] ns, memory target [format %.3f $target] ns"

proc rising_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

proc tap_memory {block name pins root aim used} {
    set inst  [$block findInst $name]
    set units [$block getDbUnitsPerMicron]
    set terms [lmap pin $pins {$inst findITerm $pin}]
    set xs    [lmap term $terms {lindex [$term getAvgXY] 1}]
    set ys    [lmap term $terms {lindex [$term getAvgXY] 2}]
    set x     [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set best ""
    set best_cost ""
    set earliest ""
    set earliest_arrival ""
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [$net getName] in $used
            || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
            || [string match memory_clock_* [$net getName]]} {
            continue
        }
        set arrival [rising_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$arrival eq ""} {
            continue
        }
        if {$earliest_arrival eq "" || $arrival < $earliest_arrival} {
            set earliest $net
            set earliest_arrival $arrival
        }
        if {$arrival > $aim} {
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
        set cost [expr {($aim - $arrival) + $distance * 0.0005}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    # Where every early net is full, the earliest with room serves.
    if {$best eq ""} {
        set best $earliest
    }
    foreach term $terms {
        $term connect $best
    }
    set loads [lmap pin $pins {get_pins "$name/$pin"}]
    set leaf [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
                  -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                  -buffer_name memory_clock_leaf -net_name memory_clock_leaf]
    lassign [[$best getFirstOutput] getAvgXY] ok driver_x driver_y
    set tap [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[get_full_name $leaf]/A"] \
                 -location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]] \
                 -buffer_name memory_clock_tap -net_name memory_clock_tap]
    return [list [list [get_full_name $tap] [get_full_name $leaf]] [$best getName]]
}

proc untap_memory {block name pins branch} {
    set inst [$block findInst $name]
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
    }
    foreach buffer $branch {
        set buffer [$block findInst $buffer]
        set net    [[$buffer findITerm X] getNet]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Each memory takes a tree net of its own, so that a later tap does not slow
# an earlier one.
set used_nets {}
dict for {name taps} $memory_clocks {
    set pins [lmap tap $taps {lindex $tap 0}]
    set root [$block findNet [lindex $taps 0 1]]
    set delay $tap_delay
    set best_aim  ""
    set best_miss ""
    for {set round 1} {$round <= 3} {incr round} {
        set aim [expr {$target - $delay}]
        lassign [tap_memory $block $name $pins $root $aim $used_nets] tap net
        estimate_parasitics -placement
        set miss [expr {[rising_arrival "$name/[lindex $pins 0]"] - $target}]
        puts "memory $name round $round: tapped from $net, [format %+.3f $miss] ns from its aim"
        if {$best_miss eq "" || abs($miss) < abs($best_miss)} {
            set best_aim  $aim
            set best_miss $miss
        }
        if {abs($miss) <= 0.05 || $round == 3} {
            break
        }
        untap_memory $block $name $pins $tap
        set delay [expr {$delay + $miss}]
    }
    if {$miss != $best_miss} {
        untap_memory $block $name $pins $tap
        lassign [tap_memory $block $name $pins $root $best_aim $used_nets] tap net
        estimate_parasitics -placement
    }
    set arrival [rising_arrival "$name/[lindex $pins 0]"]
    puts "memory $name tapped from $net, arrives [format %.3f $arrival] ns, [format %.3f [expr {$mean - $arrival}]] ns ahead"
    lappend used_nets $net
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read once the taps and the
# wire estimates are in: the register taken as the mean arrival then stays the
# one that sign-off takes. Shift paths get hold repair only with the scan
# enable free; it is constant in both sign-off modes, so its own paths are not
# timed.
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Memory inputs keep 0.1 ns more hold than the registers, as the memories'
# hold tables are steep at the slow corner.
set memory_clock_pins {}
dict for {name taps} $memory_clocks {
    foreach tap $taps {
        lappend memory_clock_pins [get_pins "$name/[lindex $tap 0]"]
    }
}
set_clock_uncertainty -hold 0.150 $memory_clock_pins

# Sign-off's extracted setup slack came out 0.3 ns below the router's
# estimate at the denser outline, so repair keeps a wide margin.
repair_design
repair_timing -setup -setup_margin 0.60
repair_timing -hold  -hold_margin 0.10
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -to [get_cells [dict keys $memory_clocks]] -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $::env(LAYOUT_OUT)/cts.odb
write_def $::env(LAYOUT_OUT)/cts.def
