# ==============================================================================
# grid.tcl  Power grid of the top
# ==============================================================================
source $::env(LAYOUT_PLAN)
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# The PHY's analog supply gets nets of its own and never joins the core grid.
add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern {u_phy} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {u_phy} -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Serial pin band kept clear
# ------------------------------------------------------------------------------
# TopMetal2 straps would cross the serial and analog pins on the PHY's south
# edge, so an obstruction holds them off that band.
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set dbu  [$block getDbUnitsPerMicron]
set band {}
foreach value [dict get $plan phy_pin_band] {
    lappend band [expr {round($value * $dbu)}]
}
odb::dbObstruction_create $block $top2 {*}$band

# ------------------------------------------------------------------------------
# Top grid: Metal1 rails and TopMetal1 in the top logic, TopMetal2 over the die
# ------------------------------------------------------------------------------
set grid [dict get $plan grid]
set top1 [dict get $grid TopMetal1]
set top2_straps [dict get $grid TopMetal2]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width [dict get $grid rail_width] -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width [dict get $top1 width] \
                -pitch [dict get $top1 pitch] -offset [dict get $top1 offset]
add_pdn_stripe  -grid core -layer TopMetal2 -width [dict get $top2_straps width] \
                -pitch [dict get $top2_straps pitch] -offset [dict get $top2_straps offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions and PHY: their TopMetal1 pins join the TopMetal2 straps
# ------------------------------------------------------------------------------
define_pdn_grid -name blocks -macro -cells {rp3a_link serdes_phy} -grid_over_boundary
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

# The routed partition obstructs TopMetal1 over its whole outline, which the
# placement abstract read here does not. Obstructions two spacings wider than
# each partition keep the top's TopMetal1 straps off it, and go once the grid
# stands. The rows end 4 um from the partitions, so every rail still meets a
# strap.
set top1_layer [[ord::get_db_tech] findLayer TopMetal1]
set margin     [expr {2 * [$top1_layer getSpacing]}]
set keepouts   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rp3a_link"} {
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $top1_layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ------------------------------------------------------------------------------
# PHY analog supply to the south edge
# ------------------------------------------------------------------------------
# Each AVDD and AVSS pin of the PHY runs straight down on TopMetal2 to a pin
# of the die on its south edge, outside the core grid.
set phy       [$block findInst u_phy]
set transform [$phy getTransform]
set edge_pin  [expr {round(6.0 * $dbu)}]
foreach name {AVDD AVSS} type {POWER GROUND} {
    set net  [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            odb::dbSBox_create $wire $top2 [$rect xMin] 0 [$rect xMax] [$rect yMax] STRIPE
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top2 [$rect xMin] 0 [$rect xMax] $edge_pin
            $bpin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(LAYOUT_OUT)/grid.odb
write_def $::env(LAYOUT_OUT)/grid.def
