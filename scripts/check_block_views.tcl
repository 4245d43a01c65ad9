# ============================================================================
# check_block_views.tcl : netlist, SPEF, SDC and reports read back
# ============================================================================

# The block's own netlist is linked with the cell views of one corner, takes
# that corner's SPEF and one mode's SDC, and is timed again against the
# summary of the hand-off reports. Exit 1 is a fault in the views, exit 2 a
# check that could not run.
if {![info exists ::block_check_running]} {
    set ::block_check_running 1
    if {[catch {source [info script]} message]} {
        puts "ERROR: $message"
        exit 2
    }
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set tech_lef  [setting BLOCK_TECH_LEF]
set cell_lefs [setting BLOCK_LEFS]
set libs      [setting BLOCK_LIBS]
set design    [setting BLOCK_DESIGN]
set corner    [setting BLOCK_CORNER]
set mode      [setting BLOCK_MODE]
set netlist   [setting BLOCK_NETLIST]
set supply    [setting BLOCK_SUPPLY]
set spef      [optional BLOCK_SPEF]
set sdc       [optional BLOCK_SDC]
set report    [optional BLOCK_REPORT]
set summary   [optional BLOCK_SUMMARY]
set retime    [optional BLOCK_RETIME]
set name      "[file tail $netlist] $mode $corner"

if {$retime eq "1" && ($spef eq "" || $sdc eq "" || $summary eq "")} {
    puts "ERROR: timing again needs BLOCK_SPEF, BLOCK_SDC and BLOCK_SUMMARY"
    exit 2
}

foreach file [list $tech_lef {*}$cell_lefs {*}$libs $netlist {*}$spef {*}$sdc {*}$report {*}$summary] {
    if {![file readable $file]} {
        puts "ERROR: cannot read $file"
        exit 2
    }
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set insts [$block getInsts]
set supply_pins 0
set supply_nets 0
foreach inst $insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            incr supply_pins
            if {[$iterm getNet] ne "NULL"} {
                incr supply_nets
            }
        }
    }
}
puts [format "netlist     %s, %d instances, %d of %d supply pins joined" \
          [file tail $netlist] [llength $insts] $supply_nets $supply_pins]
if {[llength $insts] == 0} {
    fault "the netlist holds no instances"
}
if {$supply && $supply_nets != $supply_pins} {
    fault "[expr {$supply_pins - $supply_nets}] supply pins are not joined in the netlist with supplies"
}
if {!$supply && $supply_nets != 0} {
    fault "$supply_nets supply pins are joined in the netlist without supplies"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Outputs that drive no load, such as unused SRAM data and tie cells' spare
# sides, have no parasitics in any SPEF. Any other driver without them is a
# net that the file lacks.
if {$spef ne ""} {
    set open_outputs 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
                incr open_outputs
            }
        }
    }

    read_spef $spef
    with_output_to_variable text {
        report_parasitic_annotation
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fault "the annotation report of [file tail $spef] does not parse"
    } else {
        puts "spef        [file tail $spef], $unannotated drivers without parasitics ($open_outputs without load), $partial in part"
        if {$unannotated != $open_outputs || $partial > 0} {
            fault "[file tail $spef] leaves [expr {$unannotated - $open_outputs}] loaded drivers without parasitics and $partial in part"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$sdc ne ""} {
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    puts "sdc         [file tail $sdc], clocks $clocks"
    if {$clocks ne {clk pclk}} {
        fault "[file tail $sdc] defines the clocks {$clocks}, not {clk pclk}"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Every line of the summary names this corner and mode, each check and group
# once, and a slack that the report's section heading repeats. The SDC holds
# the reference registers that the port budgets chose at the corner it was
# written at, and there the netlist with its SPEF must time as the reports do.
if {$summary ne ""} {
    source [file join [file dirname [info script]] timing_groups.tcl]
    set file [open $report]
    set report_text [read $file]
    close $file
    set file [open $summary]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set seen {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(-?\d+\.\d{3}|none)$} $line \
                  -> line_corner line_mode check group slack]} {
            fault "summary line does not parse: $line"
            continue
        }
        if {$line_corner ne $corner || $line_mode ne $mode} {
            fault "summary line of another corner or mode: $line"
        }
        if {![dict exists $timing_groups $group]} {
            fault "summary line of an unknown group: $line"
            continue
        }
        if {[dict exists $seen "$check $group"]} {
            fault "summary line given twice: $line"
        }
        dict set seen "$check $group" $slack
        if {![regexp -line "^# $check $group worst slack (\\S+)\$" $report_text -> reported]} {
            fault "the report has no section $check $group"
        } elseif {$reported ne $slack} {
            fault "the report gives $reported for $check $group, the summary $slack"
        }
    }

    set timed 0
    foreach {check delay} $timing_checks {
        foreach {group selection} $timing_groups {
            if {![dict exists $seen "$check $group"]} {
                fault "the summary lacks $check $group"
                continue
            }
            if {$retime ne "1"} {
                continue
            }
            set listed [dict get $seen "$check $group"]
            set slack [group_slack $delay $selection]
            incr timed
            if {($listed eq "none") != ($slack eq "none") ||
                ($slack ne "none" && abs($slack - $listed) > 0.002)} {
                fault "$check $group times $slack ns on the netlist, the summary gives $listed"
            }
        }
    }
    puts "reports     [llength $lines] summary lines, $timed timed again on the netlist"
}

puts ""
if {[llength $faults]} {
    puts "views $name: FAIL"
    exit 1
}
puts "views $name: pass"
exit 0
