# ============================================================================
# clock_trunk.tcl : the designed trunk and branches of clk
# ============================================================================

# clk enters at the northeast corner. The trunk runs from the pin along the
# north margin to the top of the spine and down its middle to a hub in the
# channel between the SRAM rows. Four branches leave the hub: west and east
# along that channel, north and south along the spine. Each branch ends in a
# local driver beside each clock gate and beside a tap for each group of
# ungated sinks: the registers of each side and of each half of the spine,
# and on each side the SRAMs' port 0 clock pins and the port 1 pins of each
# row. Solver gates stand among their registers, lane gates at the spine's
# edge. A gate whose only load is an SRAM's clock pin stands at that pin and
# is a sink of the SRAM pins' tap in its place. Trunk and branch wires get
# double width and spacing.
#
# The trunk and branches are built of single-stage inverters, an even number
# on every way from the pin: at the slow corner a clkbuf_16 takes 0.32 ns a
# stage against 0.2 to 0.3 ns for a clkinv_16 driving 600 um, and wire delay
# is small beside either. The tree builder is given only the nets below the
# gates and taps (and pclk), so it builds the leaves and nothing above them.
#
# build runs before the tree, after the fences are taken down, and sets
# ::clock_trunk::leaf_nets. balance runs once the leaves are built: it pads
# the branches that arrive early at their local drivers, with clock delay
# buffers and pairs of inverters, until each leaf's mean arrival is near the
# latest one's.

source [file join [file dirname [info script]] floorplan geometry.tcl]

namespace eval clock_trunk {

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------
    variable clock        clk
    variable cell         sky130_fd_sc_hd__clkinv_16
    variable local_cell   sky130_fd_sc_hd__clkinv_8
    # Pads that balance the branches, with a guess of each one's delay at
    # the slow corner (ns): clock delay buffers, and a pair of inverters
    variable pad_cells {
        sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
        sky130_fd_sc_hd__clkdlybuf4s25_1 0.70
        sky130_fd_sc_hd__clkdlybuf4s18_1 0.60
        sky130_fd_sc_hd__clkinv_4        0.15
    }
    variable pad_reserve 0.15
    variable gate_pattern *sdlclkp*
    # The RTL's gates stand in its wrapper as u_cell. Gates that synthesis
    # adds for register banks are sinks like their registers, and the tree
    # builder places and balances them.
    variable wrapper_pattern *.u_cell
    # Register-bank gates hang on leaves of their own, apart from the
    # registers beside them, so that the tree to the gates is no deeper than
    # the one to the registers and each leaf can be padded alone

    # Gates of a front end's sub-units (c0) hang on their lane gate's local
    # driver and stand beside it, so that the branch keeps one driver for
    # each lane gate. Each is named as the lane gate with its own wrapper.
    variable subunit_wrappers {u_repair_gate u_repair_gate_banks}
    variable lane_wrapper     u_clock_gate
    variable subunit_gap      2.0

    # Trunk inverters after the one at the pin (odd, so that the hub is
    # true). Wire delay is small beside a stage's own: one inverter at the hub
    # took 0.15 ns off three along the way.
    variable trunk_stages 1

    # Branches by the inverter that drives them at the hub. Each has one of
    # its own: two inverters driving two branches each took 0.56 ns at ss,
    # and the base's latest register came 0.11 ns earlier with four (runs
    # cluster2 and hub2).
    variable hub_pairs {{west} {east} {north} {south}}

    # Lane gates stand at the spine's edge (spine) or where the column
    # channel crosses the channel between the rows (crossing), this far north
    # or south of its middle (um), or in the column channel at the height of
    # their registers' centroid (column). With the lane logic out of the edge
    # channels, the crossing took 0.33 ns off the drop's latest register at ss
    # against the spine's edge (runs gate1 and edge2), but its leaf trees all
    # left through the crowded mouth of the column channel. From the centroid
    # only the branch wire does, and the leaves are shorter (runs wide1 and
    # column1).
    variable lane_gate_offset 15.0
    variable lane_gates_at    column
    variable spine_inset      30.0

    # SRAM gates stand this far outside the macro's edge at its clock pin (um)
    variable sram_gate_gap 3.0

    # The rule of trunk and branch wires
    variable ndr clk_trunk

