# ==============================================================================
# macros.tcl  Queue memories and route table of the link partition
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memories by master, in name order
# ------------------------------------------------------------------------------
foreach spot [dict get $plan macros] {
    set master [dict get $spot master]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set name [lindex [lsort -dictionary $names] [dict get $spot index]]
    if {$name eq ""} {
        error "no instance [dict get $spot index] of $master"
    }
    place_macro -macro_name $name \
                -location [dict get $spot location] \
                -orientation [dict get $spot orientation] \
                -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "placed $name ($master) at [dict get $spot location] [dict get $spot orientation]"
}

# ------------------------------------------------------------------------------
# Rows around the memories
# ------------------------------------------------------------------------------
set halo [dict get $plan memory_halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

# A flipped row has its n-well at the bottom, 0.39 um beyond the cell edge. Just
# above a memory whose n-well reaches its top edge, such a row left 1.79 um of
# p-well between the two n-wells, against the 1.8 um of rule NW.b1 (run 28), so
# it gives up the sites over the memory and its halo.
set dbu        [$block getDbUnitsPerMicron]
set well_clear [expr {round((1.8 + 0.39) * $dbu)}]
set halo_dbu   [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set memory [$inst getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set gap [expr {[$box yMin] - [$memory yMax]}]
        if {[$row getOrient] ne "MX" || $gap < 0 || $gap >= $well_clear
            || [$box xMax] <= [$memory xMin] - $halo_dbu || [$box xMin] >= [$memory xMax] + $halo_dbu} {
            continue
        }
        lassign [$row getOrigin] x0 y0
        set site    [$row getSite]
        set pitch   [$row getSpacing]
        set sites   [$row getSiteCount]
        set name    [$row getName]
        set west    [expr {([$memory xMin] - $halo_dbu - $x0) / $pitch}]
        set east    [expr {int(ceil(double([$memory xMax] + $halo_dbu - $x0) / $pitch))}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y0 MX HORIZONTAL $west $pitch
        }
        if {$east < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$x0 + $east * $pitch}] $y0 MX HORIZONTAL \
                [expr {$sites - $east}] $pitch
        }
        puts "row $name: sites over [$inst getName] given up"
    }
}

# ------------------------------------------------------------------------------
# Memory tie-offs
# ------------------------------------------------------------------------------
# Synthesis drives the memories' constant inputs (bit masks, BIST, delay) and
# the resets of registers without one from two tie cells through buffer trees,
# whose nets ran the whole width of every channel. The trees are removed and
# each pin gets a tie cell of its own. Without a separation, repair_design then
# lets neighbouring registers share one again, which takes about 770 tie cells
# (0.8 points of utilization) off the partition; memory pins keep their own.
set tie_buffers {}
set frontier {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend frontier $inst
    }
}
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                    lappend tie_buffers [$load_inst getName]
                    lappend next $load_inst
                }
            }
        }
    }
    set frontier $next
}
if {[llength $tie_buffers] > 0} {
    remove_buffers [get_cells $tie_buffers]
}
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# The new tie cells stand off any row until the placer takes them.
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ------------------------------------------------------------------------------
# Memory nets buffered at the channel mouths
# ------------------------------------------------------------------------------
# Every signal pin of a memory gets a buffer at the east mouth of the channel
# that its pins face. The placer then sees the memories' nets at the mouths,
# where the logic is, rather than spread along the column. Read logic drawn to
# the column's middle had been placed above it, and its wires then ran up the
# column's west edge. The two memories of a pair share one buffer on each net
# that reaches both, since their pins stand face to face across the channel,
# and the channel then carries that net once. Clock pins are left to the clock
# tree and tied pins to their own tie cells.
proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc facing_channel {inst channels} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set box    [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {abs($y0 - $top) < 0.01 || abs($y1 - $bottom) < 0.01} {
            return $channel
        }
    }
    error "[$inst getName] faces no channel"
}

set channels [dict get $plan memory_channels]
set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend memories $inst
    }
}

# Per channel: output nets and, by input net, the pins that it reaches there
set outputs {}
set inputs  {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
    set channel [facing_channel $inst $channels]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [string match *_CLK $pin_name] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[tie_driven $net]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict lappend outputs $channel [$net getName]
        } elseif {[$iterm isInputSignal]} {
            dict set inputs $channel [$net getName] \
                [concat [expr {[dict exists $inputs $channel [$net getName]] ? [dict get $inputs $channel [$net getName]] : {}}] \
                        [list [$inst getName]/$pin_name]]
        }
    }
}

set mouths {}
foreach channel $channels {
    if {[dict exists $outputs $channel]} {
        foreach name [dict get $outputs $channel] {
            dict lappend mouths $channel [list net $name]
        }
    }
    if {[dict exists $inputs $channel]} {
        dict for {name pins} [dict get $inputs $channel] {
            dict lappend mouths $channel [list load_pins $pins]
        }
    }
}

# Buffers stand in columns of nine sites, one a row, east of the column and
# level with their channel. Rows alternate R0 and MX from the bottom of the core.
lassign [dict get $plan core] core_x core_y
set row_height  [dict get $plan row_height]
set site_width  [dict get $plan site_width]
set column_east [lindex [dict get $plan column] 2]
set first_site  [expr {int(ceil(($column_east + $halo - $core_x) / $site_width))}]

set mouth_count 0
dict for {channel items} $mouths {
    lassign $channel x0 y0 x1 y1
    set first_row [expr {int(ceil(($y0 - $core_y) / $row_height))}]
    set rows      [expr {int(floor(($y1 - $core_y) / $row_height)) - $first_row}]
    set slot 0
    foreach item $items {
        lassign $item kind value
        set column [expr {$slot / $rows}]
        set row    [expr {$first_row + $slot % $rows}]
        set x      [expr {$core_x + ($first_site + $column * 9) * $site_width}]
        set y      [expr {$core_y + $row * $row_height}]
        if {$kind eq "net"} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $value] \
                                      -buffer_name mouth_buffer -net_name mouth_net]
        } else {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $value] \
                                      -buffer_name mouth_buffer -net_name mouth_net]
        }
        place_inst -name [get_full_name $buffer] -location [list $x $y] \
                   -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
        set_dont_touch $buffer
        incr slot
        incr mouth_count
    }
}
puts "mouth buffers: $mouth_count"

# ------------------------------------------------------------------------------
# Channels kept for wiring
# ------------------------------------------------------------------------------
# Logic placed in the channels joined them to one another across the memories,
# where only Metal5 passes. Soft blockages keep the global placer out.
foreach box [dict get $plan memory_channels] {
    create_blockage -region $box -soft
}

write_db  $::env(LAYOUT_OUT)/macros.odb
write_def $::env(LAYOUT_OUT)/macros.def
