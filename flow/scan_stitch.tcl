# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set chains_per_clock {clk {0 1 2 3 4 5 6} pclk {7}}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Position along a Hilbert curve over a square grid of 2^order cells a side
proc hilbert_index {order x y} {
    set n [expr {1 << $order}]
    set index 0
    for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {__sdf(rtp|stp|xtp)_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set domain [dict create]
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_per_clock $port]} {
        utl::error FLW 911 "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend domain $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A synchronizer's first stage is kept right ahead of its second, so that it
# feeds nothing but that stage and never ends a chain.
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy])}]
set order 10
set cell  [expr {double($span) / (1 << $order)}]

set stage_two [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*\.)stage2(\$.*)?$} $name -> prefix]} {
        dict set stage_two $prefix $inst
    }
}

set units [dict create]
foreach {clock insts} $domain {
    set keyed {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*\.)stage2(\$.*)?$} $name]} {
            continue
        }
        set unit [list $inst]
        set place $inst
        if {[regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix]} {
            if {![dict exists $stage_two $prefix]} {
                utl::error FLW 912 "$name has no second stage"
            }
            set place [dict get $stage_two $prefix]
            lappend unit $place
        }
        lassign [$place getLocation] x y
        set x [expr {int(($x - [$die xMin]) / $cell)}]
        set y [expr {int(($y - [$die yMin]) / $cell)}]
        lappend keyed [list [hilbert_index $order $x $y] $unit]
    }
    dict set units $clock [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Each clock's units are cut into chains of nearly equal length
set chains      [dict create]
set chain_clock [dict create]
foreach {clock indexes} $chains_per_clock {
    foreach index $indexes {
        dict set chain_clock $index $clock
    }
    set list   [dict get $units $clock]
    set total  [llength [dict get $domain $clock]]
    set count  [llength $indexes]
    set done   0
    set chain  0
    set member {}
    foreach unit $list {
        lappend member {*}$unit
        incr done [llength $unit]
        if {$chain < $count - 1 && $done >= ($chain + 1) * $total / double($count)} {
            dict set chains [lindex $indexes $chain] $member
            set member {}
            incr chain
        }
    }
    dict set chains [lindex $indexes $chain] $member
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $index]
    if {![llength $members]} {
        utl::error FLW 913 "scan chain $index is empty"
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }

    # The scan output leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    set last [lindex $members end]
    if {[regexp {\.stage1(\$.*)?$} [$last getName]]} {
        utl::error FLW 914 "scan chain $index ends on the first stage [$last getName]"
    }

    set clock [dict get $chain_clock $index]
    puts $report "chain $index clock $clock length [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    utl::info FLW 915 "scan chain $index on $clock: [llength $members] flops, last [$last getName]"
}
close $report
