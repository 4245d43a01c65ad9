# ============================================================================
# sram_enable_slack.tcl : slack of each SRAM port's select and clock enable
# ============================================================================
#
# Environment: DATABASE, LIBS, SPEF (optional), SDC, SDC_DIR, CLK_PERIOD_NS,
# CORNER (a label) and REPORT. One line for each SRAM port: the chip-select
# pin's setup and hold slack and, where a clock gate alone drives the port's
# clock pin, the setup and hold slack at the gate's enable. The run fails when
# no SRAM is found or a pin has no timed path.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

source $::env(SDC_DIR)/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# A pin on a supply net or a tie cell has no path
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc gate_of {inst port} {
    set net [[$inst findITerm clk$port] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set out [open $::env(REPORT) w]
puts $out [format "# %s, clk %s ns" $::env(CORNER) $::env(CLK_PERIOD_NS)]
puts $out [format "%-48s %-4s %8s %8s  %8s %8s" instance port csb_setup csb_hold gate_setup gate_hold]
set count 0
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach port {0 1} {
        set csb [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/csb$port"]
        if {![llength $csb]} {
            continue
        }
        set csb_setup tied
        set csb_hold  tied
        if {![tied [$inst findITerm csb$port]]} {
            set csb_setup [worst $csb max]
            set csb_hold  [worst $csb min]
        }
        set gate [gate_of $inst $port]
        set gate_setup -
        set gate_hold  -
        if {$gate ne ""} {
            set pin [get_pins "[string map {[ \\[ ] \\]} [$gate getName]]/GATE"]
            set gate_setup [worst $pin max]
            set gate_hold  [worst $pin min]
        } elseif {[tied [$inst findITerm clk$port]]} {
            set gate_setup tied
            set gate_hold  tied
        }
        foreach value [list $csb_setup $csb_hold $gate_setup $gate_hold] {
            if {$value eq ""} {
                incr missing
            }
        }
        puts $out [format "%-48s %-4s %8s %8s  %8s %8s" $name $port $csb_setup $csb_hold $gate_setup $gate_hold]
        incr count
    }
}
close $out
if {$count == 0} {
    puts "ERROR: no SRAM port found"
    exit 1
}
if {$missing} {
    puts "ERROR: $missing slack figures without a timed path"
    exit 1
}
puts "SRAM ports reported: $count"
