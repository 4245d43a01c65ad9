# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

namespace eval floorplan {

    # Port names of a bus, lowest bit first
    proc bus {name width} {
        set names {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$name\[$bit\]"
        }
        return $names
    }

    # Nearest track of a layer along the edge
    proc snap_track {layer coordinate axis} {
        set block [block]
        set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
        if {$axis eq "x"} {
            lassign [$grid getGridPatternX 0] origin count step
        } else {
            lassign [$grid getGridPatternY 0] origin count step
        }
        set index [expr {round(double($coordinate - $origin) / $step)}]
        return [expr {$origin + $index * $step}]
    }

    # Pins in a line along one edge, from a start coordinate, every pitch
    proc place_line {names edge start pitch} {
        variable placed
        set block [block]
        set die [$block getDieArea]
        switch $edge {
            south { set layer met2; set axis x; set fixed [$die yMin] }
            north { set layer met2; set axis x; set fixed [$die yMax] }
            west  { set layer met3; set axis y; set fixed [$die xMin] }
            east  { set layer met3; set axis y; set fixed [$die xMax] }
        }
        set position $start
        foreach name $names {
            if {[$block findBTerm $name] eq "NULL"} {
                error "floorplan: the block has no port $name"
            }
            set along [snap_track $layer $position $axis]
            if {$axis eq "x"} {
                set location [list [um $along] [um $fixed]]
                set size {0.28 2.0}
            } else {
                set location [list [um $fixed] [um $along]]
                set size {2.0 0.30}
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            dict set placed $name $edge
            set position [expr {$position + $pitch}]
        }
        return $position
    }

    # Start that centres a line of pins on a coordinate
    proc centred {names centre pitch} {
        return [expr {round($centre - (([llength $names] - 1) * $pitch) / 2.0)}]
    }
}

# ----------------------------------------------------------------------------
# Pitches and reference lines
# ----------------------------------------------------------------------------
set geometry    [floorplan::geometry]
set spine_mid   [expr {([dict get $geometry spine_x0] + [dict get $geometry spine_x1]) / 2}]
set row_mid     [expr {([dict get $geometry south] + [dict get $geometry sram_h] + [dict get $geometry north]) / 2}]
set core_x1     [lindex [dict get $geometry core] 2]
set pitch_met2  [floorplan::to_dbu 1.84]
set pitch_met3  [floorplan::to_dbu 2.72]
set group_gap   [floorplan::to_dbu 9.2]
set floorplan::placed [dict create]

# ----------------------------------------------------------------------------
# Fail stream: south, centred on the spine
# ----------------------------------------------------------------------------
set fail_pins [concat fail_valid fail_ready \
    [floorplan::bus fail_plane 2] [floorplan::bus fail_block 10] \
    [floorplan::bus fail_word 7] [floorplan::bus fail_flags 32]]
floorplan::place_line $fail_pins south \
    [floorplan::centred $fail_pins $spine_mid $pitch_met2] $pitch_met2

# ----------------------------------------------------------------------------
# Result stream: north, centred over the spine
# ----------------------------------------------------------------------------
set result_pins [concat res_valid res_ready res_last [floorplan::bus res_data 32]]
set result_start [floorplan::centred $result_pins $spine_mid $pitch_met2]
floorplan::place_line $result_pins north $result_start $pitch_met2

# ----------------------------------------------------------------------------
# APB with its clock and reset: north, west of the result stream
# ----------------------------------------------------------------------------
set apb_pins [concat pclk presetn psel penable pwrite pready pslverr \
    [floorplan::bus paddr 12] [floorplan::bus pwdata 32] [floorplan::bus prdata 32]]
set apb_start [expr {$result_start - $group_gap - [llength $apb_pins] * $pitch_met2}]
floorplan::place_line $apb_pins north $apb_start $pitch_met2

# ----------------------------------------------------------------------------
# Core clock and reset: northeast corner
# ----------------------------------------------------------------------------
floorplan::place_line {rst_n clk} north \
    [expr {$core_x1 - [floorplan::to_dbu 20.0] - $pitch_met2}] $pitch_met2

# ----------------------------------------------------------------------------
# Test: west, at the channel between the SRAM rows
# ----------------------------------------------------------------------------
set test_pins [concat scan_en test_mode [floorplan::bus scan_in 8] [floorplan::bus scan_out 8]]
floorplan::place_line $test_pins west \
    [floorplan::centred $test_pins $row_mid $pitch_met3] $pitch_met3

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
        continue
    }
    if {![dict exists $floorplan::placed [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no side"
    }
}
puts "Pins  [dict size $floorplan::placed] placed"
