# ============================================================================
# cut_count.tcl : nets and tracks across SRAM columns and mouths
# ============================================================================
#
# A net crosses a cut when its pins lie on both sides, and a channel mouth
# when it has pins inside the channel and beyond that end. Tracks are scaled
# by the global router's layer adjustments, read from the route hook.

source [file join [file dirname [info script]] .. flow floorplan geometry.tcl]

foreach name {DB ROUTE_PREPARE REPORT} {
    if {![info exists ::env($name)]} {
        error "cut_count: $name is not set"
    }
}
set top_pairs [expr {[info exists ::env(TOP_PAIRS)] ? $::env(TOP_PAIRS) : 12}]

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [[$block getDb] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {v} {
    return [format %.1f [expr {double($v) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Capacity adjustments of the global router
# ----------------------------------------------------------------------------
set adjust [dict create]
set handle [open $::env(ROUTE_PREPARE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)} $line -> layer value]} {
        dict set adjust $layer $value
    }
}
close $handle
if {[dict size $adjust] == 0} {
    error "cut_count: no layer adjustment found in $::env(ROUTE_PREPARE)"
}

# Routing layers that the router uses, with direction and pitch
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {![dict exists $adjust $name]} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "cut_count: layer $name has no track grid"
    }
    lappend layers [list $name [$layer getDirection] $grid $layer]
}
if {[llength $layers] != [dict size $adjust]} {
    error "cut_count: [llength $layers] routing layers found for [dict size $adjust] adjustments"
}