    variable leaf_nets {}
    variable trunk_nets {}
    variable made {}
    # leaf net -> the local driver that feeds it (directly or via its gate),
    # or for a sub-unit gate's leaf the gate itself
    variable local_of [dict create]
    # sub-unit gate's leaf net -> the lane gate's local driver above it
    variable subunit_of [dict create]
    # lane gate -> sub-unit gates hung beside it
    variable hung [dict create]
    variable pads 0

    proc block {} {
        return [ord::get_db_block]
    }

    proc um {value} {
        return [floorplan::um $value]
    }

    proc dbu {value} {
        return [floorplan::to_dbu $value]
    }

    proc inst_centre {inst} {
        set box [$inst getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    proc port_centre {name} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "clock_trunk: no port $name"
        }
        set box [$bterm getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    # Points at the given fractions of a Manhattan path through corners
    proc points_along {corners fractions} {
        set segments {}
        set length 0.0
        for {set i 0} {$i < [llength $corners] - 1} {incr i} {
            lassign [lindex $corners $i] ax ay
            lassign [lindex $corners [expr {$i + 1}]] bx by
            set l [expr {abs($bx - $ax) + abs($by - $ay)}]
            lappend segments [list $ax $ay $bx $by $l]
            set length [expr {$length + $l}]
        }
        set points {}
        foreach fraction $fractions {
            set target [expr {$fraction * $length}]
            set walked 0.0
            foreach segment $segments {
                lassign $segment ax ay bx by l
                if {$target <= $walked + $l || $segment eq [lindex $segments end]} {
                    set f [expr {$l > 0 ? min(1.0, max(0.0, ($target - $walked) / $l)) : 0.0}]
                    lappend points [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
                    break
                }
                set walked [expr {$walked + $l}]
            }
        }
        return $points
    }

    # A new inverter at a point, its input on in_net; returns its output net
    proc add_inverter {name cell x y in_net} {
        variable made
        set block [block]
        set master [[$block getDb] findMaster $cell]
        if {$master eq "NULL"} {
            error "clock_trunk: no cell $cell"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "clock_trunk: instance $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        set w [$master getWidth]
        set h [$master getHeight]
        $inst setLocation [expr {[dbu $x] - $w / 2}] [expr {[dbu $y] - $h / 2}]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        [$inst findITerm A] connect $in_net
        [$inst findITerm Y] connect $out
        lappend made $inst
        return $out
    }

    proc is_bank_gate {inst} {
        variable gate_pattern
        variable wrapper_pattern
        return [expr {[string match $gate_pattern [[$inst getMaster] getName]] &&
                      ![string match $wrapper_pattern [$inst getName]]}]
    }

    # A gate stands on the register nearest its registers' centre, a place
    # in a row, so that legalizing moves it no farther than the next site
    proc place_among {gate iterms} {
        lassign [centroid $iterms] cx cy
        set best ""
        set best_distance ""
        foreach iterm $iterms {
            lassign [inst_centre [$iterm getInst]] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
        $gate setLocation {*}[$best getLocation]
        $gate setPlacementStatus PLACED
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    proc move_pins {iterms net} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    }

    proc centroid {iterms} {
        set sx 0.0
        set sy 0.0
        foreach iterm $iterms {
            lassign [inst_centre [$iterm getInst]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $iterms]
        return [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }

    # A register-bank gate whose registers spread wide is copied, one copy
    # for each group of at most so many registers within the radius (um) of
    # its first, and each copy stands at its group's centre. A lone register joins the
    # nearest group within three radii. The copies take the gate's clock, enable and test
    # enable. One gate for a bank spread over 1,000 um took up to 1.3 ns at
    # ss, and trees of their own below such gates were not balanced against
    # the rest.
    proc split_spread_banks {radius_um most} {
        variable gate_pattern
        variable wrapper_pattern
        set radius [dbu $radius_um]
        set copies 0
        set split 0
        foreach inst [[block] getInsts] {
            if {![string match $gate_pattern [[$inst getMaster] getName]] ||
                [string match $wrapper_pattern [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm GCLK] getNet]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend sinks [list $x $y $iterm]
                }
            }
            set groups {}
            foreach sink [lsort -integer -index 0 $sinks] {
                lassign $sink x y
                set joined 0
                for {set g 0} {$g < [llength $groups]} {incr g} {
                    lassign [lindex $groups $g 0] sx sy
                    if {abs($x - $sx) + abs($y - $sy) <= $radius && [llength [lindex $groups $g]] < $most} {
                        lset groups $g end+1 $sink
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    lappend groups [list $sink]
                }
            }
            if {[llength $groups] < 2} {
                place_among $inst [lmap sink $sinks {lindex $sink 2}]
                continue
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
                set kept [list [concat {*}$groups]]
                set lone {}
            }
            foreach sink $lone {
                lassign $sink x y
                set best 0
                set best_distance ""
                for {set g 0} {$g < [llength $kept]} {incr g} {
                    lassign [lindex $kept $g 0] sx sy
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $g
                        set best_distance $distance
                    }
                }
                if {$best_distance <= 3 * $radius} {
                    lset kept $best end+1 $sink
                } else {
                    lappend kept [list $sink]
                }
            }
            if {[llength $kept] < 2} {
                place_among $inst [lmap sink $sinks {lindex $sink 2}]
                continue
            }
            incr split
            set index 0
            foreach group $kept {
                set iterms [lmap sink $group {lindex $sink 2}]
                if {$index == 0} {
                    place_among $inst $iterms
                } else {
                    set name [$inst getName]_copy$index
                    set copy [odb::dbInst_create [block] [$inst getMaster] $name]
                    place_among $copy $iterms
                    foreach pin {CLK GATE SCE} {
                        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                    }
                    set out [odb::dbNet_create [block] [$net getName]_copy$index]
                    [$copy findITerm GCLK] connect $out
                    move_pins [lmap sink $group {lindex $sink 2}] $out
                    incr copies
                }
                incr index
            }
        }
        puts "Register-bank gates split: $split, copies added: $copies"
    }

    # Once the tree is balanced, a register-bank gate whose output slew at
    # the slow corner (estimated wires) passes the limit (ns) is halved
    # along the longer side of its registers, and the new half takes a copy
    # of the gate on the same clock net. The halves only come earlier. One
    # gate of 14 registers gave 197 ps at tt, against sign-off's 150 ps.
    proc split_slow_edges {limit_ns} {
        set banks {}
        foreach inst [[block] getInsts] {
            if {[is_bank_gate $inst]} {
                lappend banks $inst
            }
        }
        if {![llength $banks]} {
            return
        }
        estimate_parasitics -placement
        set slow {}
        foreach inst $banks {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
            if {[get_property $pin slew_max_rise] > $limit_ns} {
                lappend slow $inst
            }
        }
        set copies 0
        foreach inst $slow {
            set net [[$inst findITerm GCLK] getNet]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend sinks [list {*}[inst_centre [$iterm getInst]] $iterm]
                }
            }
            if {[llength $sinks] < 2} {
                continue
            }
            set xs [lmap sink $sinks {lindex $sink 0}]
            set ys [lmap sink $sinks {lindex $sink 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sinks [lsort -real -index $axis $sinks]
            set half [expr {[llength $sinks] / 2}]
            set group [lrange $sinks $half end]
            place_among $inst [lmap sink [lrange $sinks 0 [expr {$half - 1}]] {lindex $sink 2}]
            set copy [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_half]
            place_among $copy [lmap sink $group {lindex $sink 2}]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set out [odb::dbNet_create [block] [$net getName]_half]
            [$copy findITerm GCLK] connect $out
            move_pins [lmap sink $group {lindex $sink 2}] $out
            incr copies
        }
        puts "Register-bank gates halved for their slew: $copies"
    }

    # A lane gate that also clocks register-bank gates gets a copy that
    # takes the bank gates, so that each stands on a leaf of its own, with
    # its own local driver and padding. The copy takes the gate's clock,
    # enable and test enable, and keeps the wrapper's cell name.
    proc split_lane_gates {} {
        variable gate_pattern
        variable wrapper_pattern
        set count 0
        foreach inst [[block] getInsts] {
            if {![string match $gate_pattern [[$inst getMaster] getName]] ||
                ![string match $wrapper_pattern [$inst getName]] ||
                [sram_gate_pin $inst] ne ""} {
                continue
            }
            set net [[$inst findITerm GCLK] getNet]
            set banks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [is_bank_gate [$iterm getInst]]} {
                    lappend banks $iterm
                }
            }
            if {![llength $banks]} {
                continue
            }
            set name [regsub {\.u_cell$} [$inst getName] _banks.u_cell]
            set copy [odb::dbInst_create [block] [$inst getMaster] $name]
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set out [odb::dbNet_create [block] [$net getName]_banks]
            [$copy findITerm GCLK] connect $out
            move_pins $banks $out
            incr count
        }
        puts "Lane gates with a copy for their bank gates: $count"
    }

    # The macro clock pin that a clock gate alone drives, or nothing
    proc sram_gate_pin {gate} {
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            return [lindex $loads 0]
        }
        return ""
    }

    # The gate goes beside the macro edge nearest the pin, and keeps its
    # place once the tree's cells are legalized (sram_gates_fixed)
    variable sram_gates {}

    proc place_at_pin {gate pin} {
        variable sram_gate_gap
        variable sram_gates
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] - px py
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set w [[$gate getMaster] getWidth]
        set h [[$gate getMaster] getHeight]
        set gap [dbu $sram_gate_gap]
        set edges [list [list [expr {$px - $x0}] [expr {$x0 - $gap - $w}] [expr {$py - $h / 2}]] \
                        [list [expr {$x1 - $px}] [expr {$x1 + $gap}] [expr {$py - $h / 2}]] \
                        [list [expr {$py - $y0}] [expr {$px - $w / 2}] [expr {$y0 - $gap - $h}]] \
                        [list [expr {$y1 - $py}] [expr {$px - $w / 2}] [expr {$y1 + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend sram_gates $gate
    }

    proc sram_gates_fixed {} {
        variable sram_gates
        foreach gate $sram_gates {
            $gate setPlacementStatus FIRM
            lassign [inst_centre $gate] x y
            puts [format "  SRAM gate %-56s %8.1f %8.1f" [$gate getName] $x $y]
        }
        puts "SRAM gates held in place: [llength $sram_gates]"
    }

    # The lane gate of a sub-unit gate, or nothing
    proc subunit_lane_gate {gate} {
        variable subunit_wrappers
        variable lane_wrapper
        set name [$gate getName]
        foreach wrapper $subunit_wrappers {
            set tail $wrapper.u_cell
            set at [expr {[string length $name] - [string length $tail]}]
            if {$at > 0 && [string range $name $at end] eq $tail &&
                [string index $name $at-1] eq "."} {
                set prefix [string range $name 0 $at-1]
                set lane [[block] findInst ${prefix}${lane_wrapper}.u_cell]
                if {$lane eq "NULL"} {
                    error "clock_trunk: no lane gate for $name"
                }
                return $lane
            }
        }
        return ""
    }

    # A sub-unit gate takes its lane gate's local driver and stands beside
    # the lane gate; its own clock is a leaf of that driver
    proc hang_subunit_gate {gate} {
        variable subunit_gap
        variable leaf_nets
        variable local_of
        variable subunit_of
        variable hung
        set lane [subunit_lane_gate $gate]
        set driver_net [[$lane findITerm CLK] getNet]
        set lane_leaf [[[$lane findITerm GCLK] getNet] getName]
        if {![dict exists $local_of $lane_leaf]} {
            error "clock_trunk: lane gate [$lane getName] has no local driver"
        }
        move_pins [list [$gate findITerm CLK]] $driver_net
        set box [$lane getBBox]
        set step [expr {[[$gate getMaster] getWidth] + [dbu $subunit_gap]}]
        dict incr hung [$lane getName]
        set beside [dict get $hung [$lane getName]]
        $gate setLocation [expr {[$box xMax] + [dbu $subunit_gap] + ($beside - 1) * $step}] [$box yMin]
        $gate setPlacementStatus PLACED
        set leaf_net [[[$gate findITerm GCLK] getNet] getName]
        dict set local_of $leaf_net $gate
        dict set subunit_of $leaf_net [dict get $local_of $lane_leaf]
        lappend leaf_nets $leaf_net
        lassign [inst_centre $gate] x y
        puts [format "  sub-unit gate %-44s %8.1f %8.1f  on %s" [$gate getName] $x $y [$driver_net getName]]
    }

    # ------------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------------
    proc build {} {
        variable clock
        variable cell
        variable local_cell
        variable gate_pattern
        variable wrapper_pattern
        variable trunk_stages
        variable hub_pairs
        variable lane_gate_offset
        variable lane_gates_at
        variable spine_inset
        variable leaf_nets
        variable trunk_nets
        variable made
        variable local_of
        variable ndr

        set block [block]
        set geometry [floorplan::geometry]
        lassign [dict get $geometry core] cx0 cy0 cx1 cy1
        set sram_w [dict get $geometry sram_w]
        set sram_h [dict get $geometry sram_h]
        set spine_x0 [um [dict get $geometry spine_x0]]
        set spine_x1 [um [dict get $geometry spine_x1]]
        set spine_x  [expr {($spine_x0 + $spine_x1) / 2}]
        set south_top    [um [expr {[dict get $geometry south] + $sram_h}]]
        set north_bottom [um [dict get $geometry north]]
        set north_top    [um [expr {[dict get $geometry north] + $sram_h}]]
        set hub_y    [expr {($south_top + $north_bottom) / 2}]
        set margin_y [expr {($north_top + [um $cy1]) / 2}]
        # Middles of the channels between the SRAM columns
        set cross(west) [um [expr {([dict get $geometry west_count] + $sram_w + [dict get $geometry west_list]) / 2}]]
        set cross(east) [um [expr {([dict get $geometry east_list] + $sram_w + [dict get $geometry east_count]) / 2}]]

        set net [$block findNet $clock]
        if {$net eq "NULL"} {
            error "clock_trunk: no net $clock"
        }

        # Leaves: each gate, and the ungated sinks by group, with the place
        # of their local driver and the branch that feeds it
        set gates {}
        set groups [dict create]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend sinks $iterm
            set inst [$iterm getInst]
            set macro_pin ""
            if {[string match $gate_pattern [[$inst getMaster] getName]] &&
                [string match $wrapper_pattern [$inst getName]]} {
                set macro_pin [sram_gate_pin $inst]
                if {$macro_pin eq ""} {
                    lappend gates $inst
                    continue
                }
                place_at_pin $inst $macro_pin
            } elseif {[[$inst getMaster] isBlock]} {
                set macro_pin $iterm
            }
            if {$macro_pin ne ""} {
                # SRAM clock pins, or their gates: port 0 pins face the
                # channel between the rows, port 1 pins stand at the outer
                # corners
                lassign [$macro_pin getAvgXY] - px py
                set x [um $px]
                set y [um $py]
                set side [expr {$x < $spine_x ? "west" : "east"}]
                if {[[$macro_pin getMTerm] getName] eq "clk0"} {
                    set group sram0_$side
                } else {
                    set group sram1_${side}_[expr {$y >= $hub_y ? "north" : "south"}]
                }
                dict lappend groups $group $iterm
                continue
            }
            lassign [inst_centre $inst] x y
            if {$x < $spine_x0} {
                set group west
            } elseif {$x > $spine_x1} {
                set group east
            } elseif {$y >= $hub_y} {
                set group north
            } else {
                set group south
            }
            if {[is_bank_gate $inst]} {
                append group _banks
            }
            dict lappend groups $group $iterm
        }
        if {[llength $gates] == 0} {
            error "clock_trunk: $clock drives no clock gate"
        }

        # Sub-unit gates wait for their lane gate's local driver
        set subunits {}
        set lane_gates {}
        foreach gate $gates {
            if {[subunit_lane_gate $gate] ne ""} {
                lappend subunits $gate
            } else {
                lappend lane_gates $gate
            }
        }
        set gates $lane_gates

        set leaves {}
        foreach gate $gates {
            set gclk [[$gate findITerm GCLK] getNet]
            set loads {}
            foreach iterm [$gclk getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            lassign [centroid $loads] gx gy
            if {$gx < $spine_x0 || $gx > $spine_x1} {
                # A lane gate stands at the spine's edge or where its channels
                # cross, clear of the SRAMs
                set branch [expr {$gx < $spine_x0 ? "west" : "east"}]
                if {$lane_gates_at eq "spine"} {
                    set gx [expr {$branch eq "west" ? $spine_x0 - $spine_inset : $spine_x1 + $spine_inset}]
                } else {
                    set gx $cross($branch)
                }
                if {$lane_gates_at ne "column"} {
                    set gy [expr {$gy >= $hub_y ? $hub_y + $lane_gate_offset : $hub_y - $lane_gate_offset}]
                }
            } else {
                set branch [expr {$gy >= $hub_y ? "north" : "south"}]
            }
            lappend leaves [list gate $gate $branch $gx $gy [$gclk getName]]
        }
        foreach group [lsort [dict keys $groups]] {
            lassign [centroid [dict get $groups $group]] gx gy
            set branch [regsub {_banks$} $group ""]
            if {$group in {west east}} {
                set gx $cross($group)
                set gy $hub_y
            } elseif {[regexp {^sram\d_(west|east)} $group -> side]} {
                # SRAM taps start at the crossing too; the tree builder
                # carries the port 1 taps to the outer corners
                set branch $side
                set gx $cross($side)
                set gy $hub_y
            }
            lappend leaves [list tap $group $branch $gx $gy ${clock}_tap_$group]
        }

        # Trunk: the port's net keeps its name and drives only the first
        # inverter; every sink waits on a scratch net until its leaf is built
        set parked [odb::dbNet_create $block ${clock}_parked]
        move_pins $sinks $parked
        lassign [port_centre $clock] px py
        set net [add_inverter ${clock}_trunk_0 $cell $px [expr {$py - 20.0}] $net]
        set corners [list [list $px [expr {$py - 20.0}]] [list $px $margin_y] \
                          [list $spine_x $margin_y] [list $spine_x $hub_y]]
        set fractions {}
        for {set i 1} {$i <= $trunk_stages} {incr i} {
            lappend fractions [expr {double($i) / $trunk_stages}]
        }
        set i 1
        foreach point [lrange [points_along $corners $fractions] 0 end-1] {
            lassign $point x y
            set net [add_inverter ${clock}_trunk_$i $cell $x $y $net]
            incr i
        }
        # The hub: one inverter for each pair of branches
        set hub_nets [dict create]
        foreach pair $hub_pairs {
            set hub_net [add_inverter ${clock}_hub_[join $pair _] $cell $spine_x $hub_y $net]
            foreach branch $pair {
                dict set hub_nets $branch $hub_net
            }
            lappend trunk_nets [$hub_net getName]
        }

        # Branches: one inverter halfway to the mean of their leaves
        foreach branch {west east north south} {
            set members {}
            foreach leaf $leaves {
                if {[lindex $leaf 2] eq $branch} {
                    lappend members $leaf
                }
            }
            if {![llength $members]} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach leaf $members {
                set sx [expr {$sx + [lindex $leaf 3]}]
                set sy [expr {$sy + [lindex $leaf 4]}]
            }
            set mx [expr {$sx / [llength $members]}]
            set my [expr {$sy / [llength $members]}]
            if {$branch in {west east}} {
                set corners [list [list $spine_x $hub_y] [list $mx $hub_y]]
            } else {
                set corners [list [list $spine_x $hub_y] [list $spine_x $my]]
            }
            lassign [lindex [points_along $corners {0.5}] 0] bx by
            set branch_net [add_inverter ${clock}_branch_$branch $cell $bx $by [dict get $hub_nets $branch]]

            # Local drivers, one for each leaf
            foreach leaf $members {
                lassign $leaf kind what - lx ly leaf_net
                if {$kind eq "gate"} {
                    set w [[$what getMaster] getWidth]
                    set h [[$what getMaster] getHeight]
                    $what setLocation [expr {[dbu $lx] - $w / 2}] [expr {[dbu $ly] - $h / 2}]
                    set name ${clock}_local_[regsub -all {\W+} [$what getName] _]
                    set name [string trimright $name _]
                    set out [add_inverter $name $local_cell [expr {$lx - 8.0}] $ly $branch_net]
                    move_pins [list [$what findITerm CLK]] $out
                    lappend trunk_nets [$out getName]
                } else {
                    set out [add_inverter ${clock}_local_$what $local_cell $lx $ly $branch_net]
                    $out rename $leaf_net
                    move_pins [dict get $groups $what] $out
                }
                dict set local_of $leaf_net [lindex $made end]
                lappend leaf_nets $leaf_net
            }
            lappend trunk_nets [$branch_net getName]
        }
        foreach gate $subunits {
            hang_subunit_gate $gate
        }
        if {[llength [$parked getITerms]]} {
            error "clock_trunk: [llength [$parked getITerms]] sinks of $clock joined no leaf"
        }
        odb::dbNet_destroy $parked
        lappend trunk_nets $clock
        foreach inst $made {
            set out [output_net $inst]
            if {[string match ${clock}_trunk_* [$inst getName]]} {
                lappend trunk_nets [$out getName]
            }
        }
        set trunk_nets [lsort -unique $trunk_nets]

        # Double width and spacing on the trunk and branches; the repairs and
        # the tree builder leave them as they are
        if {[[block] findNonDefaultRule $ndr] eq "NULL"} {
            create_ndr -name $ndr -width {met1:met4 *2} -spacing {met1:met4 *2}
        }
        foreach name $trunk_nets {
            assign_ndr -ndr $ndr -net $name
        }
        foreach inst $made {
            set_dont_touch [$inst getName]
        }
        foreach name $trunk_nets {
            set_dont_touch [[$block findNet $name] getName]
        }

        puts [format "Clock trunk  %d inverters, %d trunk and branch nets, %d leaf nets" \
            [llength $made] [llength $trunk_nets] [llength $leaf_nets]]
        foreach inst $made {
            lassign [inst_centre $inst] x y
            puts [format "  %-44s %8.1f %8.1f  -> %s" [$inst getName] $x $y [[output_net $inst] getName]]
        }
        foreach gate $gates {
            lassign [inst_centre $gate] x y
            puts [format "  %-44s %8.1f %8.1f" [$gate getName] $x $y]
        }
    }

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------
    # Clock pins of registers and SRAMs under a net, through the tree's
    # inverters and buffers and the clock gates
    proc sinks_under {net} {
        variable leaf_nets
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend outputs $out
                }
            }
            set name [$master getName]
            if {[llength $outputs] == 1 && [regexp {__(clk)?(inv|buf)|sdlclkp} $name]} {
                set below [[lindex $outputs 0] getNet]
                if {[$below getName] in $leaf_nets} {
                    continue
                }
                lappend found {*}[sinks_under $below]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        return $found
    }

    proc mean_arrival {leaf_net} {
        set values {}
        foreach name [sinks_under [[block] findNet $leaf_net]] {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "clock_trunk: no arrival at $name"
            }
            lappend values $arrival
        }
        if {![llength $values]} {
            error "clock_trunk: leaf $leaf_net reaches no sink"
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        return [list [expr {$sum / [llength $values]}] [llength $values]]
    }

    # A pad ahead of a local driver: a clock delay buffer, or a pair of
    # inverters for the finest step
    proc add_pad {local pad_cell} {
        variable pads
        variable made
        set a [$local findITerm A]
        if {$a eq "NULL"} {
            set a [$local findITerm CLK]
        }
        set in_net [$a getNet]
        lassign [inst_centre $local] x y
        incr pads
        # The branch net is held against the repairs; it is opened for the
        # one new connection
        $in_net setDoNotTouch 0
        $local setDoNotTouch 0
        $a disconnect
        set name [regsub -all {\W+} [$local getName] _]_pad$pads
        set master [[[block] getDb] findMaster $pad_cell]
        if {[$master findMTerm Y] ne "NULL"} {
            set first [add_inverter ${name}a $pad_cell [expr {$x - 6.0}] $y $in_net]
            set last [add_inverter ${name}b $pad_cell [expr {$x - 3.0}] $y $first]
            set nets [list $in_net $first $last]
        } else {
            set inst [odb::dbInst_create [block] $master $name]
            $inst setLocation [dbu [expr {$x - 8.0}]] [dbu [expr {$y - 1.36}]]
            $inst setPlacementStatus PLACED
            set last [odb::dbNet_create [block] ${name}_out]
            $last setSigType CLOCK
            [$inst findITerm A] connect $in_net
            [$inst findITerm X] connect $last
            lappend made $inst
            set nets [list $in_net $last]
        }
        $a connect $last
        foreach net $nets {
            $net setDoNotTouch 1
        }
        $local setDoNotTouch 1
    }

    proc balance {} {
        variable leaf_nets
        variable local_of
        variable subunit_of
        variable pads
        variable made
        variable pad_cells
        variable pad_reserve

        # The aim is the latest mean arrival before any padding. Each round
        # gives every branch that is early a pad: the longest one that
        # leaves it no later than the aim, less the reserve, plus 0.4 of the
        # shortest pad. A pad's delay is its guess at the slow corner,
        # measured again on the branches that get it. Routed, the SRAM taps
        # padded by a whole delay cell came up to 0.28 ns after the aim and
        # held the latest register (run slew1), so pads stop short of it by
        # the reserve.
        set delays [dict create]
        foreach {pad_cell guess} $pad_cells {
            dict set delays $pad_cell $guess
        }
        set shortest [tcl::mathfunc::min {*}[dict values $delays]]
        set aim ""
        set last [dict create]
        for {set round 1} {$round <= 12} {incr round} {
            # New pads are legalized before they are measured
            if {$round > 1} {
                detailed_placement
            }
            estimate_parasitics -placement
            set arrivals [dict create]
            foreach leaf $leaf_nets {
                dict set arrivals $leaf [lindex [mean_arrival $leaf] 0]
            }
            if {$aim eq ""} {
                set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
            }
            set steps [dict create]
            dict for {leaf added} $last {
                lassign $added before pad_cell
                dict lappend steps $pad_cell [expr {[dict get $arrivals $leaf] - $before}]
            }
            dict for {pad_cell values} $steps {
                set sum 0.0
                foreach value $values {
                    set sum [expr {$sum + $value}]
                }
                dict set delays $pad_cell [expr {max(0.05, $sum / [llength $values])}]
            }
            set shortest [tcl::mathfunc::min {*}[dict values $delays]]
            puts [format "Clock balance round %d: aim %.3f ns, pads %s" $round $aim \
                [join [lmap {c d} $delays {format "%s %.3f" [regsub {.*__} $c ""] $d}] ", "]]
            # A local driver that also feeds sub-unit gates is padded by the
            # latest of its leaves. A sub-unit gate's own leaf is padded
            # ahead of the gate, in a round in which its driver gets none.
            set latest [dict create]
            foreach leaf $leaf_nets {
                set local [dict get $local_of $leaf]
                if {[dict exists $subunit_of $leaf]} {
                    set local [dict get $subunit_of $leaf]
                }
                if {![dict exists $latest $local] ||
                    [dict get $arrivals $leaf] > [dict get $arrivals [dict get $latest $local]]} {
                    dict set latest $local $leaf
                }
            }
            set order {}
            set subunit_leaves {}
            foreach leaf $leaf_nets {
                if {[dict exists $subunit_of $leaf]} {
                    lappend subunit_leaves $leaf
                } else {
                    lappend order $leaf
                }
            }
            set padded {}
            set last [dict create]
            foreach leaf [concat $order $subunit_leaves] {
                if {[dict exists $subunit_of $leaf]} {
                    if {[dict get $subunit_of $leaf] in $padded} {
                        continue
                    }
                    set early [expr {$aim - $pad_reserve - [dict get $arrivals $leaf]}]
                } else {
                    set early [expr {$aim - $pad_reserve - [dict get $arrivals [dict get $latest [dict get $local_of $leaf]]]}]
                }
                set chosen ""
                dict for {pad_cell delay} $delays {
                    if {$delay <= $early + 0.4 * $shortest &&
                        ($chosen eq "" || $delay > [dict get $delays $chosen])} {
                        set chosen $pad_cell
                    }
                }
                puts [format "  %-40s %.3f ns  early %+.3f ns  %s" $leaf \
                    [dict get $arrivals $leaf] $early [regsub {.*__} $chosen ""]]
                if {$chosen ne ""} {
                    add_pad [dict get $local_of $leaf] $chosen
                    lappend padded [dict get $local_of $leaf]
                    dict set last $leaf [list [dict get $arrivals $leaf] $chosen]
                }
            }
            if {[dict size $last] == 0} {
                break
            }
        }
        if {[dict size $last]} {
            error "clock_trunk: branches still early after 12 rounds of padding"
        }
        foreach inst $made {
            set_dont_touch [$inst getName]
        }
        puts "Clock balance: $pads pads added"
    }
}
