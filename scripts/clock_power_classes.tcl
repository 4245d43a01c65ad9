# ============================================================================
# clock_power_classes.tcl : clock network power of a sign-off run by class
# ============================================================================

# Settings come from the environment: LIBS, DATABASE, SPEF, SDC (the power
# check's ports.sdc), ACTIVITY, SIGNOFF_REPORT, CLASSES and GATES (the tables
# written), CELLS (optional) and LABEL. Exit 2 is a run that could not be
# judged, exit 1 a fault in the tree. The tool exits 1 on a Tcl error, so the script runs
# itself inside a catch to turn a crash into exit 2.
if {![info exists ::clock_power_running]} {
    set ::clock_power_running 1
    if {[catch {source [info script]} message]} {
        puts "ERROR: $message"
        exit 2
    }
    exit 0
}

proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

foreach name {LIBS DATABASE SPEF SDC ACTIVITY SIGNOFF_REPORT CLASSES GATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach file [list {*}$::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(ACTIVITY) \
                  $::env(SIGNOFF_REPORT)] {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "cannot read '$file'"
    }
}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "run"}]

# ----------------------------------------------------------------------------
# Inputs as the power check reads them
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

set divider /
set handle [open $::env(SPEF)]
for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
        break
    }
}
close $handle
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

set scene [sta::cmd_scene]
puts "$label: inputs read"
flush stdout

proc rate {pin} {
    return [lindex [get_property $pin activity] 0]
}

proc duty {pin} {
    return [lindex [get_property $pin activity] 1]
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0 0 0 0]
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
                [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

# ----------------------------------------------------------------------------
# Walk of each clock from its port
# ----------------------------------------------------------------------------
# Each cell keeps the cell above it and the gates above it. A repeater above
# every gate is trunk if a gate lies below it, else it belongs to a tree of
# ungated sinks.
set clocks {clk pclk}
set cells {}
set sinks {}
set others {}
foreach clock $clocks {
    set term [[ord::get_db_block] findBTerm $clock]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        give_up "no port $clock with a net"
    }
    set net [get_nets [[$term getNet] getName]]
    set port_net($clock) $net
    set port_rate($clock) [rate [lindex [get_pins -of_objects $net] 0]]
    set pending [list [list $net "" 0]]
    set net_driver($net) ""
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parent level
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![$pin is_load]} {
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            set cell [$inst liberty_cell]
            set port_name [get_property $pin lib_pin_name]
            if {$cell ne "NULL" && [string match *dlclkp* [$cell name]] && $port_name eq "CLK"} {
                set output [$inst find_pin GCLK]
                set kind gate
            } elseif {[dict exists $register_pins [get_full_name $pin]]} {
                lappend sinks [list $clock $inst $pin $net flop]
                continue
            } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                lappend sinks [list $clock $inst $pin $net sram]
                continue
            } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                set output [get_pins -quiet -of_objects $inst -filter "direction==output"]
                set kind repeater
            } elseif {![llength [get_pins -quiet -of_objects $inst -filter "direction==output"]]} {
                # Antenna diodes load the wire and drive nothing
                continue
            } else {
                lappend others "$clock [get_full_name $pin]"
                continue
            }
            if {[llength $output] != 1} {
                give_up "clock cell $name has [llength $output] outputs"
            }
            if {[info exists cell_clock($name)]} {
                give_up "clock cell $name is reached twice"
            }
            lappend cells $name
            set cell_clock($name)  $clock
            set cell_inst($name)   $inst
            set cell_kind($name)   $kind
            set cell_parent($name) $parent
            set cell_level($name)  $level
            set cell_input($name)  $pin
            set cell_output($name) $output
            # Dummy loads that balance a leaf drive nothing
            if {[$output net] eq "NULL"} {
                continue
            }
            set below_gate [expr {$kind eq "gate" ? $level + 1 : $level}]
            set net_driver([$output net]) $name
            lappend pending [list [$output net] $name $below_gate]
        }
    }
}
if {![llength $cells]} {
    give_up "no clock cell below the ports"
}
puts "$label: [llength $cells] clock cells and [llength $sinks] sinks"
flush stdout

