# ============================================================================
# geometry.tcl : SRAM groups, channels and spine from the core
# ============================================================================

namespace eval floorplan {

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------
    variable sram_master    sky130_sram_2kbyte_1rw1r_32x512_8
    variable sram_pattern   {lane\W*(\d).*(count|list)_sram}

    # Minimum channel widths after snapping (um). The edge channels take no
    # logic, only the count SRAM's port-1 wires and their buffers, so 20 um of
    # their first 40 went to the column channels, which hold the whole front
    # end and whose mouths are the most crowded places of global routing.
    variable edge_channel   20.0
    variable column_channel 100.0
    variable row_channel    60.0
    variable margin         30.0

    # Keep-out around each SRAM (um)
    variable halo           5.0

    # Top edges about 0.8 um above a 6.9 um grid line routed, while 2.5 and
    # 3.6 um overflowed, so rows slide into the channels to land within 0.7 um.
    variable top_grid       6.9
    variable top_offset     0.8
    variable top_tolerance  0.7

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------
    proc block {} {
        return [ord::get_db_block]
    }

    proc dbu {} {
        return [[block] getDbUnitsPerMicron]
    }

    proc um {value} {
        return [expr {double($value) / [dbu]}]
    }

    proc to_dbu {value} {
        return [expr {round($value * [dbu])}]
    }

    # Core box from the rows, so that partial sites never count
    proc core_box {} {
        set x0 ""
        foreach row [[block] getRows] {
            set box [$row getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        if {$x0 eq ""} {
            error "floorplan: the block has no rows"
        }
        return [list $x0 $y0 $x1 $y1]
    }

    proc site_size {} {
        set site [[lindex [[block] getRows] 0] getSite]
        return [list [$site getWidth] [$site getHeight]]
    }

    # SRAM instances with their plane and role, by master and name
    proc srams {} {
        variable sram_master
        variable sram_pattern
        set found {}
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} {
                continue
            }
            if {![regexp $sram_pattern [$inst getName] -> plane role]} {
                error "floorplan: SRAM [$inst getName] names no plane and role"
            }
            lappend found [list $inst $plane $role]
        }
        if {[llength $found] != 8} {
            error "floorplan: found [llength $found] SRAMs of $sram_master, expected 8"
        }
        return $found
    }

    proc sram_size {} {
        variable sram_master
        set master [[[block] getDb] findMaster $sram_master]
        # Turned by 90 degrees: the long side runs north-south
        return [list [$master getHeight] [$master getWidth]]
    }

    # Master rectangle moved to where an instance puts it
    proc placed_rect {inst x0 y0 x1 y1} {
        set master [$inst getMaster]
        set width  [$master getWidth]
        set height [$master getHeight]
        set points {}
        foreach {x y} [list $x0 $y0 $x1 $y1 0 0 $width $height] {
            switch [$inst getOrient] {
                R0     { lappend points $x $y }
                R90    { lappend points [expr {-$y}] $x }
                R180   { lappend points [expr {-$x}] [expr {-$y}] }
                R270   { lappend points $y [expr {-$x}] }
                MY     { lappend points [expr {-$x}] $y }
                MX     { lappend points $x [expr {-$y}] }
                MYR90  { lappend points [expr {-$y}] [expr {-$x}] }
                MXR90  { lappend points $y $x }
            }
        }
        lassign $points ax ay bx by cx cy dx dy
        set box [$inst getBBox]
        set shift_x [expr {[$box xMin] - min($cx, $dx)}]
        set shift_y [expr {[$box yMin] - min($cy, $dy)}]
        return [list [expr {min($ax, $bx) + $shift_x}] [expr {min($ay, $by) + $shift_y}] \
                     [expr {max($ax, $bx) + $shift_x}] [expr {max($ay, $by) + $shift_y}]]
    }

