# ============================================================================
# regions.tcl : plane fences, soft blockages at mouths and edges
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Each plane gets one exclusive fence: the rectangle that holds its own SRAM
# pair and the channels around it, from the core edge to the spine side of the
# list SRAM and from the margin to the row boundary nearest the middle of the
# channel between the rows. A lane's cells go in its fence, except the list
# SRAM's read capture registers, which stand at its data pins on the spine
# side. Nothing else may enter a fence, so the solvers, the input stage, the
# result unit, the register file and the crossings are placed in the spine.
#
# Ahead of global placement the SRAMs and taps in a fence join its group,
# because the global placer counts only a group's own fixed cells as taken
# and would otherwise spread the plane over the SRAMs. Sourced again before
# each detailed placement, the file rebuilds the groups without them, since
# the detailed placer tries to place every member of a group, fixed or not.
# Every placed cell then joins the fence that it stands in, or none. Repair
# puts its buffers where the wire needs them, often in the channels of
# another plane, and groups taken from the cones had the detailed placer
# carry such buffers up to 757 um into their own fence.

namespace eval floorplan {

    # Parts of a lane that belong in the spine. With SPINE_JOBS set, the job
    # registers that the solvers read (the count unit's marks and the
    # must-repair unit) join them, because from the fences their 444 bits a
    # lane need about twice the tracks that cross the spine's edges beside
    # the list SRAMs.
    variable spine_parts {u_list_sram}
    if {[info exists ::env(SPINE_JOBS)] && $::env(SPINE_JOBS)} {
        lappend spine_parts mark_column mark_valid u_must_repair
    }

    # Depth of the soft blockages into each channel mouth (um)
    variable mouth_depth 20.0

    # The edge channels, between the count SRAMs and the core's east and west
    # edges, take no logic: a soft blockage covers each over the SRAM's rows.
    # Logic placed there was the count unit's, and reached the rest of its
    # lane only around the SRAM, through the margins and the channel between
    # the rows. Measured by the cut count on the drop's global route (run
    # drop-route1), 183 of the 468 nets across the west count SRAMs ran
    # between count-unit cells on either side of them. The blockage is soft
    # and the rows stay, so that repair can buffer the SRAM's read data at
    # its pins: with no rows there, those pins drove the wire round the SRAM,
    # up to 70 fF against their 27.6 fF limit (run gate1).
    variable block_edges 1

    # Plane of a cell by its name, or empty
    proc plane_by_name {name} {
        variable spine_parts
        if {![regexp {lane\W*(\d)\W+u_lane\W} $name -> plane]} {
            return ""
        }
        foreach part $spine_parts {
            if {[regexp "\\W$part\\W" $name]} {
                return ""
            }
        }
        return $plane
    }

