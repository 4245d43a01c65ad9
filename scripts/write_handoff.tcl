# ============================================================================
# write_handoff.tcl : hand-off views of one corner and mode
# ============================================================================

set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The first mode of a corner extracts, the others read its SPEF
if {[info exists ::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The model leaves out exceptions given with -to or -through, such as the
# functional bound on the scan outputs.
write_timing_model -library_name "$::env(DESIGN)_$::env(MODE)_$::env(CORNER)" $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# Taps and fill hold no logic, so only the netlist with supplies keeps them
if {[info exists ::env(VERILOG_OUT)]} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [[$inst getMaster] getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG_OUT)
    write_verilog -include_pwr_gnd $::env(SUPPLY_VERILOG_OUT)
}

# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------
# The reports and the written SDC time the block as the mode's constraints
# give it, with the driving cells that the model leaves out. The SDC is
# written resolved, so that it needs neither the port budget helper nor the
# layout to read.
read_sdc $::env(DRIVE_SDC)

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
}

if {[info exists ::env(REPORT)]} {
    source [file join [file dirname [info script]] timing_groups.tcl]
    set report  [open $::env(REPORT) w]
    set summary [open $::env(SUMMARY) w]
    foreach {check delay} $timing_checks {
        foreach {group selection} $timing_groups {
            set slack [group_slack $delay $selection]
            puts $summary [format "%-13s %-6s %-6s %-11s %s" $::env(CORNER) $::env(MODE) $check $group $slack]
            with_output_to_variable text {
                report_checks -path_delay $delay {*}[group_options $selection] -sort_by_slack \
                    -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
            }
            puts $report [string repeat = 78]
            puts $report "# $check $group worst slack $slack"
            puts $report [string repeat = 78]
            puts $report $text
        }
    }
    close $summary
    close $report
}
