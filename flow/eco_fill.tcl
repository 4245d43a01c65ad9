# ============================================================================
# eco_fill.tcl : fill of the changed layers made again
# ============================================================================

foreach name {DEF_IN LEFS FILL_RULES DEF_OUT DB_OUT} {
    if {![info exists ::env($name)]} {
        error "eco_fill: $name is not set"
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The rules name only the changed layers, so the others keep their fill
density_fill -rules $::env(FILL_RULES)

write_def $::env(DEF_OUT)
write_db $::env(DB_OUT)
