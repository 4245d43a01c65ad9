# ============================================================================
# macros.tcl : SRAM placement by plane and role
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

namespace eval floorplan {

    # Side of the instance that a group of its pins lies on
    proc pin_side {inst pattern} {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![regexp $pattern [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0 - $cx}]
            set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0 - $cy}]
            incr count
        }
        if {$count == 0} {
            error "floorplan: [$inst getName] has no pin matching $pattern"
        }
        if {abs($sx) > abs($sy)} {
            return [expr {$sx > 0 ? "east" : "west"}]
        }
        return [expr {$sy > 0 ? "north" : "south"}]
    }
}

# ----------------------------------------------------------------------------
# Group positions
# ----------------------------------------------------------------------------
set geometry [floorplan::geometry]
set halo     [floorplan::to_dbu $floorplan::halo]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Port-0 data faces east in the west group and west in the east group, which
# is the spine for the list SRAM and the column channel for the count SRAM.
# Port-0 control faces the channel between the rows.
foreach entry [floorplan::srams] {
    lassign $entry inst plane role
    lassign [floorplan::slot $geometry $plane $role] x y
    set data_side    [expr {$plane % 2 == 0 ? "east" : "west"}]
    set control_side [expr {$plane < 2 ? "north" : "south"}]

    set chosen ""
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[floorplan::pin_side $inst {^dout0}] eq $data_side &&
            [floorplan::pin_side $inst {^(csb0|web0|clk0)$}] eq $control_side} {
            set chosen $orient
            break
        }
    }
    if {$chosen eq ""} {
        error "floorplan: no orientation of [$inst getName] puts data $data_side and control $control_side"
    }
    $inst setPlacementStatus FIRM
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }

    set top [[$inst getBBox] yMax]
    puts [format "SRAM  plane %d  %-5s  %-5s  at (%9.2f, %8.2f)  top %.2f over grid" \
        $plane $role $chosen [floorplan::um $x] [floorplan::um $y] [floorplan::top_residue $top]]
}

# ----------------------------------------------------------------------------
# Rows around the SRAMs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $floorplan::halo -halo_width_y $floorplan::halo

# ----------------------------------------------------------------------------
# Channel report
# ----------------------------------------------------------------------------
dict for {name width} [floorplan::channels $geometry] {
    puts [format "Channel  %-14s %8.2f um" $name $width]
}
puts [format "Core height needed  %.2f um" [floorplan::um [floorplan::needed_height]]]
