# ============================================================================
# clock_levels.tcl : delay of each level of clk's tree at one corner
# ============================================================================
# Env as the clock check (CLOCK_LAYOUT, CLOCK_LEFS, CLOCK_CELL_LIB_DIR,
# CLOCK_SRAM_LIB, CLOCK_SDC_DIR, CLOCK_SPEF, CLOCK_RC_TCL, CLK_PERIOD_NS),
# one corner (CLOCK_CORNER) and mode func. Exit 2 on anything missing.

proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout    [setting CLOCK_LAYOUT ""]
set lefs      [setting CLOCK_LEFS ""]
set cell_dir  [setting CLOCK_CELL_LIB_DIR ""]
set macro_lib [setting CLOCK_SRAM_LIB ""]
set sdc       [file join [setting CLOCK_SDC_DIR constraints] func.sdc]
set spef      [setting CLOCK_SPEF ""]
set rc_script [setting CLOCK_RC_TCL ""]
set corner    [setting CLOCK_CORNER ss_100C_1v60]
set cell_lib  [file join $cell_dir sky130_fd_sc_hd__$corner.lib]

foreach file [list $layout $macro_lib $sdc $cell_lib {*}$spef {*}$rc_script] {
    if {$file eq "" || ![file readable $file]} {
        give_up "cannot read '$file'"
    }
}

read_liberty $cell_lib
read_liberty $macro_lib
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc_script
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Gates by kind
# ----------------------------------------------------------------------------
proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        give_up "no arrival at $pin"
    }
    return $value
}

proc kind_of {name} {
    switch -regexp -- $name {
        {u_lane\.u_clock_gate(_banks)?\.u_cell$} { return lane }
        {u_lane\.u_repair_gate(_banks)?\.u_cell$} { return subunit }
        {u_solver\.u_clock_gate\.u_cell$}         { return solver }
        {u_clk[01]_gate\.u_cell$}                 { return sram }
        {\.u_cell$}                               { return other }
        default                                   { return bank }
    }
}

set levels [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set kind [kind_of $name]
    set clock_in [arrival $name/CLK]
    set clock_out [arrival $name/GCLK]
    dict lappend levels "$kind gate clock pin" $clock_in
    dict lappend levels "$kind gate delay" [expr {$clock_out - $clock_in}]

    # The wire from a bank gate to its registers
    if {$kind eq "bank"} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict lappend levels "bank gate to register" [expr {[arrival $load] - $clock_out}]
        }
    }
}

# Pins tied low (an unused SRAM port) have no arrival
foreach pin [all_registers -clock_pins -clock clk] {
    set value [arrival [get_full_name $pin]]
    if {$value != "-inf"} {
        dict lappend levels "register clock pin" $value
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-28s %6s %8s %8s %8s" "level ($corner, ns)" count min median max]
foreach level [lsort [dict keys $levels]] {
    set values [lsort -real [dict get $levels $level]]
    set count [llength $values]
    puts [format "%-28s %6d %8.3f %8.3f %8.3f" $level $count [lindex $values 0] \
        [lindex $values [expr {$count / 2}]] [lindex $values end]]
}
