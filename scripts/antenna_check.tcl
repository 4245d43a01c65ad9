# ============================================================================
# antenna_check.tcl : antenna check of a routed DEF by OpenROAD's model
# ============================================================================
#
# Environment: ANTENNA_LEFS (technology LEF first), ANTENNA_DEF, ANTENNA_REPORT
# (OpenROAD's report) and ANTENNA_LIST. Each line of the list names a net
# and a pin that break a rule: "NET INSTANCE/PIN". The list is empty when no
# net breaks one. The check fails when the DEF holds no routed net, or when a
# net of the report names no pin.

foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} {
    puts "ERROR: $::env(ANTENNA_DEF) has no routed net"
    exit 1
}

set count [check_antennas -report_file $::env(ANTENNA_REPORT)]

# The report lists each violating net, then each of its gates with the
# layers that were checked; a rule that is broken is marked VIOLATED.
set report [open $::env(ANTENNA_REPORT)]
set out    [open $::env(ANTENNA_LIST) w]
set net ""
set pin ""
set listed {}
while {[gets $report line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            puts "ERROR: a violation with no net or pin in $::env(ANTENNA_REPORT)"
            exit 1
        }
        set key "$net [string map {\\ {}} $pin]"
        if {$key ni $listed} {
            lappend listed $key
            puts $out $key
        }
    }
}
close $report
close $out
puts "antenna check: $routed routed nets, [llength $listed] violating pins"