    # Driving instance of a net, or empty
    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }

    # The logic cone behind each register and SRAM is walked backwards through
    # combinational cells and takes its plane, or "spine". An unnamed cell
    # reached from two of these is "shared" and joins no fence.
    proc tag_cones {tags_name} {
        upvar $tags_name tags
        set named $tags
        set queue {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {![dict exists $tags [$inst getName]]} {
                    dict set tags [$inst getName] spine
                }
                lappend queue $inst
            }
        }

        while {[llength $queue] > 0} {
            set next {}
            foreach inst $queue {
                set plane [dict get $tags [$inst getName]]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm isClocked]} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} {
                        continue
                    }
                    set source [driver $net]
                    if {$source eq ""} {
                        continue
                    }
                    set master [$source getMaster]
                    if {[$master isSequential] || [$master isBlock]} {
                        continue
                    }
                    set name [$source getName]
                    if {![dict exists $tags $name]} {
                        dict set tags $name $plane
                        lappend next $source
                    } elseif {[dict get $tags $name] ni [list $plane shared] &&
                              ![dict exists $named $name]} {
                        dict set tags $name shared
                        lappend next $source
                    }
                }
            }
            set queue $next
        }
    }

    # Fence rectangle of one plane, in database units
    proc fence_rect {geometry plane} {
        lassign [site_size] site_w row_h
        dict with geometry {
            lassign $core x0 y0 x1 y1
            set middle [expr {($south + $sram_h + $north) / 2}]
            set middle [expr {$y0 + round(double($middle - $y0) / $row_h) * $row_h}]
            set low  [expr {$plane % 2 == 0 ? $x0 : $spine_x1}]
            set high [expr {$plane % 2 == 0 ? $spine_x0 : $x1}]
            if {$plane < 2} {
                return [list $low $y0 $high $middle]
            }
            return [list $low $middle $high $y1]
        }
    }

    # Plane whose fence holds a point, or empty
    proc fence_at {fences x y} {
        dict for {plane rect} $fences {
            lassign $rect fx0 fy0 fx1 fy1
            if {$x >= $fx0 && $x < $fx1 && $y >= $fy0 && $y < $fy1} {
                return $plane
            }
        }
        return ""
    }

    # Edge channel, column channel and half of the channel between the rows
    # of one plane, in database units
    proc channel_boxes {geometry plane} {
        variable halo
        set keep [to_dbu $halo]
        lassign [fence_rect $geometry $plane] low bottom high top
        dict with geometry {
            lassign $core x0 y0 x1 y1
            set row_y  [expr {$plane < 2 ? $south : $north}]
            set row_y0 [expr {$row_y - $keep}]
            set row_y1 [expr {$row_y + $sram_h + $keep}]
            if {$plane % 2 == 0} {
                set edge_box   [list $x0 $row_y0 [expr {$west_count - $keep}] $row_y1]
                set column_box [list [expr {$west_count + $sram_w + $keep}] $row_y0 \
                                     [expr {$west_list - $keep}] $row_y1]
            } else {
                set edge_box   [list [expr {$east_count + $sram_w + $keep}] $row_y0 $x1 $row_y1]
                set column_box [list [expr {$east_list + $sram_w + $keep}] $row_y0 \
                                     [expr {$east_count - $keep}] $row_y1]
            }
            if {$plane < 2} {
                set rows_box [list $low $row_y1 $high $top]
            } else {
                set rows_box [list $low $bottom $high $row_y0]
            }
            return [list $edge_box $column_box $rows_box]
        }
    }

    # Edge channel boxes that stay empty, over all planes
    proc edge_boxes {geometry} {
        variable block_edges
        set boxes {}
        if {$block_edges} {
            for {set plane 0} {$plane < 4} {incr plane} {
                lappend boxes [lindex [channel_boxes $geometry $plane] 0]
            }
        }
        return $boxes
    }

    proc in_edge_channel {geometry x y} {
        foreach box [edge_boxes $geometry] {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                return 1
            }
        }
        return 0
    }

    # Soft blockages at the mouths of one plane's channels
    proc mouth_boxes {geometry plane} {
        variable mouth_depth
        variable block_edges
        set depth [to_dbu $mouth_depth]
        lassign [channel_boxes $geometry $plane] edge_box column_box rows_box
        set boxes {}

        # Both ends of the column channels, and of the edge channels where
        # these take cells
        set open [list $column_box]
        if {!$block_edges} {
            lappend open $edge_box
        }
        foreach box $open {
            lassign $box bx0 by0 bx1 by1
            lappend boxes [list $bx0 $by0 $bx1 [expr {$by0 + $depth}]]
            lappend boxes [list $bx0 [expr {$by1 - $depth}] $bx1 $by1]
        }

        # Channel between the rows where it opens on the spine
        lassign $rows_box bx0 by0 bx1 by1
        if {$plane % 2 == 0} {
            lappend boxes [list [expr {$bx1 - $depth}] $by0 $bx1 $by1]
        } else {
            lappend boxes [list $bx0 $by0 [expr {$bx0 + $depth}] $by1]
        }
        return $boxes
    }
}

# ----------------------------------------------------------------------------
# Assignment by name and by cone
# ----------------------------------------------------------------------------
set block    [ord::get_db_block]
set geometry [floorplan::geometry]

set sequential 0
set tags [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        incr sequential
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set plane [floorplan::plane_by_name [$inst getName]]
    if {$plane ne ""} {
        dict set tags [$inst getName] $plane
    }
}
if {$sequential == 0} {
    error "regions: no register is known as sequential, so the Liberty files are missing"
}

# A register bank's gate from synthesis has no unit in its name. It takes the
# plane of the registers it clocks, so that it stands among them.
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match *.u_cell [$inst getName]]} {
        continue
    }
    set planes {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && [dict exists $tags $name]} {
            lappend planes [dict get $tags $name]
        }
    }
    set planes [lsort -unique $planes]
    if {[llength $planes] == 1} {
        dict set tags [$inst getName] [lindex $planes 0]
    }
}

# Count SRAM inputs start cones of their own plane
foreach entry [floorplan::srams] {
    lassign $entry inst plane role
    if {$role eq "count"} {
        dict set tags [$inst getName] $plane
    }
}
floorplan::tag_cones tags

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
set fences [dict create]
for {set plane 0} {$plane < 4} {incr plane} {
    set name "plane$plane"
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
        odb::dbGroup_destroy $group
    }
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set rect [floorplan::fence_rect $geometry $plane]
    odb::dbBox_create $region {*}$rect
    dict set fences $plane $rect
    set groups($plane) [odb::dbGroup_create $region $name]
}

