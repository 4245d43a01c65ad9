# ============================================================================
# route_repair.tcl : repair on the detailed routes, as the flow's hook
# ============================================================================

# Sourced after detailed routing and the antenna loop. Antenna repair puts
# in diodes, repeaters and load gates after every earlier slew repair, and
# the flow's own extraction reads less wire capacitance than sign-off's, so
# 14 pins were over the slew limit at sign-off on run trunk4. The routes are
# extracted here as sign-off extracts them at the slow corner (the kit's
# maximum-RC rules, with sign-off's via resistances), and slew, load, setup
# and hold are repaired with margins, routed and extracted again. Every net
# is extracted exactly.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# ROUTE_REPAIR_MARGINS, where the make include sets it, gives a setup margin
# and a slew margin of the revision's own in place of none and 20%
set setup_args {}
set slew_margin 20
if {[info exists ::env(ROUTE_REPAIR_MARGINS)] && $::env(ROUTE_REPAIR_MARGINS) ne ""} {
    lassign $::env(ROUTE_REPAIR_MARGINS) setup_margin slew_margin
    set setup_args [list -setup_margin $setup_margin]
}
repair_routed_timing -rounds 4 -hold_margin 0.05 {*}$setup_args \
    -extract_args [list -exact -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin 10]

# ----------------------------------------------------------------------------
# Slew left over the limit
# ----------------------------------------------------------------------------
# Where ROUTE_SLEW_BUFFERS is set, a load pin that is still over its slew
# limit after the repair gets a buffer halfway along the wire from its
# driver. On c0's layout with banks kept together, a list SRAM's write data
# pin was left at 1.16 ns against 0.90 ns, 690 um from its driver round the
# macro, because every round that repaired it lost setup elsewhere and was
# undone. Three rounds at most; a pin still over the limit stops the stage.
if {[info exists ::env(ROUTE_SLEW_BUFFERS)] && $::env(ROUTE_SLEW_BUFFERS) eq "1"} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    for {set round 1} {1} {incr round} {
        extract_parasitics -for_timing -exact -ext_model_file $rules
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set pins {}
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string match {\[*} $line] || $line eq "max slew" ||
                [string match "Pin *" $line] || [regexp {^-+$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
                error "slew repair, round $round: cannot read '$line'"
            }
            lappend pins $pin
        }
        puts "Slew check after repair, round $round: [llength $pins] pins over their limit"
        if {[llength $pins] == 0} {
            break
        }
        if {$round > 3} {
            error "slew repair: [llength $pins] pins still over their limit after 3 rounds: $pins"
        }

        follow_edits
        foreach name $pins {
            set slash  [string last / $name]
            set inst   [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set iterm  [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                error "slew repair: no driver on the net of $name"
            }
            lassign [$iterm getAvgXY] - x1 y1
            lassign [$driver getAvgXY] - x0 y0
            set x [expr {($x0 + $x1) / 2.0 / $micron}]
            set y [expr {($y0 + $y1) / 2.0 / $micron}]
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [sta::find_pin $name]] \
                            -location [list $x $y] -buffer_name slew_eco -net_name slew_eco]
            puts "Slew buffer [get_full_name $buffer] for $name at [format {%.1f %.1f} $x $y]"
        }
        puts "Slew edits routed: [follow_edits -detailed -extract_args [list -exact -ext_model_file $rules]]"
        global_route -end_incremental
    }
}

# ----------------------------------------------------------------------------
# Antennas as sign-off counts them
# ----------------------------------------------------------------------------
# The router's antenna check credits a diode or a load gate to every wire of
# its net, while sign-off's check (OpenROAD's model) credits it only to the
# wires that reach it through lower layers. On run clean-7d9ab91 an SRAM
# address pin was left at a side-area ratio of 944 on met3 against 400,
# which the router's check read as 226; with diodes only, the same pin came
# out at 1,861 beside a diode that only the router counted (trial t2). So the
# routed design is written out and checked by OpenROAD's model
# (scripts/antenna_check.tcl), and each pin that breaks a rule gets a buffer
# beside it, which leaves the pin a short net of its own. The edits are
# placed, routed and extracted, and the check runs again, three rounds at
# most. A pin still over the rule after them stops the stage.
set antenna_dir   $::env(REPORTS_DIR)/antenna_eco
set antenna_check [file normalize [file join [file dirname [info script]] .. scripts antenna_check.tcl]]
set antenna_lefs  [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
file mkdir $antenna_dir
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

for {set round 1} {1} {incr round} {
    set def  $antenna_dir/round$round.def
    set list $antenna_dir/round$round.txt
    write_def $def
    if {[catch {exec env ANTENNA_LEFS=$antenna_lefs ANTENNA_DEF=$def ANTENNA_REPORT=$antenna_dir/round$round.rpt \
                    ANTENNA_LIST=$list openroad -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] -exit $antenna_check \
                    > $antenna_dir/round$round.log 2>@1} message]} {
        error "antenna check, round $round: $message (see $antenna_dir/round$round.log)"
    }
    file delete $def
    set pins {}
    set file [open $list]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2} {
            error "antenna check, round $round: cannot read '$line' in $list"
        }
        lappend pins [lindex $line 1]
    }
    close $file
    puts "Antenna check by sign-off's model, round $round: [llength $pins] pins over a rule"
    if {[llength $pins] == 0} {
        break
    }
    if {$round > 3} {
        error "antenna check: [llength $pins] pins still over a rule after 3 rounds: $pins"
    }

    follow_edits
    foreach name $pins {
        set slash [string last / $name]
        set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set pin   [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Off the nearest edge of a macro, clear of its 5 um halo
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set away [expr {round(7.0 * $micron)}]
            set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                           [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
                west  { set x [expr {[$box xMin] - $away}] }
                east  { set x [expr {[$box xMax] + $away}] }
                south { set y [expr {[$box yMin] - $away}] }
                north { set y [expr {[$box yMax] + $away}] }
            }
        }
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list [sta::find_pin $name]] \
                        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                        -buffer_name antenna_eco -net_name antenna_eco]
        puts "Antenna buffer [get_full_name $buffer] for $name"
    }
    puts "Antenna edits routed: [follow_edits -detailed -extract_args [list -exact -ext_model_file $rules]]"
    global_route -end_incremental
}
