# ==============================================================================
# stitch.tcl  Scan chains of the top, stitched by location
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Chain settings
# ------------------------------------------------------------------------------
set first_port    32
set chains        16
set longest_chain 1000
set port_buffer   [$db findMaster sg13g2_buf_2]

# ------------------------------------------------------------------------------
# Partition chains
# ------------------------------------------------------------------------------
# The partitions' chains pass through their scan ports to scan_in and scan_out
# [8n+7:8n]. Each port is traced through its buffers to the partition pin.
proc trace_forward {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            } else {
                return $iterm
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
}

proc trace_back {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

set passed 0
for {set partition 0} {$partition < 4} {incr partition} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set port [expr {8 * $partition + $bit}]
        set pin  "u_link$partition/scan_in\[$bit\]"
        set load [trace_forward [port_net $block "scan_in\[$port\]"]]
        if {$load eq "" || "[[$load getInst] getName]/[[$load getMTerm] getName]" ne $pin} {
            error "scan_in\[$port\] does not reach $pin"
        }
        set pin    "u_link$partition/scan_out\[$bit\]"
        set driver [trace_back [port_net $block "scan_out\[$port\]"]]
        if {$driver eq "" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne $pin} {
            error "scan_out\[$port\] is not driven from $pin"
        }
        incr passed
    }
}
puts "partition chains passed through: $passed"

# ------------------------------------------------------------------------------
# Scan flops and synchronizer pairs
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output feeds nothing else and no chain ends on it. The
# placer has put a buffer between some pairs.
proc all_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend loads {*}[all_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set follower {}
foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} {
        continue
    }
    foreach load [all_loads [[$inst findITerm Q] getNet]] {
        if {[[$load getMTerm] getName] eq "D" && [string match *second_stage* [[$load getInst] getName]]} {
            dict set follower [$inst getName] [$load getInst]
        }
    }
    if {![dict exists $follower [$inst getName]]} {
        error "no second stage behind [$inst getName]"
    }
}
set seconds [lmap next [dict values $follower] {$next getName}]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Each region is crossed in rows 30 um high, east and west in turn, and the
# chains are cut from that one sequence, so that a chain leaves its region at
# most twice. Bands across the whole die crossed the spine's edges at every
# row, where the partitions' pins already crowd the wires.
set row_height [expr {30 * [$block getDbUnitsPerMicron]}]
set regions    [dict get $plan regions]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc region_of {regions units x y} {
    foreach name {spine north_west channel corridor} {
        lassign [dict get $regions $name] x0 y0 x1 y1
        if {$x >= $x0 * $units && $x <= $x1 * $units && $y >= $y0 * $units && $y <= $y1 * $units} {
            return $name
        }
    }
    return other
}

