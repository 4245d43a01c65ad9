# ============================================================================
# check_views.tcl : abstract and timing view read back by a parent
# ============================================================================

# A parent design that holds the block as one instance reads the block's LEF
# and the timing view of one corner and mode, links, and times the ports
# through the view. Exit 1 is a fault in the views, exit 2 a check that could
# not run. Each view is read in a session of its own, as it was written.
if {![info exists ::views_check_running]} {
    set ::views_check_running 1
    if {[catch {source [info script]} message]} {
        puts "ERROR: $message"
        exit 2
    }
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}

set tech_lef  [setting VIEWS_TECH_LEF]
set block_lef [setting VIEWS_LEF]
set block_lib [setting VIEWS_LIB]
set design    [setting VIEWS_DESIGN]
set corner    [setting VIEWS_CORNER]
set mode      [setting VIEWS_MODE]
set die       [setting VIEWS_DIE]
set work      [setting VIEWS_WORK]

foreach file [list $tech_lef $block_lef $block_lib] {
    if {![file readable $file]} {
        puts "ERROR: cannot read $file"
        exit 2
    }
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $block_lef
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    puts "FAULT: the LEF has no macro $design"
    puts "views $mode $corner: FAIL"
    exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
puts [format "abstract    %s, %.2f x %.2f um, %d pins" $design {*}$size [llength [$master getMTerms]]]
lassign $die die_w die_h
if {abs([lindex $size 0] - $die_w) > 0.005 || abs([lindex $size 1] - $die_h) > 0.005} {
    fault "the abstract is [join $size { x }] um, the die $die_w x $die_h um"
}

# Ports of the block by name, with bus widths and directions
set ports [dict create]
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set width [expr {$index + 1}]
        if {[dict exists $ports $base]} {
            set width [expr {max($width, [lindex [dict get $ports $base] 1])}]
        }
        dict set ports $base [list $direction $width]
    } else {
        dict set ports $name [list $direction 0]
    }
}

# ----------------------------------------------------------------------------
# Parent
# ----------------------------------------------------------------------------
file mkdir $work
set parent_file [file join $work parent_${mode}_$corner.v]
set out [open $parent_file w]
puts $out "module parent ("
puts $out "    [join [dict keys $ports] ",\n    "]"
puts $out ");"
dict for {name info} $ports {
    lassign $info direction width
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "    $direction $range$name;"
}
puts $out "    $design u_block ("
set connections {}
foreach name [dict keys $ports] {
    lappend connections "        .$name\($name\)"
}
puts $out [join $connections ",\n"]
puts $out "    );"
puts $out "endmodule"
close $out

read_liberty $block_lib
if {[get_lib_cells -quiet */$design] eq ""} {
    puts "FAULT: the timing view has no cell $design"
    puts "views $mode $corner: FAIL"
    exit 1
}
read_verilog $parent_file
link_design parent

# Pins of the view against the abstract, bit by bit both ways
set lib_pins {}
foreach pin [get_lib_pins */$design/*] {
    lappend lib_pins [get_name $pin]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set missing {}
foreach name $lef_pins {
    if {$name ni $lib_pins} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fault "[llength $missing] pins of the abstract are not in the timing view: [lrange $missing 0 4]"
}
set missing {}
foreach name $lib_pins {
    if {$name ni $lef_pins} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fault "[llength $missing] pins of the timing view are not in the abstract: [lrange $missing 0 4]"
}
puts "view        [llength $lib_pins] pins, [llength $lef_pins] in the abstract"

# ----------------------------------------------------------------------------
# Timing through the view
# ----------------------------------------------------------------------------
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk}} {
        lappend data_inputs $port
    }
}
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [all_outputs]

foreach check {max min} {
    with_output_to_variable text {
        report_checks -path_delay $check -group_path_count 1 -digits 3
    }
    if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
        fault "no $check path through the view of $mode $corner"
        continue
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    puts [format "%-11s worst slack %s ns, %s to %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end]
}

# Arrival of a registered output after the clock, the view's clock-to-output
with_output_to_variable text {
    report_checks -path_delay max -to [get_ports res_valid] -digits 3
}
if {[regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival]} {
    puts "res_valid   arrives $arrival ns after clk at the parent's port"
} else {
    fault "no path from clk to res_valid through the view of $mode $corner"
}

puts ""
if {[llength $faults]} {
    puts "views $mode $corner: FAIL"
    exit 1
}
puts "views $mode $corner: pass"
exit 0
