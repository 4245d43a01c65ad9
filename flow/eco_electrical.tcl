# ============================================================================
# eco_electrical.tcl : slew and load repair on the routed layout
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(ECO_DIR)
set top      $::env(DESIGN_NAME)
# The platform's extraction rules read these nets at about half the
# capacitance that the PDK's rules give, so repair works from the latter.
set rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Layers, adjustments and tie padding as at global routing
source [file join $flow_dir route_prepare.tcl]

# ----------------------------------------------------------------------------
# Limits before
# ----------------------------------------------------------------------------
# Sign-off's own parasitics, where a sign-off run has written them, so that
# repair sees the loads that sign-off judges
if {[info exists ::env(ECO_SPEF)] && [file exists $::env(ECO_SPEF)]} {
    read_spef $::env(ECO_SPEF)
    puts "ECO parasitics from $::env(ECO_SPEF)"
} else {
    extract_parasitics -ext_model_file $rules
    puts "ECO parasitics extracted with $rules"
}
puts "ECO limits before repair"
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The antenna loop after detailed routing adds diodes and buffers on nets that
# were repaired already, so the repair keeps a margin for the next round.
set margin 20
repair_design -slew_margin $margin -cap_margin $margin

# Shift mode drives the scan inputs from a buf_4, whose 353.4 fF limit flow.sdc
# does not apply to a port, so scan_in[0] is measured here and buffered if over.
set scan_net  [[$block findBTerm {scan_in[0]}] getNet]
set scan_cap  [[sta::find_net [$scan_net getName]] capacitance [sta::cmd_corner] max]
set scan_max  [expr {353.4e-15 * (100 - $margin) / 100}]
puts [format "ECO scan_in\[0\] load %.1f fF, limit %.1f fF" [expr {$scan_cap * 1e15}] [expr {$scan_max * 1e15}]]
# The first chain starts at the far corner, so the port's wire is long
# whatever the estimate says. The buffer goes halfway along it, so each half
# stays under the limit.
if {[$block findInst eco_scan_in] eq "NULL" || [$block findInst eco_scan_in] eq ""} {
    set port_box [[$block findBTerm {scan_in[0]}] getBBox]
    set load     [[lindex [$scan_net getITerms] 0] getInst]
    set micron   [$block getDbUnitsPerMicron]
    set x [expr {([$port_box xCenter] + [lindex [$load getLocation] 0]) / 2.0 / $micron}]
    set y [expr {([$port_box yCenter] + [lindex [$load getLocation] 1]) / 2.0 / $micron}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$scan_net getName] \
        -location [list $x $y] -buffer_name eco_scan_in -net_name eco_scan_in
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that repair left alone are locked, so only the new and resized ones
# move and the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

source [file join $flow_dir floorplan regions.tcl]
detailed_placement
source [file join $flow_dir cts_prepare.tcl]

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose cells changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
set route_args [list -output_drc $out_dir/route_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $out_dir/antennas.log

# ----------------------------------------------------------------------------
# Fill and supply
# ----------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Limits after
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
puts "ECO limits after repair"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns
write_spef $out_dir/$top.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $out_dir/$top.odb
write_def $out_dir/$top.def

set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/$top.v
