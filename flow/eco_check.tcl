# ============================================================================
# eco_check.tcl : timing, slew and load of a layout at one corner and grade
# ============================================================================
#
# Environment: DATABASE, LIBS, RULES (extraction rules of the corner), SDC,
# CLK_PERIOD_NS, ENDPOINTS (pins whose slack is reported), REPORT, and
# START_SIDE = 1 for the start's layout, where an endpoint of the change may
# have no path yet (a D pin that the start ties) and reads none. The
# routes are extracted as sign-off extracts them, with the kit's rules and
# sign-off's via resistances. The report gives the worst setup and hold
# slack, the slack at each endpoint, and the slew, load and fanout
# violations; the session fails if any figure could not be read.

foreach name {DATABASE LIBS RULES SDC CLK_PERIOD_NS ENDPOINTS REPORT} {
    if {![info exists ::env($name)]} {
        error "eco_check: $name is not set"
    }
}

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef

set handle [open $::env(REPORT) w]
puts $handle "period [format %.1f $::env(CLK_PERIOD_NS)]"
puts $handle "setup_worst [format %.3f [sta::worst_slack -max]]"
puts $handle "hold_worst [format %.3f [sta::worst_slack -min]]"

# ----------------------------------------------------------------------------
# Endpoints of the change
# ----------------------------------------------------------------------------
foreach name $::env(ENDPOINTS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "eco_check: no pin $name"
    }
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -to $pin -path_delay $delay]
        if {[llength $paths] == 0} {
            if {[info exists ::env(START_SIDE)] && $::env(START_SIDE)} {
                puts $handle "$kind $name none"
                continue
            }
            error "eco_check: no $kind path to $name"
        }
        puts $handle "$kind $name [format %.3f [get_property [lindex $paths 0] slack]]"
    }
}

# ----------------------------------------------------------------------------
# Slew, load and fanout
# ----------------------------------------------------------------------------
puts $handle "slew_violations [sta::max_slew_violation_count]"
puts $handle "capacitance_violations [sta::max_capacitance_violation_count]"
puts $handle "fanout_violations [sta::max_fanout_violation_count]"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators
