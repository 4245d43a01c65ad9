# ============================================================================
# pdn.tcl : core grid with straps on the SRAM supply strips
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# SRAM end strips
# ----------------------------------------------------------------------------
# The SRAM's supply pins on met4 are a pair of strips, one of each net and
# 3.4 um apart, near each end. Turned, they run east-west like met5, so a
# regular met5 pitch misses them. Each pair gets a pair of met5 straps laid on
# it. In a macro grid these straps would reach nothing but the SRAM's own pins,
# and the grid generator trims such straps away, so they are core straps. A row
# of SRAMs shares their heights, and each crosses the block to the edge pins.
set pairs [dict create]
foreach entry [floorplan::srams] {
    set inst [lindex $entry 0]
    set strips {}
    foreach rect [floorplan::supply_rects $inst] {
        lassign $rect net layer x0 y0 x1 y1
        if {$net eq ""} {
            error "pdn: [$inst getName] has an unconnected supply pin"
        }
        if {$layer eq "met4" && $x1 - $x0 > $y1 - $y0} {
            lappend strips [list [expr {($y0 + $y1) / 2}] $net]
        }
    }
    set strips [lsort -integer -index 0 $strips]
    if {[llength $strips] != 4} {
        error "pdn: [$inst getName] has [llength $strips] east-west supply strips, expected 4"
    }
    foreach {low high} $strips {
        dict set pairs [lindex $low 0] [list [lindex $low 1] [expr {[lindex $high 0] - [lindex $low 0]}]]
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The strip straps go in first, so that the regular met5 straps after them
# are cut where they would come too close.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

set core_y0 [[[ord::get_db_block] getCoreArea] yMin]
set span    [floorplan::um [lindex [floorplan::core_box] 3]]
set width   1.60
foreach centre [lsort -integer [dict keys $pairs]] {
    lassign [dict get $pairs $centre] net distance
    add_pdn_stripe -grid core -layer met5 -width $width \
        -spacing [expr {[floorplan::um $distance] - $width}] \
        -starts_with [expr {$net eq "VSS" ? "GROUND" : "POWER"}] \
        -offset [floorplan::um [expr {$centre - $core_y0}]] \
        -pitch $span -number_of_straps 1 -extend_to_boundary
}
puts "Grid  [dict size $pairs] pairs of met5 straps on SRAM strips"

add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM has no met5 obstruction, so core met5 straps pass over it, and met4
# keeps out of the macro and its halo.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $floorplan::sram_master -grid_over_boundary \
    -halo [lrepeat 4 $floorplan::halo]
add_pdn_connect -grid sram -layers {met4 met5}