# Each clock multiplexer's output is followed through buffers and clock
# gates to the flops, since the timer does not list gated flops by clock.
proc clock_cone {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$inst findITerm SCD] ne "NULL" && $pin eq "CLK"} {
                lappend flops [$inst getName]
            } elseif {[regexp {^sg13g2_(buf|inv)} $master] || ([string match *gcp* $master] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set domain {}
foreach clock {axi_clk phy_clk} prefix {u_axi u_phy} {
    set mux [$block findInst ${prefix}_clock_mux.u_cell]
    foreach name [clock_cone [[$mux findITerm X] getNet]] {
        dict set domain $name $clock
    }
}
foreach clock {axi_clk phy_clk} {
    puts "scan flops on $clock: [llength [lsearch -all [dict values $domain] $clock]]"
}

proc clock_of {domain inst} {
    if {[dict exists $domain [$inst getName]]} {
        return [dict get $domain [$inst getName]]
    }
    return core_clk
}

# Units are single flops or synchronizer pairs; a pair weighs two.
set units_per_micron [$block getDbUnitsPerMicron]
set groups {}
foreach inst $flops {
    if {[$inst getName] in $seconds} {
        continue
    }
    lassign [centre $inst] x y
    set weight [expr {[dict exists $follower [$inst getName]] ? 2 : 1}]
    if {[clock_of $domain $inst] eq "phy_clk"} {
        set group phy
    } else {
        set group [region_of $regions $units_per_micron $x $y]
    }
    dict lappend groups $group [list $x $y $inst $weight]
}
dict for {group units} $groups {
    puts "scan units in $group: [llength $units]"
}

proc serpentine {units row_height} {
    set rows {}
    foreach unit [lsort -integer -index 1 $units] {
        dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit
    }
    set sequence {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set cells [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn % 2} {
            set cells [lreverse $cells]
        }
        lappend sequence {*}$cells
        incr turn
    }
    return $sequence
}

# The phy_clk flops, all in the adapter above the PHY, fill the first chains
# behind a head of core_clk flops from the foot of the spine: the scan port's
# budget counts from the core_clk tree, and the crossings from core_clk to
# phy_clk are bounded. Next to an axi_clk flop their scan paths would have no
# common period with it.
set phy_units  [serpentine [dict get $groups phy] $row_height]
set core_units {}
foreach group {spine north_west channel corridor other} {
    if {[dict exists $groups $group]} {
        lappend core_units {*}[serpentine [dict get $groups $group] $row_height]
    }
}

proc weight_of {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units {lindex $unit 3}]
}

# Cut a sequence into bands of a given weight; the last band takes the rest.
proc cut_bands {units weight bands} {
    set order {}
    set band  {}
    set count 0
    foreach unit $units {
        if {$count + [lindex $unit 3] > $weight && [llength $order] < $bands - 1} {
            lappend order $band
            set band  {}
            set count 0
        }
        lappend band $unit
        incr count [lindex $unit 3]
    }
    lappend order $band
    return $order
}

set per_chain  [expr {([llength $flops] + $chains - 1) / $chains}]
set phy_count  [weight_of $phy_units]
set phy_chains [expr {($phy_count + $per_chain - 1) / $per_chain}]
set phy_bands  [cut_bands $phy_units [expr {($phy_count + $phy_chains - 1) / $phy_chains}] $phy_chains]

# A core_clk flop also ends each of these chains, so that scan_out never
# takes a phy_clk register, which in function would be a crossing.
set bands {}
set taken 0
foreach band $phy_bands {
    set room [expr {$per_chain - [weight_of $band] - 1}]
    set head {}
    while {$room > 0 && $taken < [llength $core_units]} {
        set unit [lindex $core_units $taken]
        lappend head $unit
        incr room -[lindex $unit 3]
        incr taken
    }
    set tail {}
    while {$taken < [llength $core_units] && [llength $tail] == 0} {
        set unit [lindex $core_units $taken]
        incr taken
        if {[lindex $unit 3] == 1} {
            lappend tail $unit
        } else {
            lappend head $unit
        }
    }
    lappend bands [concat $head $band $tail]
}
lappend bands {*}[cut_bands [lrange $core_units $taken end] $per_chain [expr {$chains - $phy_chains}]]

set ordered {}
foreach band $bands {
    set members {}
    foreach unit $band {
        set inst [lindex $unit 2]
        lappend members $inst
        if {[dict exists $follower [$inst getName]]} {
            lappend members [dict get $follower [$inst getName]]
        }
    }
    lappend ordered $members
}

foreach members $ordered {
    foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        set pair [lsort [list [clock_of $domain $flop] [clock_of $domain $next]]]
        if {$pair eq {axi_clk phy_clk}} {
            error "[$flop getName] and [$next getName] meet in a chain across axi_clk and phy_clk"
        }
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each chain starts at scan_in[n] through a port buffer. At scan_out[n] the
# port buffer of the RTL's tie cell is kept and takes the chain's last flop.
proc add_buffer {block master name input output location} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set stitched 0
set over_limit 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]
    set port    [expr {$first_port + $chain}]
    if {[llength $members] > $longest_chain} {
        puts "WARNING: chain $port holds [llength $members] flops, over the limit of $longest_chain"
        incr over_limit
    }
    if {[string match *first_stage* [[lindex $members end] getName]]} {
        error "chain $port ends on a synchronizer's first stage"
    }

    set in_net  [port_net $block "scan_in\[$port\]"]
    set out_net [port_net $block "scan_out\[$port\]"]

    set first [lindex $members 0]
    set head  [odb::dbNet_create $block "scan_head_$port"]
    add_buffer $block $port_buffer "scan_in_buffer_$port" $in_net $head [$first getLocation]
    set previous $head
    foreach flop $members {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
        incr stitched
    }

    set last   [lindex $members end]
    set driver [$out_net getFirstOutput]
    set inst   [$driver getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $previous
        $inst setLocation {*}[$last getLocation]
    } else {
        set tie_net [$driver getNet]
        $driver disconnect
        add_buffer $block $port_buffer "scan_out_buffer_$port" $previous $out_net [$last getLocation]
    }
    puts "scan chain $port: [llength $members] flops, [$first getName] to [$last getName]"
}
puts "scan flops stitched: $stitched of [llength $flops], chains over the limit: $over_limit"

# Every scan_out port takes its chain through an AND gate with scan_mode, ahead
# of its port buffer. Chains end on data registers, which hold unknown or lane
# data after reset, and in function the gate holds the port low.
set and_gate [$db findMaster sg13g2_and2_1]
set mode_net [port_net $block scan_mode]
set gated 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    set buffer [$driver getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        error "[$bterm getName] is not driven by a port buffer"
    }
    set input [[$buffer findITerm A] getNet]
    set name  [regsub -all {[\[\]]} [$bterm getName] _]
    set net   [odb::dbNet_create $block "${name}gated"]
    set gate  [odb::dbInst_create $block $and_gate "${name}gate"]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $mode_net
    [$gate findITerm X] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net

    # Gate and port buffer stand 20 um inside the port, since the gated net is constant
    # in the flow's mode and repair leaves its wire alone; the chain's own net
    # to the gate is repaired.
    set pin   [$bterm getBBox]
    set die   [$block getDieArea]
    set inset [expr {20 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max([$pin xMin], [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max([$pin yMin], [$die yMin] + $inset), [$die yMax] - $inset)}]
    set location [list $x $y]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    $buffer setLocation {*}$location
    incr gated
}
puts "scan_out ports gated with scan_mode: $gated"

# Tie cells that no longer drive anything go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm L_LO]
    if {$output eq "NULL"} {
        set output [$inst findITerm L_HI]
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------------------
# Buffers and legalization
# ------------------------------------------------------------------------------
# scan_en is held at 0 for function, and such nets keep all their loads unless
# asked; its tree is built here with the rest of the chain wiring.
set_routing_layers -signal [join [dict get $plan layers signal] -]
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_net scan_en
report_worst_slack -max
report_worst_slack -min

write_db  $::env(LAYOUT_OUT)/stitch.odb
write_def $::env(LAYOUT_OUT)/stitch.def
