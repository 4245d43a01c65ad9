# ============================================================================
# spare_cells.tcl : spare cell clusters, fixed before global placement
# ============================================================================

source [file join [file dirname [info script]] floorplan geometry.tcl]

namespace eval spare {

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------
    # The distance rule is 150 um along the axes from any logic cell to a
    # cluster. Centres are chosen on a 10 um grid of samples for 140 um, which
    # leaves room for the sample pitch, and each cluster is packed around its
    # centre.
    variable radius    140.0
    variable step      10.0
    variable half_span 30
    variable max_rows  12

    # Each cluster is two tie groups, each tied to its own conb_1. The tie
    # cell stands between two spares with a free site on either side (kit
    # rule npc.2), since fixed cells are never legalized and get no padding.
    # AOI21 and OAI21 are the kit's a21oi and o21ai.
    variable groups {
        a {{nand2_2 gap conb_1 gap nand2_2} {dfrtp_2} {xor2_2} {mux2_2}}
        b {{nor2_2 gap conb_1 gap nor2_2} {inv_2} {inv_2} {and2_2} {or2_2}
           {a21oi_2} {o21ai_2} {buf_4} {diode_2}}
    }
    variable prefix sky130_fd_sc_hd__

    proc block {} {
        return [ord::get_db_block]
    }

    # ------------------------------------------------------------------------
    # Free sites
    # ------------------------------------------------------------------------
    # Rows by their lower edge: {x0 x1 orient} each, in database units
    proc collect_rows {} {
        variable rows
        variable site_w
        variable row_h
        set rows [dict create]
        foreach row [[block] getRows] {
            set box  [$row getBBox]
            set site [$row getSite]
            set site_w [$site getWidth]
            set row_h  [$site getHeight]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        }
    }

