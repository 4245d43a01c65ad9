# ============================================================================
# report_timing.tcl : placed timing at the slow corner
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "wns      [format %7.3f [sta::worst_slack -max]]"
puts "tns      [format %7.3f [sta::total_negative_slack -max]]"
puts "hold_wns [format %7.3f [sta::worst_slack -min]]"
puts "failing  [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Each path is given with its ends, its slack, the three cells that take
# longest and the time in wires. The ten worst endpoints come first, then the
# worst endpoint of each unit, since one unit's bus tends to fill the first list.
proc describe {title end} {
    set points [get_property $end points]
    set cells  {}
    set wire   0.0
    set logic  0.0
    set last   ""
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell    [get_cells -of_objects $pin]
        if {$last ne ""} {
            set step [expr {$arrival - [lindex $last 1]}]
            if {[get_full_name $cell] eq [get_full_name [lindex $last 0]]} {
                set logic [expr {$logic + $step}]
                lappend cells [list $step "[get_full_name $cell] ([get_property $cell ref_name])"]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set last [list $cell $arrival]
    }
    puts ""
    puts "$title slack [format %.3f [get_property $end slack]]"
    puts "  from   [get_full_name [get_property $end startpoint]]"
    puts "  to     [get_full_name [get_property $end endpoint]]"
    puts "  stages [llength $cells], cells [format %.3f $logic] ns, wire RC [format %.3f $wire] ns"
    foreach item [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
        puts "  [format %.3f [lindex $item 0]] ns [lindex $item 1]"
    }
}

set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach end [lrange $ends 0 9] {
    describe "path [incr rank]" $end
}

set units {}
foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    regsub {\.[^.]*$} $name {} unit
    if {$unit ni $units && [llength $units] < 10} {
        lappend units $unit
        describe "unit $unit" $end
    }
}

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------
puts ""
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3
