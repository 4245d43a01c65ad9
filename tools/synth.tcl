# ============================================================================
# synth.tcl : synthesis of the block
# ============================================================================

set top     $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set kept    [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner comes first and sets the units. The SRAM view comes last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and stored value, so that the
# sign-off's register-by-register check and the scan swap find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The RTL instantiates its own clock gates. A revision that names a gate cell
# also gets one for each register bank's load enable. The resets must be
# named, or no enable behind the synchronized reset counts as timed and
# every bank keeps its multiplexer.
if {[info exists ::env(SYNTH_GATE_CELL)] && $::env(SYNTH_GATE_CELL) ne ""} {
    set_reset_inputs $::env(SYNTH_RESET_INPUTS)
    set ungated {}
    foreach file $::env(SYNTH_UNGATED) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            set line [string trim [regsub {#.*} $line ""]]
            if {$line ne ""} {
                lappend ungated $line
            }
        }
        close $channel
    }
    lassign $::env(SYNTH_GATE_BITS) least most
    set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $least -max_bits $most -except $ungated
    puts "registers left ungated by name: [llength $ungated]"
} else {
    set_clock_gating -off
}

set_flatten_separator .
if {$kept} {
    set_keep_hierarchy -all
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock-gate wrapper names its cell u_cell
set gates {}
foreach cell [get_cells -hierarchical *u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
if {$kept} {
    synthesize
} else {
    synthesize -stages $::env(SYNTH_STAGES)
}

report_results
report_results                  > $reports/results.txt
report_cell_usage               > $reports/cells.txt
report_checks -path_count 20    > $reports/paths.txt
report_estimate -path_count 20  > $reports/estimate.txt
write_netlist $netlist
