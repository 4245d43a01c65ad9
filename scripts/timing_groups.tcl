# ============================================================================
# timing_groups.tcl : path groups of the hand-off timing reports
# ============================================================================

# Clocks by their capturing paths, ports as the constraints budget them
set timing_groups {
    clk         {-to   {get_clocks clk}}
    pclk        {-to   {get_clocks pclk}}
    fail_in     {-from {get_ports {fail_valid fail_flags[*] fail_plane[*] fail_block[*] fail_word[*]}}}
    result_out  {-to   {get_ports {res_valid res_data[*] res_last}}}
    apb_in      {-from {get_ports {psel penable pwrite paddr[*] pwdata[*]}}}
    apb_out     {-to   {get_ports {prdata[*] pready pslverr}}}
    scan_in     {-from {get_ports {scan_in[*]}}}
    scan_out    {-to   {get_ports {scan_out[*]}}}
}
set timing_checks {setup max hold min}

proc group_options {selection} {
    lassign $selection option objects
    return [list $option [uplevel #0 $objects]]
}

# A group without a constrained path, such as the scan inputs under the
# functional case analysis, reads "none"
proc group_slack {delay selection} {
    set ends [find_timing_paths -path_delay $delay {*}[group_options $selection] \
                  -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}
