# ============================================================================
# check_layout.tcl : placed-layout checks for CI
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

set block  [ord::get_db_block]
set failed 0
set passed 0

# A pin on a net that only a tie cell drives, low
proc tied_low {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            return [expr {[string match *__conb_* [[[$driver getInst] getMaster] getName]] &&
                          [[$driver getMTerm] getName] eq "LO"}]
        }
    }
    return 0
}

proc verdict {name problems} {
    global failed passed
    if {[llength $problems]} {
        incr failed
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        incr passed
        puts "check $name: pass"
    }
}

if {$::env(CHECK) eq "layout"} {

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    # Each is fixed, on the manufacturing grid, inside the core and clear of
    # every other macro.
    set grid   [[$block getTech] getManufacturingGrid]
    set core   [$block getCoreArea]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name at ($x, $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name reaches outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {![llength $macros]} {
        lappend problems "the block has no macro"
    }
    verdict macros $problems

    # ------------------------------------------------------------------------
    # Standard cells
    # ------------------------------------------------------------------------
    set problems {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] is not placed"
        }
    }
    if {[catch {check_placement -verbose} result]} {
        lappend problems "check_placement: $result"
    } elseif {[string is integer -strict $result] && $result > 0} {
        lappend problems "check_placement: $result violations"
    }
    verdict placement $problems

    # ------------------------------------------------------------------------
    # Supplies
    # ------------------------------------------------------------------------
    # Every supply pin sits on a supply net, and each supply net is one piece
    # from its block pins to every cell and macro.
    set problems {}
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies $net
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
            } elseif {[$net getSigType] ne $kind} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
            }
        }
    }
    if {![llength $supplies]} {
        lappend problems "the block has no supply net"
    }
    foreach net $supplies {
        if {[catch {check_power_grid -net [$net getName]} result]} {
            lappend problems "[$net getName]: $result"
        }
    }
    verdict supplies $problems

} else {

    # ------------------------------------------------------------------------
    # Constraints of one mode
    # ------------------------------------------------------------------------
    # The log between these markers must hold no warning: the wrapper fails a
    # constraint that names nothing or does nothing.
    puts "sdc-read-begin $::env(SDC)"
    read_sdc $::env(SDC)
    puts "sdc-read-end $::env(SDC)"

    # A port without a delay passes only where a bound times all its paths
    with_output_to_variable text { check_setup -verbose }
    set problems {}
    set list ""
    set unclocked_line ""
    set tied 0
    foreach line [split $text \n] {
        if {[regexp {unclocked register/latch pins} $line]} {
            set list unclocked
            set unclocked_line [string trim $line]
        } elseif {[regexp {unconstrained endpoint} $line]} {
            set list endpoints
            lappend problems [string trim $line]
        } elseif {[regexp {missing set_input_delay} $line]} {
            set list inputs
        } elseif {[regexp {missing set_output_delay} $line]} {
            set list outputs
        } elseif {[regexp {^Warning} $line]} {
            set list other
            lappend problems [string trim $line]
        } elseif {[regexp {^\s+(\S+)} $line -> object]} {
            if {$list eq "unclocked"} {
                # A spare flop's clock is tied low by its cluster's tie cell
                if {[tied_low $object]} {
                    incr tied
                } else {
                    if {$unclocked_line ne ""} {
                        lappend problems $unclocked_line
                        set unclocked_line ""
                    }
                    lappend problems "    $object"
                }
                continue
            } elseif {$list eq "inputs"} {
                set paths [find_timing_paths -from [get_ports $object] -path_delay max]
            } elseif {$list eq "outputs"} {
                set paths [find_timing_paths -to [get_ports $object] -path_delay max]
            } else {
                lappend problems "    $object"
                continue
            }
            if {![llength $paths]} {
                lappend problems "port $object has no delay and no bound"
            }
        }
    }
    if {$tied} {
        puts "    note: $tied register clock pins tied low by a tie cell are not clocked"
    }
    verdict "constrained [file tail $::env(SDC)]" $problems
}

puts "layout checks: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
