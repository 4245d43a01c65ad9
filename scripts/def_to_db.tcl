# ============================================================================
# def_to_db.tcl : a database written from a DEF
# ============================================================================

foreach name {DEF_IN LEFS DB_OUT} {
    if {![info exists ::env($name)]} {
        error "def_to_db: $name is not set"
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