# ----------------------------------------------------------------------------
# Obstructions per layer: macro obstructions and pins, supply wires
# ----------------------------------------------------------------------------
array set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach obs [$master getObstructions] {
        set layer [$obs getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend blocked([$layer getName]) \
            [floorplan::placed_rect $inst [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            lappend blocked([[$box getTechLayer] getName]) \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Free tracks of one layer across a cut. A vertical cut at x from y0 to y1 is
# crossed by horizontal tracks (y coordinates); a horizontal cut at y from x0
# to x1 by vertical ones. A track is taken where an obstruction on the layer
# covers the cut line and reaches within half a pitch of the track.
proc free_tracks {entry orient at low high} {
    lassign $entry name direction grid layer
    if {$orient eq "vertical"} {
        if {$direction ne "HORIZONTAL"} { return 0 }
        set coords [$grid getGridY]
    } else {
        if {$direction ne "VERTICAL"} { return 0 }
        set coords [$grid getGridX]
    }
    set pitch [$layer getPitch]
    set reach [expr {$pitch / 2}]
    set spans {}
    if {[info exists ::blocked($name)]} {
        foreach box $::blocked($name) {
            lassign $box bx0 by0 bx1 by1
            if {$orient eq "vertical"} {
                if {$bx0 <= $at && $bx1 >= $at} {
                    lappend spans [list [expr {$by0 - $reach}] [expr {$by1 + $reach}]]
                }
            } else {
                if {$by0 <= $at && $by1 >= $at} {
                    lappend spans [list [expr {$bx0 - $reach}] [expr {$bx1 + $reach}]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set free 0
    set index 0
    set count [llength $spans]
    foreach t $coords {
        if {$t < $low || $t >= $high} {
            continue
        }
        set taken 0
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $t} {
                break
            }
            if {$s1 >= $t} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            incr free
        }
    }
    return $free
}

proc tracks {orient at low high} {
    set raw 0
    set adjusted 0.0
    set parts {}
    foreach entry $::layers {
        set free [free_tracks $entry $orient $at $low $high]
        if {$free == 0} {
            continue
        }
        set name [lindex $entry 0]
        set scaled [expr {$free * (1.0 - [dict get $::adjust $name])}]
        incr raw $free
        set adjusted [expr {$adjusted + $scaled}]
        lappend parts "$name $free"
    }
    return [list $raw [expr {int(floor($adjusted))}] [join $parts ", "]]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    set parts [split $name .]
    set unit {}
    foreach part [lrange $parts 0 end-1] {
        if {[regexp {^g_([a-z_]+)\[(\d+)\]$} $part -> kind index]} {
            lappend unit $kind$index
        } elseif {[regexp {^u_(lane|solver)$} $part]} {
            continue
        } elseif {[regexp {^u_(.+)$} $part -> rest]} {
            lappend unit $rest
        } else {
            break
        }
        if {[llength $unit] == 2} {
            break
        }
    }
    if {[llength $unit] == 0} {
        return top
    }
    return [join $unit /]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Registers and macros name their unit; the rest are tagged backwards from
# the inputs of tagged cells, level by level, and keep the first unit found.
array set unit {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        set unit($inst) [unit_of_name [$inst getName]]
        lappend queue $inst
    }
}
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set source [driver_of $net]
            if {$source eq "" || [info exists unit($source)]} {
                continue
            }
            set unit($source) $unit($inst)
            lappend next $source
        }
    }
    set queue $next
}

proc unit_of {inst} {
    if {[info exists ::unit($inst)]} {
        return $::unit($inst)
    }
    return port
}

# ----------------------------------------------------------------------------
# Net pins: {x y unit is_driver}
# ----------------------------------------------------------------------------
set signal_nets {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced] && ![$inst isFixed]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins [list $x $y [unit_of $inst] [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] \
                           "port:[$bterm getName]" [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    if {[llength $pins] < 2} {
        continue
    }
    if {$type eq "CLOCK"} {
        lappend clock_nets $pins
    } else {
        lappend signal_nets $pins
    }
}

# Units of one side: the driver's if it is there, else the two commonest
proc side_unit {pins} {
    set counts [dict create]
    foreach pin $pins {
        lassign $pin x y name is_driver
        if {[string match port:* $name]} {
            set name port
        }
        if {$is_driver} {
            return $name
        }
        dict incr counts $name
    }
    set rows {}
    dict for {name count} $counts {
        lappend rows [list $name $count]
    }
    set names {}
    foreach row [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] 0 1] {
        lappend names [lindex $row 0]
    }
    return [join $names +]
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
set geometry [floorplan::geometry]
set expected [expr {[info exists ::env(EXPECT_SRAMS)] ? $::env(EXPECT_SRAMS) : 8}]
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr found
    }
}
if {$found != $expected} {
    error "cut_count: $found macros found, $expected expected"
}
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set sram_w [dict get $geometry sram_w]
set sram_h [dict get $geometry sram_h]
set halo   [floorplan::to_dbu $floorplan::halo]

set out [open $::env(REPORT) w]
proc emit {line} {
    puts $line
    puts $::out $line
}
emit "# Nets across the cuts of $::env(DB)"
emit "# Made by scripts/cut_count.tcl; tracks after the global router's adjustments of $::env(ROUTE_PREPARE)"

proc report_pairs {pairs total} {
    set rows {}
    dict for {key count} $pairs {
        lappend rows [list $key $count]
    }
    set shown 0
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        if {[incr shown] > $::top_pairs} {
            break
        }
        lassign $row key count
        emit [format "    %5d  %s" $count $key]
    }
    set rest [expr {[llength $rows] - $::top_pairs}]
    if {$rest > 0} {
        set sum 0
        foreach row [lrange [lsort -integer -decreasing -index 1 $rows] $::top_pairs end] {
            incr sum [lindex $row 1]
        }
        emit [format "    %5d  in %d other pairs" $sum $rest]
    }
}

# Vertical cuts along the outer columns' inner edges
# The lines run down the middle of the outer columns. No cell stands over an
# SRAM, so a net crosses the middle exactly when it crosses the inner edge,
# pins on the SRAM's inner long side count with the channel that they face,
# and all routing layers are obstructed there: the SRAM's metal 3 obstruction
# leaves a band along its pin sides open, which dead-ends under the macro.
set die [$block getDieArea]
set vertical [list \
    "west count column" [expr {[dict get $geometry west_count] + $sram_w / 2}] \
    "west list column"  [expr {[dict get $geometry west_list] + $sram_w / 2}] \
    "east list column"  [expr {[dict get $geometry east_list] + $sram_w / 2}] \
    "east count column" [expr {[dict get $geometry east_count] + $sram_w / 2}]]
emit ""
emit "== Vertical cuts: nets with pins on both sides, tracks over the die height"
foreach {label x} $vertical {
    set pairs [dict create]
    set total 0
    set clocks 0
    foreach pins $signal_nets {
        set west {}
        set east {}
        foreach pin $pins {
            if {[lindex $pin 0] < $x} { lappend west $pin } else { lappend east $pin }
        }
        if {[llength $west] == 0 || [llength $east] == 0} {
            continue
        }
        incr total
        dict incr pairs "[side_unit $west] | [side_unit $east]"
    }
    foreach pins $clock_nets {
        set sides [dict create]
        foreach pin $pins {
            dict set sides [expr {[lindex $pin 0] < $x}] 1
        }
        if {[dict size $sides] == 2} {
            incr clocks
        }
    }
    lassign [tracks vertical $x [$die yMin] [$die yMax]] raw adjusted parts
    emit ""
    emit [format "%s at x = %s um: %d signal nets, %d clock nets; %d tracks free (%s), %d after adjustment; use %.0f%%" \
        $label [um $x] $total $clocks $raw $parts $adjusted [expr {100.0 * ($total + $clocks) / max($adjusted, 1)}]]
    emit "  west unit | east unit"
    report_pairs $pairs $total
}

# Channel mouths
emit ""
emit "== Channel mouths: nets with pins inside a channel and beyond one of its ends"
set all_mouths {}
for {set plane 0} {$plane < 4} {incr plane} {
    set row_y [expr {$plane < 2 ? [dict get $geometry south] : [dict get $geometry north]}]
    set y0 $row_y
    set y1 [expr {$row_y + $sram_h}]
    if {$plane % 2 == 0} {
        set channels [list \
            edge   $core_x0 [dict get $geometry west_count] \
            column [expr {[dict get $geometry west_count] + $sram_w}] [dict get $geometry west_list]]
    } else {
        set channels [list \
            column [expr {[dict get $geometry east_list] + $sram_w}] [dict get $geometry east_count] \
            edge   [expr {[dict get $geometry east_count] + $sram_w}] $core_x1]
    }
    foreach {kind x0 x1} $channels {
        set north_pairs [dict create]
        set south_pairs [dict create]
        set north 0
        set south 0
        set sideways 0
        foreach pins $signal_nets {
            set inside {}
            set above {}
            set below {}
            set level {}
            foreach pin $pins {
                lassign $pin x y
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    lappend inside $pin
                } elseif {$y >= $y1} {
                    lappend above $pin
                } elseif {$y < $y0} {
                    lappend below $pin
                } else {
                    lappend level $pin
                }
            }
            if {[llength $inside] == 0} {
                continue
            }
            set unit_in [side_unit $inside]
            if {[llength $above] > 0} {
                incr north
                dict incr north_pairs "$unit_in | [side_unit $above]"
            }
            if {[llength $below] > 0} {
                incr south
                dict incr south_pairs "$unit_in | [side_unit $below]"
            }
            if {[llength $above] == 0 && [llength $below] == 0 && [llength $level] > 0} {
                incr sideways
            }
        }
        foreach end {north south} {
            set y [expr {$end eq "north" ? $y1 : $y0}]
            lassign [tracks horizontal $y $x0 $x1] raw adjusted parts
            set count [set $end]
            set toward [expr {$end eq "north" ? "row channel" : "margin"}]
            if {$plane >= 2} {
                set toward [expr {$end eq "north" ? "margin" : "row channel"}]
            }
            emit ""
            emit [format "plane %d %s channel, %s end (toward the %s) at y = %s um, x %s to %s: %d nets, %d more sideways; %d tracks free (%s), %d after adjustment; use %.0f%%" \
                $plane $kind $end $toward [um $y] [um $x0] [um $x1] $count $sideways \
                $raw $parts $adjusted [expr {100.0 * $count / max($adjusted, 1)}]]
            emit "  unit inside | unit beyond"
            report_pairs [set ${end}_pairs] $count
        }
    }
}
close $out
