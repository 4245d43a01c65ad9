# ============================================================================
# solver_sram_slack.tcl : slack of each solver's paths at its list SRAM
# ============================================================================

# Inputs
foreach name {DATABASE LIBS SPEF SDC SDC_DIR CLK_PERIOD_NS CORNER REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach file [list $::env(DATABASE) {*}$::env(LIBS) $::env(SPEF) $::env(SDC) $::env(SDC_DIR)/sdc.tcl] {
    if {![file isfile $file] || ![file readable $file]} {
        puts "ERROR: cannot read $file"
        exit 1
    }
}

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
read_spef $::env(SPEF)

source $::env(SDC_DIR)/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    return [lindex $paths 0]
}

# Worst path into each solver, keyed by the solver's index. The scan chain
# runs from capture registers into solver flops, and its hop is no read path.
proc worst_by_solver {kind args} {
    set found {}
    set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[regexp {/(SCD|SCE)$} $end]} {
            continue
        }
        if {[regexp {^g_solver\[([0-9]+)\]\.u_solver\.} $end -> solver] && ![dict exists $found $solver]} {
            dict set found $solver $path
        }
    }
    return $found
}

# A pin on a supply net or a tie cell has no path
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# One line of the report; returns 1 for a figure without a timed path
proc row {out plane solvers group check path} {
    if {$path eq ""} {
        puts $out [format "%-5s %-7s %-20s %-5s %8s  no timed path" $plane $solvers $group $check -]
        return 1
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out [format "%-5s %-7s %-20s %-5s %8.3f  %s -> %s" $plane $solvers $group $check \
                   [get_property $path slack] $start $end]
    return 0
}

set out [open $::env(REPORT) w]
puts $out [format "# %s, clk %s ns" $::env(CORNER) $::env(CLK_PERIOD_NS)]
puts $out [format "%-5s %-7s %-20s %-5s %8s  %s" plane solvers group check slack_ns "worst path"]
set count 0
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || ![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_list_sram\.u_macro$} $name -> plane]} {
        continue
    }
    set macro "g_lane\\\[$plane\\\].u_lane.u_list_sram.u_macro"
    incr count

    # Read data into the capture registers
    set dout [get_pins $macro/dout0*]
    set read_setup [find_timing_paths -path_delay max -from $dout -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set capture {}
    foreach path $read_setup {
        set register [[get_property $path endpoint] instance]
        dict set capture [get_full_name $register] $register
    }
    set capture [dict values $capture]

    # Capture registers into the solvers
    set into_setup {}
    set into_hold  {}
    if {[llength $capture]} {
        set into_setup [worst_by_solver max -from $capture]
        set into_hold  [worst_by_solver min -from $capture]
    }
    set solvers [lsort -integer [dict keys $into_setup]]
    set readers [expr {[llength $solvers] ? [join $solvers ,] : "none"}]
    if {![llength $solvers]} {
        incr missing
    }

    incr missing [row $out $plane $readers "dout0 to capture" setup [lindex $read_setup 0]]
    incr missing [row $out $plane $readers "dout0 to capture" hold [worst min -from $dout]]
    foreach solver $solvers {
        set hold [expr {[dict exists $into_hold $solver] ? [dict get $into_hold $solver] : ""}]
        incr missing [row $out $plane $solver "capture to solver" setup [dict get $into_setup $solver]]
        incr missing [row $out $plane $solver "capture to solver" hold $hold]
    }

    # Address and controls, from anywhere and from each solver
    set port {}
    foreach group {addr0 csb0 web0} {
        set pins {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match "$group*" $pin] && ![tied $iterm]} {
                lappend pins [get_pins "$macro/$pin"]
            }
        }
        if {![llength $pins]} {
            puts $out [format "%-5s %-7s %-20s %-5s %8s" $plane $readers $group - tied]
            continue
        }
        lappend port {*}$pins
        incr missing [row $out $plane $readers $group setup [worst max -to $pins]]
        incr missing [row $out $plane $readers $group hold [worst min -to $pins]]
    }
    foreach solver $solvers {
        set starts [get_pins -quiet "g_solver\\\[$solver\\\].u_solver.*/CLK"]
        set setup ""
        set hold  ""
        if {[llength $starts] && [llength $port]} {
            set setup [worst max -from $starts -to $port]
            set hold  [worst min -from $starts -to $port]
        }
        incr missing [row $out $plane $solver "solver to port 0" setup $setup]
        incr missing [row $out $plane $solver "solver to port 0" hold $hold]
    }
}
close $out

if {$count == 0} {
    puts "ERROR: no list SRAM found"
    exit 1
}
if {$missing} {
    puts "ERROR: $missing slack figures without a timed path"
    exit 1
}
puts "list SRAMs reported: $count"
