# ============================================================================
# write_handoff.tcl : timing view, SPEF and LEF of one corner
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name "$::env(DESIGN)_$::env(CORNER)" $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

report_checks -path_delay min_max -digits 3
