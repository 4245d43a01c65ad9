# ============================================================================
# bank_spread.tcl : half-perimeter of each register bank at placement
# ============================================================================
# Env: DB_IN (a placed database), SPREAD_OUT (a table), optional
# SPREAD_RADIUS (um, the distance within which one gate serves a group).

set db_in  $::env(DB_IN)
set out    $::env(SPREAD_OUT)
set radius [expr {[info exists ::env(SPREAD_RADIUS)] ? $::env(SPREAD_RADIUS) : 40.0}]

read_db $db_in
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Inferred bank gates: clock gates outside the RTL's wrapper
set banks {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] &&
        ![string match *.u_cell [$inst getName]]} {
        lappend banks $inst
    }
}
if {![llength $banks]} {
    error "bank_spread: no register-bank gates in $db_in"
}

# Groups as the clock hook forms them for copies: by x, a register joins
# the first group of fewer than 16 whose first register lies within the
# radius (Manhattan), and a lone register joins the nearest group within
# three radii
proc groups_of {points radius} {
    set groups {}
    foreach point [lsort -real -index 0 $points] {
        lassign $point x y
        set joined 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g 0] sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $radius && [llength [lindex $groups $g]] < 16} {
                lset groups $g end+1 $point
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $point]
        }
    }
    if {[llength $groups] < 2} {
        return 1
    }
    set kept {}
    set lone {}
    foreach group $groups {
        if {[llength $group] == 1} {
            lappend lone [lindex $group 0]
        } else {
            lappend kept $group
        }
    }
    if {![llength $kept]} {
        return 1
    }
    set count [llength $kept]
    foreach point $lone {
        lassign $point x y
        set best ""
        foreach group $kept {
            lassign [lindex $group 0] sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best > 3 * $radius} {
            incr count
        }
    }
    return $count
}

set channel [open $out w]
puts $channel "gate\tbits\thpwl_um\tgroups"
set hpwls {}
set copies 0
foreach gate $banks {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "bank_spread: [$gate getName] drives no net"
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {![llength $points]} {
        error "bank_spread: [$gate getName] clocks no register"
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [groups_of $points $radius]
    incr copies [expr {$groups - 1}]
    lappend hpwls $hpwl
    puts $channel [format "%s\t%d\t%.1f\t%d" [$gate getName] [llength $points] $hpwl $groups]
}
close $channel

set sorted [lsort -real $hpwls]
set count  [llength $sorted]
puts [format "Banks %d, half-perimeter median %.1f um, 90th %.1f um, largest %.1f um; groups within %.0f um: %d gates (%d copies)" \
    $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int($count * 0.9)}]] \
    [lindex $sorted end] $radius [expr {$count + $copies}] $copies]