foreach name $cells {
    set has_gate($name) 0
    set owner($name) ""
}
foreach name $cells {
    if {$cell_kind($name) ne "gate"} {
        continue
    }
    for {set above $cell_parent($name)} {$above ne ""} {set above $cell_parent($above)} {
        set has_gate($above) 1
    }
}

# Nearest gate above each cell, and the class of each cell
foreach name $cells {
    for {set above $cell_parent($name)} {$above ne ""} {set above $cell_parent($above)} {
        if {$cell_kind($above) eq "gate"} {
            set owner($name) $above
            break
        }
    }
    if {$cell_kind($name) eq "gate"} {
        set class($name) [expr {$cell_level($name) == 0 ? "gate" : "gate_nested"}]
    } elseif {$cell_level($name) > 0} {
        set class($name) gated_leaf
    } elseif {$has_gate($name)} {
        set class($name) trunk
    } else {
        set class($name) ungated_leaf
    }
}

# ----------------------------------------------------------------------------
# Power, capacitance and activity by class
# ----------------------------------------------------------------------------
set classes {trunk ungated_leaf gate gate_nested gated_leaf}
foreach clock $clocks {
    foreach kind [concat $classes port_net] {
        foreach figure {cells internal switching leakage total nets cap wire_cap pin_cap cap_rate \
                            flop_sinks sram_sinks zero_nets} {
            set sum($clock,$kind,$figure) 0.0
        }
        set rates($clock,$kind) {}
    }
}

# One line a clock cell, where CELLS names a file
set cell_table ""
if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
    set cell_table [open $::env(CELLS) w]
    puts $cell_table [join {label cell lib_cell clock class owner_gate total_mw switching_mw cap_pf wire_cap_pf \
                                rate} \t]
}

