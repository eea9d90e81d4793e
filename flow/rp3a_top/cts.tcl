# ==============================================================================
# cts.tcl  Clock trees and timing repair of the top
# ==============================================================================
source $::env(LAYOUT_PLAN)

# The stitched layout is read again from its DEF, so that the partitions come
# in with their routed LEF in place of the placement abstract.
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_IN)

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

# A single-strength buffer from repair drove twelve reset pins over a detour
# around u_link1 at 4.9 ns of slew, which the estimate before routing missed.
set_dont_use sg13g2_buf_1

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The serial lines stay bare wires from the PHY to the pads. buffer_ports
# leaves out ports under case analysis, so scan_mode gets its buffer by hand;
# the stitch stage has buffered the scan chains' ports and scan_en.
set serial_nets [get_nets -of_objects [get_ports {phy_rxp* phy_rxn* phy_txp* phy_txn*}]]
set_dont_touch $serial_nets
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
unset_dont_touch $serial_nets
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_mode] \
              -buffer_name scan_mode_port -net_name scan_mode_port

# phy_rst_n also reaches the PHY's own reset pin, and buffer_ports passes it by.
set phy_reset_loads  [[[$block findBTerm phy_rst_n] getNet] getITerms]
set phy_reset_master [[[[lindex $phy_reset_loads 0] getInst] getMaster] getName]
if {[llength $phy_reset_loads] != 1 || ![string match sg13g2_buf* $phy_reset_master]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets phy_rst_n] \
                  -buffer_name phy_reset_port -net_name phy_reset_port
}

# Timing repair removes buffers it finds idle, the resets' port buffers
# among them, so every buffer next to a port is kept.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Cells of IHP's library may drive 8 loads at most, clock pins included. The
# partitions' clock pins carry their internal latency as clock-tree-path arcs
# in the routed views, and the tree builder balances the top's registers to it.
# With blocks over most of the core the builder rules every level of the tree
# at double width and spacing, which took the global route from 82 to 737
# tracks of overflow; only the root keeps the rule.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 \
                     -distance_between_buffers 160 \
                     -max_skew 0.15 \
                     -apply_ndr root_only \
                     -no_inverters

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Shift paths get hold repair only with the scan enable free; it is constant
# in both sign-off modes, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# In shift the AXI ports are budgeted against core_clk, whose test clock
# reaches the AXI registers without axi_clk's delay cells. A second, hold-only
# budget against core_clk gives them that check here.
set core_reference [at_mean_arrival core_clk]
set axi_inputs     [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs    [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$core_reference -min 0.000 -add_delay $axi_inputs
set_output_delay {*}$core_reference -min 0.000 -add_delay $axi_outputs
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree checks
# ------------------------------------------------------------------------------
# The first cell on a clock pin's way back that is not a clock buffer.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set sources {}
foreach inst [$block getInsts] {
    if {[string match {u_phy_adapter.*capture_*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        dict incr sources [clock_source [$inst findITerm CLK]]
    }
}
dict for {source count} $sources {
    puts "receive capture registers clocked from $source: $count"
}

foreach clock {core_clk axi_clk phy_clk} {
    puts "mean register clock arrival of $clock: [format %.3f [mean_clock_arrival $clock slow]] ns"
}
foreach partition {u_link0 u_link1 u_link2 u_link3} {
    report_arrival -scene slow $partition/core_clk
}

# ------------------------------------------------------------------------------
# axi_clk delayed to core_clk
# ------------------------------------------------------------------------------
# The tree builder balances each clock alone, and axi_clk's small tree came
# 1.8 ns ahead of core_clk, whose registers wait for the partitions' internal
# latency. Delay cells on axi_clk's way into the test multiplexer close the
# gap at the register port. After the multiplexer they also delayed the shift
# clock, and the AXI inputs missed hold by 1.9 ns in shift.
set mux [$block findInst u_axi_clock_mux.u_cell]
set axi_input ""
foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_source $iterm] eq "axi_clk"} {
        set axi_input "[$mux getName]/[[$iterm getMTerm] getName]"
    }
}
if {$axi_input eq ""} {
    error "no axi_clk input on [$mux getName]"
}
set units        [$block getDbUnitsPerMicron]
set mux_location [lmap value [$mux getLocation] {expr {$value / double($units)}}]
set delay_cells  0
while {[set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]] > 0.25
       && $delay_cells < 12} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $axi_input] -location $mux_location \
        -buffer_name axi_clock_delay -net_name axi_clock_delay
    estimate_parasitics -placement
    incr delay_cells
}
puts "axi_clk delay cells: $delay_cells, [format %.3f $gap] ns behind core_clk"
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.05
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
report_checks -path_delay min -through [get_pins u_phy/rx_data*] -format end -group_path_count 3
report_checks -path_delay min -to [get_pins u_phy/tx_data*] -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $::env(LAYOUT_OUT)/cts.odb
write_def $::env(LAYOUT_OUT)/cts.def
