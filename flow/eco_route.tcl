# ============================================================================
# eco_route.tcl : metal-only change routed on met1 to met3
# ============================================================================
#
# Runs in a scratch session read from the start's DEF. Every routed net is
# held: its wires become special wires, which the router takes as fixed and
# never moves. Only three kinds of net are routed, global then detailed, on
# met1 to met3:
#   - a net that loses a pin, from scratch (it is local to its cells);
#   - a new net;
#   - a tap: each pin that an existing net gains is routed as a net of its
#     own to a pin made of the nearest met1 to met3 segment of that net.
# The splice puts these wires into the start's DEF, where a tap's wire ends
# on the segment that it was cut from, so no existing wire moves.

foreach name {START_DEF LEFS PATCH OUT_DEF TOUCHED THREADS ECO_DETAIL_ROUTE_TCL} {
    if {![info exists ::env($name)]} {
        error "eco_route: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
namespace eval eco {
    variable touched [dict create]
    variable lost    [dict create]
    variable created [dict create]
    variable gained  [dict create]
    variable used    [dict create]

    proc block {} {
        return [ord::get_db_block]
    }

    proc find_inst {name} {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name"
        }
        return $inst
    }

    proc find_iterm {inst_name pin} {
        set iterm [[find_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $inst_name has no pin $pin"
        }
        return $iterm
    }

    proc find_net {name} {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        return $net
    }

    proc lose {net} {
        variable touched
        variable lost
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
            dict set lost [$net getName] 1
        }
    }

    # A spare joins the change: its inputs leave their tie net
    proc use {name} {
        variable used
        if {![string match spare_* $name]} {
            error "eco: $name is not a spare cell"
        }
        set inst [find_inst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]] &&
                [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lose $net
                $iterm disconnect
            }
        }
        dict set used $name 1
    }

    proc net {name} {
        variable touched
        variable created
        if {[[block] findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        set net [odb::dbNet_create [block] $name]
        dict set touched $name 1
        dict set created $name 1
        return $net
    }

    # Joins a pin to a net. A spare must have been taken into use.
    proc connect {inst_name pin net_name} {
        variable used
        variable touched
        variable gained
        if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
            error "eco: spare $inst_name is connected before it is taken into use"
        }
        set iterm [find_iterm $inst_name $pin]
        set net [find_net $net_name]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lose $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name 1
        dict lappend gained [$net getName] [list $inst_name $pin]
    }

    proc disconnect {inst_name pin} {
        set iterm [find_iterm $inst_name $pin]
        lose [$iterm getNet]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Start and patch
# ----------------------------------------------------------------------------
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

source $::env(PATCH)

# Nets routed here: lost and new ones whole, the others' new pins as taps
set routed [dict merge $eco::lost $eco::created]
set taps {}
dict for {name pins} $eco::gained {
    if {![dict exists $routed $name]} {
        foreach pin $pins {
            lappend taps [list $name {*}$pin]
        }
    }
}
utl::info FLW 931 "eco: [dict size $eco::touched] nets touched, [dict size $eco::lost] routed again,\
    [dict size $eco::created] new, [llength $taps] taps, [dict size $eco::used] spares used"

# ----------------------------------------------------------------------------
# Fill out of met1 to met3
# ----------------------------------------------------------------------------
set layers_changed {met1 met2 met3}
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $layers_changed} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
utl::info FLW 932 "eco: $removed fill shapes removed from $layers_changed"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set shape  [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
utl::info FLW 933 "eco: [llength $held_nets] routed nets held as special wires"

foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The held segment of the net nearest to the new pin that runs in its
# layer's direction, on met2 or met3 where the net has one within reach,
# else on met1, is taken out and becomes the
# tap's pin, 0.5 um short of its ends so that it clears the vias there by
# the layer's spacing. The tap is routed to it as to any pin, and the segment is whole
# again in the final layout.
set dbu [$block getDbUnitsPerMicron]
set end_clear  [expr {round(0.5 * $dbu)}]
set min_length [expr {round(2.0 * $dbu)}]
set reach      [expr {round(60.0 * $dbu)}]

# Track lines of each layer across its direction, for the pin to lie on one
proc on_track {layer coordinate horizontal} {
    global track_lines block
    set key "[$layer getName] $horizontal"
    if {![info exists track_lines($key)]} {
        set grid [$block findTrackGrid $layer]
        set lines [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        set track_lines($key) [dict create]
        foreach line $lines {
            dict set track_lines($key) $line 1
        }
    }
    return [dict exists $track_lines($key) $coordinate]
}

proc nearest_segment {net x y} {
    upvar #0 layers_changed layers_changed min_length min_length reach reach
    set best ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers_changed} {
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            # Along the layer's own direction only, so that the pin lies on a track
            set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
            set horizontal [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL"}]
            if {$along_x != $horizontal || max($x1 - $x0, $y1 - $y0) < $min_length} {
                continue
            }
            set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            if {![on_track [$box getTechLayer] $middle $horizontal]} {
                continue
            }
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set distance [expr {$dx + $dy}]
            # met1 only where no upper segment lies within reach
            set rank [expr {$layer eq "met1" ? $distance + $reach : $distance}]
            if {$best eq "" || $rank < [lindex $best 0]} {
                set best [list $rank $box]
            }
        }
    }
    return [lindex $best 1]
}

set tap_map {}
set index 0
foreach tap $taps {
    lassign $tap name inst_name pin
    set net   [$block findNet $name]
    set iterm [eco::find_iterm $inst_name $pin]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [nearest_segment $net $px $py]
    if {$box eq ""} {
        error "eco: $name has no segment on $layers_changed for a tap"
    }
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $box
    if {$x1 - $x0 >= $y1 - $y0} {
        set pin_rect [list [expr {$x0 + $end_clear}] $y0 [expr {$x1 - $end_clear}] $y1]
    } else {
        set pin_rect [list $x0 [expr {$y0 + $end_clear}] $x1 [expr {$y1 - $end_clear}]]
    }

    set tap_name [format "eco_tap_%02d" $index]
    set tap_net [odb::dbNet_create $block $tap_name]
    $iterm disconnect
    $iterm connect $tap_net
    set bterm [odb::dbBTerm_create $tap_net $tap_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin_rect
    $bpin setPlacementStatus FIRM
    lappend tap_map [list $tap_name $name $inst_name $pin]
    utl::info FLW 935 "eco: $tap_name on $name, [$layer getName] [join $pin_rect]"
    incr index
}
utl::info FLW 934 "eco: [llength $tap_map] taps on held segments"

# ----------------------------------------------------------------------------
# Routing on met1 to met3
# ----------------------------------------------------------------------------
# The global router checks the pins of every net against its top layer, and
# the SRAMs' pins are on met4, so met4 stays in its layers with no capacity.
set_thread_count $::env(THREADS)
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met4 1.0
global_route -verbose
# The detailed route on met1 to met3, with no step that adds cells, is the
# router's own hook (ECO_DETAIL_ROUTE_TCL). Antennas are checked on the final
# layout, and a miss is mended by a spare diode.
source $::env(ECO_DETAIL_ROUTE_TCL)

# Only the routed nets leave this session, so the held nets' copies go.
# Some of their patches are too small to be written as special wires.
foreach net $held_nets {
    odb::dbNet_destroySWires $net
}
write_def $::env(OUT_DEF)

# Routed nets whole, then taps: TAP NET INSTANCE PIN
set handle [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $routed]] {
    puts $handle "net $name"
}
foreach entry $tap_map {
    puts $handle "tap [join $entry]"
}
close $handle