    # Taken intervals of each row: every placed cell and macro with its halo,
    # and every hard placement blockage
    proc collect_taken {} {
        variable taken
        variable row_h
        set taken [dict create]
        set boxes {}
        foreach inst [[block] getInsts] {
            if {![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach blockage [[block] getBlockages] {
            if {[$blockage isSoft]} {
                continue
            }
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
            mark_taken {*}$box
        }
    }

    proc mark_taken {x0 y0 x1 y1} {
        variable taken
        variable rows
        dict for {y segments} $rows {
            if {$y < $y1 && $y + $::spare::row_h > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }

    proc is_free {y x0 x1} {
        variable taken
        variable rows
        set inside 0
        foreach segment [dict get $rows $y] {
            lassign $segment sx0 sx1
            if {$x0 >= $sx0 && $x1 <= $sx1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $taken $y]} {
            foreach interval [dict get $taken $y] {
                lassign $interval tx0 tx1
                if {$x0 < $tx1 && $x1 > $tx0} {
                    return 0
                }
            }
        }
        return 1
    }

    proc orient_at {y x} {
        variable rows
        foreach segment [dict get $rows $y] {
            lassign $segment sx0 sx1 orient
            if {$x >= $sx0 && $x < $sx1} {
                return $orient
            }
        }
        return ""
    }

    # ------------------------------------------------------------------------
    # Packing
    # ------------------------------------------------------------------------
    proc width_of {item} {
        variable site_w
        variable prefix
        if {$item eq "gap"} {
            return $site_w
        }
        return [[[[block] getDb] findMaster $prefix$item] getWidth]
    }

    # Places the groups of one cluster in the rows nearest to a centre,
    # within half_span sites of it, and returns {name master x y orient tie}
    # for each cell
    proc pack {index cx cy} {
        variable rows
        variable site_w
        variable row_h
        variable groups
        variable half_span
        variable max_rows
        variable prefix

        set order [lsort -integer -unique [dict keys $rows]]
        set nearest {}
        foreach y $order {
            lappend nearest [list [expr {abs($y + $row_h / 2 - $cy)}] $y]
        }
        set nearest [lrange [lsort -integer -index 0 $nearest] 0 [expr {$max_rows - 1}]]

        set pending {}
        dict for {tie list} $groups {
            foreach group $list {
                lappend pending [list $tie $group]
            }
        }

        set placed {}
        set counts [dict create]
        foreach entry $nearest {
            set y [lindex $entry 1]
            set origin [lindex [lindex [dict get $rows $y] 0] 0]
            set x0 [expr {$origin + (($cx - $half_span * $site_w - $origin) / $site_w) * $site_w}]
            set x1 [expr {$x0 + 2 * $half_span * $site_w}]
            set cursor $x0
            while {[llength $pending] > 0} {
                lassign [lindex $pending 0] tie group
                set width 0
                foreach item $group {
                    incr width [width_of $item]
                }
                set at ""
                for {set x $cursor} {$x + $width <= $x1} {incr x $site_w} {
                    if {[is_free $y $x [expr {$x + $width}]]} {
                        set at $x
                        break
                    }
                }
                if {$at eq ""} {
                    break
                }
                set orient [orient_at $y $at]
                set x $at
                foreach item $group {
                    set width [width_of $item]
                    if {$item ne "gap"} {
                        set kind [regsub {_\d+$} $item ""]
                        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
                        dict set counts $kind [expr {$number + 1}]
                        set name [format "spare_%02d_%s_%d" $index $kind $number]
                        lappend placed [list $name $prefix$item $x $y $orient $tie]
                    }
                    incr x $width
                }
                mark_taken $at $y $x [expr {$y + 1}]
                set cursor $x
                set pending [lrange $pending 1 end]
            }
            if {[llength $pending] == 0} {
                break
            }
        }
        if {[llength $pending] > 0} {
            utl::error FLW 911 "spare cluster $index at ([floorplan::um $cx], [floorplan::um $cy]) has no room\
                for [llength $pending] groups in the $max_rows nearest rows"
        }
        return $placed
    }
}

# ----------------------------------------------------------------------------
# Areas of the floorplan
# ----------------------------------------------------------------------------
set block    [ord::get_db_block]
set db       [ord::get_db]
set geometry [floorplan::geometry]
set halo     [floorplan::to_dbu $floorplan::halo]

proc um_rect {x0 y0 x1 y1} {
    return [format "%.3f %.3f %.3f %.3f" [floorplan::um $x0] [floorplan::um $y0] [floorplan::um $x1] [floorplan::um $y1]]
}

dict with geometry {
    lassign $core x0 y0 x1 y1
    set spine_left  $spine_x0
    set spine_right $spine_x1
    set south_top   [expr {$south + $sram_h}]
    set north_top   [expr {$north + $sram_h}]
    set columns     [list west [expr {$west_count + $sram_w}] $west_list \
                          east [expr {$east_list + $sram_w}] $east_count]
}

set areas "core [um_rect $x0 $y0 $x1 $y1]\n"
foreach entry [floorplan::srams] {
    set box [[lindex $entry 0] getBBox]
    append areas "keepout [um_rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]\n"
}

# No centre in the crossings of the column channels and the channel between
# the rows, nor in the soft blockages that keep the channel mouths open. The
# edge channels' blockages reach the core edge, and clusters may stand there.
# A cluster spreads up to half_span sites and a few rows from its centre, so
# the crossings are grown by that much for the centres, and taken for the
# cells.
set spread_x [expr {$spare::half_span * [lindex [floorplan::site_size] 0]}]
set spread_y [expr {3 * [lindex [floorplan::site_size] 1]}]
set crossings {}
foreach {side cx0 cx1} $columns {
    lappend crossings [list $cx0 $south_top $cx1 $north]
    append areas "nocluster [um_rect [expr {$cx0 - $spread_x}] [expr {$south_top - $spread_y}] \
        [expr {$cx1 + $spread_x}] [expr {$north + $spread_y}]]\n"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] > $x0 && [$box xMax] < $x1} {
        append areas "nocluster [um_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]\n"
    }
}

# Region names for the report, the first that holds a centre
append areas "region spine [um_rect $spine_left $y0 $spine_right $y1]\n"
append areas "region south_margin [um_rect $x0 $y0 $x1 $south]\n"
append areas "region north_margin [um_rect $x0 $north_top $x1 $y1]\n"
append areas "region row_channel_west [um_rect $x0 $south_top $spine_left $north]\n"
append areas "region row_channel_east [um_rect $spine_right $south_top $x1 $north]\n"
foreach {side cx0 cx1} $columns {
    append areas "region column_channel_south_$side [um_rect $cx0 $south $cx1 $south_top]\n"
    append areas "region column_channel_north_$side [um_rect $cx0 $north $cx1 $north_top]\n"
}
append areas "region edge_channel [um_rect $x0 $y0 $x1 $y1]\n"

set work [file join $::env(RESULTS_DIR) spare_areas.txt]
set handle [open $work w]
puts -nonewline $handle $areas
close $handle

set sites [exec python3 [file join [file dirname [info script]] spare_sites.py] $work \
    --radius $spare::radius --step $spare::step 2>@ stderr]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
spare::collect_rows
spare::collect_taken
foreach crossing $crossings {
    spare::mark_taken {*}$crossing
}

set index 0
set by_region [dict create]
set cells 0
foreach line [split $sites "\n"] {
    if {[llength $line] != 4 || [lindex $line 0] ne "cluster"} {
        utl::error FLW 912 "spare_sites.py gave an unreadable line: $line"
    }
    lassign $line - cx cy region
    set placed [spare::pack $index [floorplan::to_dbu $cx] [floorplan::to_dbu $cy]]

    # Tie nets, one for each group
    set ties [dict create]
    foreach cell $placed {
        lassign $cell name master x y orient tie
        if {[string match *conb_1 $master]} {
            dict set ties $tie [odb::dbNet_create $block [format "spare_%02d_tie_%s" $index $tie]]
        }
    }

    foreach cell $placed {
        lassign $cell name master x y orient tie
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set net [dict get $ties $tie]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[string match *conb_1 $master]} {
                if {[$mterm getName] eq "LO"} {
                    $iterm connect $net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }

        # The tree builder stops at a flop that may not be touched, so the
        # spare flops are left free; their clock is tied low like every input.
        if {![string match *dfrtp* $master]} {
            $inst setDoNotTouch 1
        }
        incr cells
    }
    dict for {tie net} $ties {
        $net setDoNotTouch 1
    }
    dict incr by_region $region
    incr index
}
global_connect

dict for {region count} $by_region {
    utl::info FLW 913 [format "spare clusters  %-28s %3d" $region $count]
}
utl::info FLW 914 "spare cells: $cells in $index clusters"

# The fences count fixed cells inside them as taken only while these belong
# to their groups, so the groups are made again with the clusters.
source [file join [file dirname [info script]] floorplan regions.tcl]
