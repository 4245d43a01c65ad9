# ============================================================================
# endpoint_slack.tcl : every setup endpoint under a slack bound, with the
# start of its worst path
# ============================================================================
#
# Environment: DATABASE (a layout database), LIBS, SPEF (optional; without it
# the parasitics are estimated from placement), SDC, SDC_DIR (folder of the
# port-budget helper), BOUND_NS (endpoints with less slack are listed),
# IDEAL_CLOCKS (1 on a layout without a clock tree) and REPORT. Each line of
# the report is: slack, startpoint, endpoint. The run fails when the report
# cannot be written or no clock is found.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

source $::env(SDC_DIR)/sdc.tcl
if {![info exists ::env(IDEAL_CLOCKS)] || !$::env(IDEAL_CLOCKS)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[llength [all_clocks]] == 0} {
    puts "ERROR: no clock in $::env(SDC)"
    exit 1
}

set bound $::env(BOUND_NS)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $bound -sort_by_slack]
set out [open $::env(REPORT) w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out [format "%.4f %s %s" [get_property $path slack] $start $end]
}
close $out
puts "endpoints under $bound ns: [llength $paths]"
