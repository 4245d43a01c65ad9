# ============================================================================
# write_views.tcl : DEF and netlist of a saved layout
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

write_def $::env(DEF_OUT)

# Taps and fill hold no logic, so the netlist leaves them out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG_OUT)
