# ============================================================================
# check_clock_tree.tcl : clock insertion delay and skew against caps
# ============================================================================

# Settings come from the environment. Exit 1 is a cap exceeded, exit 2 a
# check that could not run. The tool exits 1 on a Tcl error, so the script
# runs itself inside a catch to turn a crash into exit 2.
if {![info exists ::clock_check_running]} {
    set ::clock_check_running 1
    if {[catch {source [info script]} message]} {
        puts "ERROR: $message"
        exit 2
    }
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout    [setting CLOCK_LAYOUT ""]
set lefs      [setting CLOCK_LEFS ""]
set cell_dir  [setting CLOCK_CELL_LIB_DIR /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib]
set macro_lib [setting CLOCK_SRAM_LIB ""]
set sdc_dir   [setting CLOCK_SDC_DIR constraints]
set spef      [setting CLOCK_SPEF ""]
set rc_script [setting CLOCK_RC_TCL ""]
set gate_pattern [setting CLOCK_GATE_PATTERN *dlclkp*]
set corners   [setting CLOCK_CORNERS "ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80"]
set modes     [setting CLOCK_MODES "func shift"]
set clocks    [setting CLOCK_NAMES "clk pclk"]
set caps      [setting CLOCK_CAPS "clk 3.5 0.6"]
set derate    [setting CLOCK_DERATE nominal]
set threads   [setting CLOCK_THREADS 4]

# A net that drives more than this many clock pins has not been through the
# tree builder, whose clusters stay near thirty.
set sinks_per_net_max [setting CLOCK_SINKS_PER_NET_MAX 100]

# Registers whose arrival is given one by one (a metal-only change's new sinks)
set named_sinks [setting CLOCK_NAMED_SINKS ""]

proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Each pair of mode and corner runs in a session of its own, because a mode
# is a whole SDC and the pin properties give one corner at a time.
if {[llength $modes] * [llength $corners] > 1} {
    set worst 0
    foreach mode $modes {
        foreach corner $corners {
            set ::env(CLOCK_MODES)   $mode
            set ::env(CLOCK_CORNERS) $corner
            set status 0
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message options]} {
                set code [dict get $options -errorcode]
                if {[lindex $code 0] eq "CHILDSTATUS"} {
                    set status [lindex $code 2]
                } else {
                    puts "ERROR: $mode $corner did not run: $message"
                    set status 2
                }
            }
            if {$status ni {0 1}} {
                set worst 2
            } elseif {$status == 1 && $worst == 0} {
                set worst 1
            }
        }
    }
    puts ""
    puts "clock tree [lindex {pass FAIL ERROR} $worst]: modes $modes, corners $corners"
    exit $worst
}
set mode   $modes
set corner $corners

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set sdc [file join $sdc_dir $mode.sdc]

# A SPEF path can hold {corner}, for the views' extraction of each corner
set spef [string map [list "{corner}" $corner] $spef]

foreach file [list $layout $macro_lib $sdc {*}$lefs {*}$spef {*}$rc_script] {
    if {$file eq "" || ![file readable $file]} {
        give_up "cannot read '$file' (set CLOCK_LAYOUT, CLOCK_SRAM_LIB and the other CLOCK_* paths)"
    }
}
set cap_table {}
foreach {clock latency_max skew_max} $caps {
    if {![string is double -strict $latency_max] || ![string is double -strict $skew_max]} {
        give_up "CLOCK_CAPS takes triples of clock, latency and skew in ns, not '$caps'"
    }
    dict set cap_table $clock [list $latency_max $skew_max]
}
if {$derate ni {nominal sdc}} {
    give_up "CLOCK_DERATE is nominal or sdc, not '$derate'"
}

if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
set cell_lib [file join $cell_dir sky130_fd_sc_hd__$corner.lib]
if {![file readable $cell_lib]} {
    give_up "no Liberty for corner $corner ($cell_lib)"
}
read_liberty $cell_lib
read_liberty $macro_lib

