# ============================================================================
# net_sinks.tcl : input pins on named nets of a layout
# ============================================================================

foreach name {LEFS DEF NETS OUT} {
    if {![info exists ::env($name)]} {
        error "net_sinks: $name is not set"
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set handle [open $::env(OUT) w]
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net_sinks: no net $name"
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            puts $handle "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            incr count
        }
    }
    if {$count == 0} {
        error "net_sinks: $name has no input pin"
    }
}
close $handle