    # Supply pin rectangles of an instance: {net layer x0 y0 x1 y1} each
    proc supply_rects {inst} {
        set rects {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend rects [concat $name [[$box getTechLayer] getName] \
                        [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        return $rects
    }

    # Distance of a top edge above the last grid line (um)
    proc top_residue {top} {
        variable top_grid
        set grid [to_dbu $top_grid]
        return [um [expr {$top % $grid}]]
    }

    proc top_error {top} {
        variable top_offset
        variable top_grid
        set error [expr {[top_residue $top] - $top_offset}]
        if {$error > $top_grid / 2.0} {
            set error [expr {$error - $top_grid}]
        }
        return [expr {abs($error)}]
    }

    # ------------------------------------------------------------------------
    # Group geometry
    # ------------------------------------------------------------------------
    # Returns a dict of x and y positions in database units:
    #   column x: west_count west_list east_list east_count (lower left)
    #   row y:    south north (lower left)
    #   spine:    spine_x0 spine_x1
    proc geometry {} {
        variable edge_channel
        variable column_channel
        variable row_channel
        variable margin
        variable top_tolerance

        lassign [core_box] x0 y0 x1 y1
        lassign [site_size] site_w row_h
        lassign [sram_size] sram_w sram_h

        set edge   [to_dbu $edge_channel]
        set column [to_dbu $column_channel]
        set rows   [to_dbu $row_channel]
        set edge_y [to_dbu $margin]

        # Columns on the site grid, widths rounded up
        set steps [expr {($edge + $site_w - 1) / $site_w}]
        set west_count [expr {$x0 + $steps * $site_w}]
        set steps [expr {($west_count + $sram_w + $column - $x0 + $site_w - 1) / $site_w}]
        set west_list [expr {$x0 + $steps * $site_w}]
        set steps [expr {($x1 - $edge - $sram_w - $x0) / $site_w}]
        set east_count [expr {$x0 + $steps * $site_w}]
        set steps [expr {($east_count - $column - $sram_w - $x0) / $site_w}]
        set east_list [expr {$x0 + $steps * $site_w}]
        if {$east_list < $west_list + $sram_w} {
            error "floorplan: core of [um [expr {$x1 - $x0}]] um is too narrow for both groups"
        }

        # Rows on the row grid, from the margins inwards
        set south_min [expr {($edge_y + $row_h - 1) / $row_h}]
        set north_max [expr {($y1 - $edge_y - $sram_h - $y0) / $row_h}]
        set best ""
        set last_south [expr {min($north_max, $south_min + 30)}]
        for {set south $south_min} {$south <= $last_south} {incr south} {
            set south_y [expr {$y0 + $south * $row_h}]
            for {set north $north_max} {$north >= $north_max - 30} {incr north -1} {
                set north_y [expr {$y0 + $north * $row_h}]
                if {$north_y - $south_y - $sram_h < $rows} {
                    break
                }
                set misses 0
                set worst 0.0
                foreach top [list [expr {$south_y + $sram_h}] [expr {$north_y + $sram_h}]] {
                    set error [top_error $top]
                    set worst [expr {max($worst, $error)}]
                    if {$error > $top_tolerance} {
                        incr misses
                    }
                }
                set moved [expr {($south - $south_min) + ($north_max - $north)}]
                # Misses first, then rows moved, then the worst error
                set key [expr {$misses * 1.0e6 + $moved * 100.0 + $worst}]
                if {$best eq "" || $key < [lindex $best 0]} {
                    set best [list $key $south_y $north_y]
                }
            }
        }
        if {$best eq ""} {
            error "floorplan: core of [um [expr {$y1 - $y0}]] um is too short for two rows,\
                [um [needed_height]] um needed"
        }
        lassign $best key south_y north_y

        return [dict create \
            core [list $x0 $y0 $x1 $y1] \
            sram_w $sram_w sram_h $sram_h \
            west_count $west_count west_list $west_list \
            east_list $east_list east_count $east_count \
            south $south_y north $north_y \
            spine_x0 [expr {$west_list + $sram_w}] spine_x1 $east_list]
    }

    # Smallest core height that holds both rows and every channel
    proc needed_height {} {
        variable row_channel
        variable margin
        lassign [site_size] site_w row_h
        lassign [sram_size] sram_w sram_h
        set edge_y [to_dbu $margin]
        set south [expr {(($edge_y + $row_h - 1) / $row_h) * $row_h}]
        set north [expr {$south + $sram_h + [to_dbu $row_channel]}]
        set north [expr {(($north + $row_h - 1) / $row_h) * $row_h}]
        set top [expr {$north + $sram_h + $edge_y}]
        return [expr {(($top + $row_h - 1) / $row_h) * $row_h}]
    }

    # Lower-left corner of a plane's SRAM of one role
    proc slot {geometry plane role} {
        set side [expr {$plane % 2 == 0 ? "west" : "east"}]
        set row  [expr {$plane < 2 ? "south" : "north"}]
        return [list [dict get $geometry ${side}_$role] [dict get $geometry $row]]
    }

    # Channel widths in um, measured between the SRAM edges
    proc channels {geometry} {
        dict with geometry {
            lassign $core x0 y0 x1 y1
            return [dict create \
                "west edge"      [um [expr {$west_count - $x0}]] \
                "west column"    [um [expr {$west_list - $west_count - $sram_w}]] \
                "spine"          [um [expr {$east_list - $west_list - $sram_w}]] \
                "east column"    [um [expr {$east_count - $east_list - $sram_w}]] \
                "east edge"      [um [expr {$x1 - $east_count - $sram_w}]] \
                "south margin"   [um [expr {$south - $y0}]] \
                "between rows"   [um [expr {$north - $south - $sram_h}]] \
                "north margin"   [um [expr {$y1 - $north - $sram_h}]]]
        }
    }
}