switch -glob -- $layout {
    *.odb {
        read_db $layout
    }
    *.def {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $layout
    }
    *.v {
        read_verilog $layout
        link_design [setting CLOCK_TOP repair_analyzer]
    }
    default {
        give_up "layout '$layout' is neither .odb, .def nor .v"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets of the SDC count from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The caps bound the tree itself, so the SDC's derates are taken out unless
# asked for. With them the late arrival of each pin is measured.
if {$derate eq "nominal"} {
    unset_timing_derate
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {[info commands estimate_parasitics] eq ""} {
    give_up "no SPEF given, and this tool cannot estimate parasitics"
} else {
    if {$rc_script ne ""} {
        source $rc_script
    }
    # A layout read from disk has no global routes in the session, and the
    # first try then fails with an error message before falling back.
    if {![catch {estimate_parasitics -global_routing}]} {
        set parasitics "estimated from global routing"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register and SRAM clock pins. Clock gates are part of the tree, not sinks,
# and neither is a clock pin tied low by a tie cell (an unused SRAM port).
proc tied_low {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]] &&
            [get_property $driver lib_pin_name] eq "LO"} {
            return 1
        }
    }
    return 0
}

set tied_pins {}

proc clock_sinks {clock} {
    global tied_pins
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[tied_low $pin]} {
            dict lappend tied_pins $clock [get_full_name $pin]
            continue
        }
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Clock gates of a clock, and the sink pins below each through the leaf
# inverters and buffers
proc clock_gates {clock} {
    set gates {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $::gate_pattern"] {
        set input  [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [llength $output] != 1} {
            give_up "clock gate [get_full_name $cell] has no single clock input and output"
        }
        set names [lmap item [get_property $input clocks] {get_property $item name}]
        if {$clock in $names} {
            lappend gates [list [get_full_name $cell] $input $output]
        }
    }
    return $gates
}

proc gate_sinks {gate_name output_pin sink_names} {
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$candidate getName]] eq $gate_name} {
            set inst $candidate
            break
        }
    }
    if {$inst eq ""} {
        give_up "clock gate $gate_name is not in the layout"
    }
    set term [get_property $output_pin lib_pin_name]
    set queue [list [[$inst findITerm $term] getNet]]
    set found {}
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $sink_names $name]} {
                lappend found $name
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {([$master isSequential] && ![string match $::gate_pattern [$master getName]]) || [$master isBlock]} {
                continue
            }
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return $found
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc ns {value} {
    format %.3f $value
}

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------
set sinks {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        give_up "clock $clock is not defined by $sdc"
    }
    dict set sinks $clock [clock_sinks $clock]
    if {![llength [dict get $sinks $clock]]} {
        give_up "clock $clock reaches no register or SRAM"
    }
    set per_net {}
    foreach pin [dict get $sinks $clock] {
        dict incr per_net [get_full_name [get_nets -of_objects $pin]]
    }
    set widest [lrange [lsort -integer -decreasing -stride 2 -index 1 $per_net] 0 1]
    if {[lindex $widest 1] > $sinks_per_net_max} {
        give_up "no clock tree: net [lindex $widest 0] of $clock drives [lindex $widest 1] clock pins"
    }
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
puts "layout      $layout"
puts "mode        $mode ($sdc)"
puts "parasitics  $parasitics"
puts "derates     [expr {$derate eq "nominal" ? "none (nominal tree)" : "as the SDC sets, late arrival"}]"

set failures {}
foreach clock $clocks {
    set latencies {}
    set macro_latencies {}
    set slews {}
    foreach pin [dict get $sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            give_up "no arrival of $clock at [get_full_name $pin] ($corner)"
        }
        lappend latencies [list $arrival $pin]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            lappend macro_latencies $arrival
        }
        lappend slews [expr {max([get_property $pin slew_max_rise],
                                 [get_property $pin slew_max_fall])}]
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [summary [lmap item $latencies {lindex $item 0}]] low mean high
    set spread [expr {$high - $low}]

    # Launch and capture pairs, from the skew report
    set pair_skew {}
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clocks $clock -digits 4}
        if {![regexp {([-\d.]+) source latency.*?([-\d.]+) target latency (\S+).*?([-\d.]+) CRPR} $text -> source target capture crpr]} {
            give_up "cannot read report_clock_skew -$check for $clock ($corner)"
        }
        dict set pair_skew $check [list [expr {$source + $target + $crpr}] $capture]
    }

    puts ""
    puts "== $mode $corner $clock"
    puts [format "  %-26s %d (%d SRAM)" sinks [llength $latencies] [llength $macro_latencies]]
    if {[dict exists $tied_pins $clock]} {
        puts [format "  %-26s %d" "clock pins tied low" [llength [lsort -unique [dict get $tied_pins $clock]]]]
    }
    puts [format "  %-26s %s / %s / %s ns" "insertion min/mean/max" [ns $low] [ns $mean] [ns $high]]
    puts [format "  %-26s %s" "  earliest" [get_full_name [lindex $latencies 0 1]]]
    puts [format "  %-26s %s" "  latest" [get_full_name [lindex $latencies end 1]]]
    if {[llength $macro_latencies]} {
        puts [format "  %-26s %s / %s / %s ns" "SRAM min/mean/max" {*}[lmap value [summary $macro_latencies] {ns $value}]]
    }
    puts [format "  %-26s %s ns" "skew over all sinks" [ns $spread]]
    foreach check {setup hold} {
        lassign [dict get $pair_skew $check] skew capture
        puts [format "  %-26s %s ns at %s" "worst $check pair skew" [ns $skew] $capture]
    }
    puts [format "  %-26s %s ns" "clock pin slew max" [ns [tcl::mathfunc::max {*}$slews]]]
    set found {}
    foreach item $latencies {
        set name [string map {\\ ""} [get_full_name [get_cells -of_objects [lindex $item 1]]]]
        if {$name in $named_sinks} {
            lappend found $name
            puts [format "  %-26s %s ns, %.0f%% of the way from earliest to latest" "sink $name" \
                [ns [lindex $item 0]] [expr {$spread > 0 ? 100.0 * ([lindex $item 0] - $low) / $spread : 0.0}]]
        }
    }
    if {$clock eq [lindex $clocks 0]} {
        foreach name $named_sinks {
            if {$name ni $found} {
                give_up "named sink $name is no register of $clock ($corner)"
            }
        }
    }

    # Each gate's own delay and the leaves below it
    set sink_names [dict create]
    foreach item $latencies {
        dict set sink_names [string map {\\ ""} [get_full_name [lindex $item 1]]] [lindex $item 0]
    }
    foreach gate [lsort -index 0 [clock_gates $clock]] {
        lassign $gate cell input output
        set at_input  [get_property $input arrival_max_rise]
        set at_output [get_property $output arrival_max_rise]
        if {![string is double -strict $at_input] || ![string is double -strict $at_output]} {
            give_up "no arrival of $clock at clock gate $cell ($corner)"
        }
        set below [gate_sinks [string map {\\ ""} $cell] $output $sink_names]
        if {![llength $below]} {
            give_up "clock gate $cell drives no register ($corner)"
        }
        # Names of their own, so that the insertion delay above stays for the cap
        lassign [summary [lmap name $below {expr {[dict get $sink_names $name] - $at_output}}]] leaf_low leaf_mean leaf_high
        puts [format "  gate %-40s %5d sinks  gate %s ns  leaves %s / %s / %s ns" \
            [string map {\\ ""} $cell] [llength $below] [ns [expr {$at_output - $at_input}]] \
            [ns $leaf_low] [ns $leaf_mean] [ns $leaf_high]]
    }

    if {[dict exists $cap_table $clock]} {
        lassign [dict get $cap_table $clock] latency_max skew_max
        if {$high > $latency_max} {
            lappend failures "FAIL $mode $corner $clock insertion delay [ns $high] ns > $latency_max ns"
        }
        if {$spread > $skew_max} {
            lappend failures "FAIL $mode $corner $clock skew [ns $spread] ns > $skew_max ns"
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM gates at their pins
# ----------------------------------------------------------------------------
# A gate that alone drives an SRAM clock pin must stand beside that pin:
# its centre within this Manhattan distance (um) of the pin's.
set sram_gate_max [setting CLOCK_SRAM_GATE_MAX 20.0]
if {![catch {ord::get_db_block} block] && $block ne "NULL"} {
    set scale [$block getDbUnitsPerMicron]
    set sram_gates 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set pin [lindex $loads 0]
        lassign [$pin getAvgXY] - px py
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $px) +
                             abs(([$box yMin] + [$box yMax]) / 2.0 - $py)) / $scale}]
        incr sram_gates
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $sram_gate_max} {
            lappend failures [format "FAIL SRAM gate %s %.1f um from %s/%s > %.1f um" [$inst getName] \
                $distance [[$pin getInst] getName] [[$pin getMTerm] getName] $sram_gate_max]
        }
    }
    if {$sram_gates} {
        puts ""
        puts [format "SRAM gates  %d, farthest %.1f um from its macro clock pin (limit %.1f um)" \
            $sram_gates $farthest $sram_gate_max]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach failure $failures {
    puts $failure
}
if {[llength $failures]} {
    puts "$mode $corner: FAIL"
    exit 1
}
puts "$mode $corner: pass"
exit 0