# ----------------------------------------------------------------------------
# Cells left over the SRAMs
# ----------------------------------------------------------------------------
# The global placer can leave a few cells over an SRAM, farther from any row
# than the detailed placer searches. One such cell in a fence makes it drop
# the placement of the whole group, so each cell whose centre lies over an
# SRAM or its halo is first moved to the nearest side of that keep-out, and
# joins the area there.
set ahead 0
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![$inst isPlaced]} {
        set ahead 1
        break
    }
}

lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
set moved 0
if {!$ahead} {
    set keep [floorplan::to_dbu $floorplan::halo]
    set keepouts {}
    foreach entry [floorplan::srams] {
        set box [[lindex $entry 0] getBBox]
        lappend keepouts [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                               [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }

    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        set box    [$inst getBBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set cx     [expr {[$box xMin] + $width / 2}]
        set cy     [expr {[$box yMin] + $height / 2}]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$cx < $kx0 || $cx >= $kx1 || $cy < $ky0 || $cy >= $ky1} {
                continue
            }
            set best ""
            foreach {x y} [list [expr {$kx0 - $width}] [$box yMin] $kx1 [$box yMin] \
                                [$box xMin] [expr {$ky0 - $height}] [$box xMin] $ky1] {
                if {$x < $core_x0 || $y < $core_y0 ||
                    $x + $width > $core_x1 || $y + $height > $core_y1} {
                    continue
                }
                if {[floorplan::in_edge_channel $geometry [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} {
                    continue
                }
                set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
            if {$best ne ""} {
                $inst setLocation [lindex $best 1] [lindex $best 2]
                incr moved
            }
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
set adopted 0
set strays  0
foreach inst [$block getInsts] {
    # A cell at the core edge can reach past it, so its centre is taken inside
    set box [$inst getBBox]
    set cx  [expr {min(max(([$box xMin] + [$box xMax]) / 2, $core_x0), $core_x1 - 1)}]
    set cy  [expr {min(max(([$box yMin] + [$box yMax]) / 2, $core_y0), $core_y1 - 1)}]
    set at  [floorplan::fence_at $fences $cx $cy]
    set name [$inst getName]
    set cone ""
    if {[dict exists $tags $name] && [dict get $tags $name] in {0 1 2 3}} {
        set cone [dict get $tags $name]
    }
    if {[$inst isFixed]} {
        set plane [expr {$ahead && [$inst isPlaced] ? $at : ""}]
    } elseif {$ahead} {
        set plane $cone
    } elseif {[$inst isPlaced]} {
        set plane $at
        if {$cone ne "" && $cone ne $at} {
            incr strays
        } elseif {$cone eq "" && $at ne ""} {
            incr adopted
        }
    } else {
        continue
    }
    if {$plane ne ""} {
        $groups($plane) addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set square [expr {double([floorplan::dbu]) * [floorplan::dbu]}]
for {set plane 0} {$plane < 4} {incr plane} {
    lassign [dict get $fences $plane] fx0 fy0 fx1 fy1
    set free [expr {double($fx1 - $fx0) * ($fy1 - $fy0)}]
    foreach entry [floorplan::srams] {
        set box [[lindex $entry 0] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[floorplan::fence_at $fences $cx $cy] eq $plane} {
            set free [expr {$free - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
    }
    foreach box [floorplan::edge_boxes $geometry] {
        lassign $box bx0 by0 bx1 by1
        if {[floorplan::fence_at $fences [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]] eq $plane} {
            set free [expr {$free - double($bx1 - $bx0) * ($by1 - $by0)}]
        }
    }
    set cells 0
    set area 0.0
    foreach inst [$groups($plane) getInsts] {
        if {![$inst isFixed]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            incr cells
        }
    }
    puts [format "Fence  plane%d  %6d cells  %9.0f um2 in %9.0f um2 open beside the SRAMs  %5.1f%%" \
        $plane $cells [expr {$area / $square}] [expr {$free / $square}] [expr {100.0 * $area / $free}]]
}
puts "Fence  $moved cells moved off the SRAMs, $adopted joined the fence they stand in,\
    $strays stand outside the fence of their cone"

# ----------------------------------------------------------------------------
# Soft blockages at the channel mouths
# ----------------------------------------------------------------------------
set existing [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set mouths 0
for {set plane 0} {$plane < 4} {incr plane} {
    foreach box [floorplan::mouth_boxes $geometry $plane] {
        if {[dict exists $existing $box]} {
            continue
        }
        set blockage [odb::dbBlockage_create $block {*}$box]
        $blockage setSoft
        incr mouths
    }
}
puts "Mouths  $mouths soft blockages added"

set edges 0
foreach box [floorplan::edge_boxes $geometry] {
    if {[dict exists $existing $box]} {
        continue
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    incr edges
}
puts "Edges  $edges soft blockages over the edge channels"