set unannotated {}
foreach name $cells {
    set key "$cell_clock($name),$class($name)"
    lassign [sta::instance_power $cell_inst($name) $scene] internal switching leakage total
    set cell_power($name) $total
    foreach figure {internal switching leakage total} {
        set sum($key,$figure) [expr {$sum($key,$figure) + [set $figure]}]
    }
    set sum($key,cells) [expr {$sum($key,cells) + 1}]
    if {[lindex [get_property $cell_input($name) activity] 2] ne "user"} {
        lappend unannotated [get_full_name $cell_input($name)]
    }
    set net [$cell_output($name) net]
    set net_cap($name) 0.0
    if {$net eq "NULL"} {
        continue
    }
    set out_rate [rate $cell_output($name)]
    set cap [expr {[$net capacitance $scene max] * 1e12}]
    set sum($key,nets) [expr {$sum($key,nets) + 1}]
    set sum($key,cap) [expr {$sum($key,cap) + $cap}]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e12}]
    set sum($key,wire_cap) [expr {$sum($key,wire_cap) + $wire_cap}]
    set sum($key,pin_cap) [expr {$sum($key,pin_cap) + [$net pin_capacitance $scene max] * 1e12}]
    set sum($key,cap_rate) [expr {$sum($key,cap_rate) + $cap * $out_rate}]
    if {$out_rate == 0} {
        set sum($key,zero_nets) [expr {$sum($key,zero_nets) + 1}]
    }
    lappend rates($key) $out_rate
    set net_cap($name) $cap
    if {[lindex [get_property $cell_output($name) activity] 2] ne "user"} {
        lappend unannotated [get_full_name $cell_output($name)]
    }
    if {$cell_table ne ""} {
        puts $cell_table [join [list $label [string map {\\ {}} $name] [[$cell_inst($name) liberty_cell] name] \
                                    $cell_clock($name) $class($name) \
                                    [expr {$owner($name) eq "" ? "-" : [string map {\\ {}} $owner($name)]}] \
                                    [format %.6f [expr {$total * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
                                    [format %.6f $cap] [format %.6f $wire_cap] $out_rate] \t]
    }
}
if {$cell_table ne ""} {
    close $cell_table
}

# The nets from the ports, which no cell drives
foreach clock $clocks {
    set net $port_net($clock)
    set key "$clock,port_net"
    set sum($key,nets) 1
    set sum($key,cap) [expr {[$net capacitance $scene max] * 1e12}]
    set sum($key,wire_cap) [expr {[$net wire_capacitance $scene max] * 1e12}]
    set sum($key,pin_cap) [expr {[$net pin_capacitance $scene max] * 1e12}]
    set sum($key,cap_rate) [expr {$sum($key,cap) * $port_rate($clock)}]
    lappend rates($key) $port_rate($clock)
}

foreach sink $sinks {
    lassign $sink clock inst pin net macro
    set driver $net_driver($net)
    set key "$clock,[expr {$driver eq "" ? "port_net" : $class($driver)}]"
    set sum($key,${macro}_sinks) [expr {$sum($key,${macro}_sinks) + 1}]
    if {$driver ne ""} {
        set owner_gate [expr {$cell_kind($driver) eq "gate" ? $driver : $owner($driver)}]
        if {$owner_gate ne ""} {
            lappend gate_sinks($owner_gate) $inst
        }
    }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set gates {}
foreach name $cells {
    if {$cell_kind($name) eq "gate"} {
        lappend gates $name
    }
}
if {![llength $gates]} {
    give_up "no clock gate in the tree of [join $clocks {, }]"
}
foreach name $cells {
    set leaf_power($name) 0.0
    set leaf_cap($name) 0.0
    set leaf_cells($name) 0
}
foreach name $cells {
    if {$owner($name) ne "" && $cell_kind($name) ne "gate"} {
        set gate $owner($name)
        set leaf_power($gate) [expr {$leaf_power($gate) + $cell_power($name)}]
        set leaf_cap($gate) [expr {$leaf_cap($gate) + $net_cap($name)}]
        incr leaf_cells($gate)
    }
}

set table [open $::env(GATES) w]
puts $table [join {label gate cell clock level parent_gate gate_rate gate_duty sce_rate sce_duty clk_rate \
                       gclk_rate gclk_duty open_share registers first_register leaf_cells gclk_cap_pf \
                       leaf_cap_pf gate_mw leaf_mw} \t]
set held_shut {}
set enable_still {}
set test_enabled {}
foreach clock $clocks {
    set enable_rates($clock) {}
    set enable_duties($clock) {}
    set open_shares($clock) {}
}
foreach gate $gates {
    set inst $cell_inst($gate)
    set enable [$inst find_pin GATE]
    set test [$inst find_pin SCE]
    set clock $cell_clock($gate)
    set clock_rate [rate $cell_input($gate)]
    set out_rate [rate $cell_output($gate)]
    set share [expr {$clock_rate > 0 ? $out_rate / $clock_rate : 0.0}]
    set registers 0
    set first_register -
    if {[info exists gate_sinks($gate)]} {
        set registers [llength $gate_sinks($gate)]
        set first_register [lindex [lsort [lmap inst $gate_sinks($gate) {get_full_name $inst}]] 0]
    }
    lappend enable_rates($clock) [rate $enable]
    lappend enable_duties($clock) [duty $enable]
    lappend open_shares($clock) $share
    foreach pin [list $enable $test] {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
    if {$out_rate == 0} {
        lappend held_shut $gate
    }
    if {[rate $enable] == 0} {
        lappend enable_still "$gate [duty $enable]"
    }
    if {[rate $test] != 0 || [duty $test] != 0} {
        lappend test_enabled $gate
    }
    set parent_gate [expr {$owner($gate) eq "" ? "-" : $owner($gate)}]
    puts $table [join [list $label [string map {\\ {}} $gate] [[$cell_inst($gate) liberty_cell] name] $clock \
                           $cell_level($gate) [string map {\\ {}} $parent_gate] \
                           [rate $enable] [duty $enable] [rate $test] [duty $test] $clock_rate \
                           $out_rate [duty $cell_output($gate)] [format %.5f $share] $registers \
                           [string map {\\ {}} $first_register] $leaf_cells($gate) \
                           [format %.6f $net_cap($gate)] [format %.6f $leaf_cap($gate)] \
                           [format %.6f [expr {$cell_power($gate) * 1e3}]] \
                           [format %.6f [expr {$leaf_power($gate) * 1e3}]]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Flop clock pins
# ----------------------------------------------------------------------------
# A flop's internal power at its clock pin is what is left with every other
# pin held still at its own duty, so the flops are read before and after.
foreach clock $clocks {
    foreach kind {ungated gated} {
        foreach figure {flops internal_all total_all internal_clock} {
            set pins($clock,$kind,$figure) 0.0
        }
    }
}
set flop_list {}
foreach sink $sinks {
    lassign $sink clock inst pin net macro
    if {$macro ne "flop"} {
        continue
    }
    set driver $net_driver($net)
    set kind [expr {$driver ne "" && $cell_level($driver) + ($cell_kind($driver) eq "gate") > 0 ? "gated" : "ungated"}]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set key "$clock,$kind"
    set pins($key,flops) [expr {$pins($key,flops) + 1}]
    set pins($key,internal_all) [expr {$pins($key,internal_all) + $internal}]
    set pins($key,total_all) [expr {$pins($key,total_all) + $total}]
    lappend flop_list [list $key $inst $pin]
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend unannotated [get_full_name $pin]
    }
}

# Each setting drops the propagated activities, so every duty is read first
set still {}
foreach flop $flop_list {
    lassign $flop key inst clock_pin
    foreach pin [get_pins -of_objects $inst] {
        if {$pin ne $clock_pin && ![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
            lappend still $pin [duty $pin]
        }
    }
}
foreach {pin pin_duty} $still {
    sta::set_power_pin_activity $pin 0 $pin_duty
}
foreach flop $flop_list {
    lassign $flop key inst clock_pin
    set internal [lindex [sta::instance_power $inst $scene] 0]
    set pins($key,internal_clock) [expr {$pins($key,internal_clock) + $internal}]
}

# ----------------------------------------------------------------------------
# Report and table
# ----------------------------------------------------------------------------
set table [open $::env(CLASSES) w]
puts $table [join {label clock class cells internal_mw switching_mw leakage_mw total_mw nets cap_pf wire_cap_pf \
                       pin_cap_pf flop_sinks sram_sinks zero_rate_nets rate_min_mhz rate_median_mhz \
                       rate_mean_mhz rate_max_mhz cap_weighted_share} \t]
puts [format "%s: clock network by class (mW, pF, toggle rates in million transitions/s)" $label]
puts [format "%-6s %-13s %6s %8s %8s %8s %8s %6s %9s %8s %8s %6s %5s %8s %8s %8s %6s" clock class cells \
          internal switching leakage total nets cap wire_cap pin_cap flops srams rate_min rate_med \
          rate_max share]
set clock_total 0.0
foreach clock $clocks {
    foreach kind [concat port_net $classes] {
        set key "$clock,$kind"
        lassign [lmap value [stats $rates($key)] {expr {$value / 1e6}}] low median mean high
        set share [expr {$sum($key,cap) > 0 ? $sum($key,cap_rate) / $sum($key,cap) / $port_rate($clock) : 0.0}]
        set clock_total [expr {$clock_total + $sum($key,total)}]
        set mw {}
        foreach figure {internal switching leakage total} {
            lappend mw [format %.4f [expr {$sum($key,$figure) * 1e3}]]
        }
        set caps [lmap figure {cap wire_cap pin_cap} {format %.3f $sum($key,$figure)}]
        puts [format "%-6s %-13s %6d %8s %8s %8s %8s %6d %9s %8s %8s %6d %5d %8.2f %8.2f %8.2f %6.4f" \
                  $clock $kind [expr {int($sum($key,cells))}] {*}$mw [expr {int($sum($key,nets))}] {*}$caps \
                  [expr {int($sum($key,flop_sinks))}] [expr {int($sum($key,sram_sinks))}] \
                  $low $median $high $share]
        puts $table [join [list $label $clock $kind [expr {int($sum($key,cells))}] {*}$mw \
                               [expr {int($sum($key,nets))}] {*}$caps [expr {int($sum($key,flop_sinks))}] \
                               [expr {int($sum($key,sram_sinks))}] [expr {int($sum($key,zero_nets))}] \
                               [format %.4f $low] [format %.4f $median] [format %.4f $mean] \
                               [format %.4f $high] [format %.5f $share]] \t]
    }
    foreach kind {ungated gated} {
        set key "$clock,$kind"
        puts $table [join [list $label $clock "flop_clock_pins_$kind" [expr {int($pins($key,flops))}] \
                               [format %.4f [expr {$pins($key,internal_clock) * 1e3}]] 0 0 \
                               [format %.4f [expr {$pins($key,internal_clock) * 1e3}]] \
                               0 0 0 0 [expr {int($pins($key,flops))}] 0 0 0 0 0 0 0] \t]
        puts $table [join [list $label $clock "flops_all_pins_$kind" [expr {int($pins($key,flops))}] \
                               [format %.4f [expr {$pins($key,internal_all) * 1e3}]] 0 0 \
                               [format %.4f [expr {$pins($key,total_all) * 1e3}]] \
                               0 0 0 0 [expr {int($pins($key,flops))}] 0 0 0 0 0 0 0] \t]
    }
}
close $table

puts ""
puts "flops (sequential, not in the clock figure): clock pin internal / all internal / all power, mW"
foreach clock $clocks {
    foreach kind {ungated gated} {
        set key "$clock,$kind"
        puts [format "  %-5s %-8s %6d flops  %8.4f / %8.4f / %8.4f" $clock $kind [expr {int($pins($key,flops))}] \
                  [expr {$pins($key,internal_clock) * 1e3}] [expr {$pins($key,internal_all) * 1e3}] \
                  [expr {$pins($key,total_all) * 1e3}]]
    }
}

puts ""
puts "gates: enable (GATE) and gated clock activity"
foreach clock $clocks {
    set count [llength $enable_rates($clock)]
    if {!$count} {
        puts "  $clock: no gate"
        continue
    }
    lassign [lmap value [stats $enable_rates($clock)] {expr {$value / 1e6}}] low median mean high
    puts [format "  %-5s %4d gates, enable rate  min %.4f median %.4f mean %.4f max %.4f M/s" \
              $clock $count $low $median $mean $high]
    puts [format "  %-5s            enable duty  min %.4f median %.4f mean %.4f max %.4f" \
              $clock {*}[stats $enable_duties($clock)]]
    puts [format "  %-5s            open share   min %.4f median %.4f mean %.4f max %.4f (gated clock rate / clock rate)" \
              $clock {*}[stats $open_shares($clock)]]
}
puts "  enables that never change: [llength $enable_still] (duty 0 is shut, 1 open)"
foreach entry [lrange $enable_still 0 19] {
    puts "    $entry"
}
puts "  gates whose output never toggles (held shut): [llength $held_shut]"
foreach gate [lrange $held_shut 0 19] {
    set registers [expr {[info exists gate_sinks($gate)] ? [llength $gate_sinks($gate)] : 0}]
    puts "    $gate ($registers registers)"
}
puts "  gates with the test enable active: [llength $test_enabled]"

# ----------------------------------------------------------------------------
# Sinks against the registers
# ----------------------------------------------------------------------------
set reached [dict create]
foreach sink $sinks {
    dict set reached [get_full_name [lindex $sink 2]] [lindex $sink 0]
}
set missing {}
set missing_spares 0
dict for {name value} $register_pins {
    if {[dict exists $reached $name]} {
        continue
    }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string match spare_* $inst_name]} {
        incr missing_spares
    } elseif {![info exists cell_clock($inst_name)]} {
        lappend missing $name
    }
}
set flop_sinks 0
set sram_sinks 0
foreach sink $sinks {
    if {[lindex $sink 4] eq "flop"} {
        incr flop_sinks
    } else {
        incr sram_sinks
    }
}
puts ""
puts "sinks: $flop_sinks flop clock pins and $sram_sinks SRAM clock pins reached, of [dict size $register_pins] register clock pins"
puts "  not reached: [llength $missing], besides $missing_spares of spare cells"
foreach name [lrange $missing 0 19] {
    puts "    $name"
}
puts "  other loads on clock nets: [llength $others]"
foreach entry [lrange $others 0 19] {
    puts "    $entry"
}

# ----------------------------------------------------------------------------
# Against sign-off
# ----------------------------------------------------------------------------
set handle [open $::env(SIGNOFF_REPORT)]
set report [read $handle]
close $handle
if {![regexp {"clock_power_mw":\s*([-0-9.eE+]+)} $report -> signoff_clock]} {
    give_up "$::env(SIGNOFF_REPORT) has no clock_power_mw"
}
if {![regexp {"sequential_power_mw":\s*([-0-9.eE+]+)} $report -> signoff_flops]} {
    give_up "$::env(SIGNOFF_REPORT) has no sequential_power_mw"
}
set found [expr {$clock_total * 1e3}]
set flops_found 0.0
foreach clock $clocks {
    foreach kind {ungated gated} {
        set flops_found [expr {$flops_found + $pins($clock,$kind,total_all) * 1e3}]
    }
}
puts ""
puts [format "clock network: %.4f mW in the classes, %.4f mW by sign-off" $found $signoff_clock]
puts [format "flops: %.4f mW on the sinks, %.4f mW sequential by sign-off" $flops_found $signoff_flops]
if {abs($found - $signoff_clock) > 1e-3 * $signoff_clock} {
    give_up [format "the classes add up to %.4f mW, sign-off's clock figure is %.4f mW" $found $signoff_clock]
}
if {abs($flops_found - $signoff_flops) > 1e-3 * $signoff_flops} {
    give_up [format "the flops on the sinks add up to %.4f mW, sign-off's sequential figure is %.4f mW" \
                 $flops_found $signoff_flops]
}

foreach kind $classes {
    if {$kind ne "gate_nested" && $sum(clk,$kind,cells) == 0} {
        give_up "class $kind of clk is empty"
    }
}
if {$sum(clk,gated_leaf,flop_sinks) == 0 || $sum(clk,ungated_leaf,flop_sinks) == 0} {
    give_up "no flop below the gates or below the ungated leaves of clk"
}
foreach clock $clocks {
    if {$pins($clock,ungated,flops) + $pins($clock,gated,flops) == 0} {
        give_up "no flop on $clock"
    }
}

set faults 0
if {[llength $missing]} {
    puts "FAULT: [llength $missing] register clock pins are not in the tree"
    incr faults
}
if {[llength $unannotated]} {
    puts "FAULT: [llength $unannotated] pins of the clock network have no activity of the workload, such as [lindex $unannotated 0]"
    incr faults
}
if {[llength $test_enabled]} {
    puts "FAULT: [llength $test_enabled] gates have their test enable active"
    incr faults
}
if {[llength $others]} {
    puts "FAULT: [llength $others] clock net loads are neither a repeater, a gate nor a register"
    incr faults
}
if {$faults} {
    exit 1
}
puts "clock classes: done"
