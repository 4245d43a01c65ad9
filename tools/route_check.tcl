# ============================================================================
# route_check.tcl : the router's rule check of a routed DEF
# ============================================================================

foreach name {DEF_IN LEFS DRC_OUT} {
    if {![info exists ::env($name)]} {
        error "route_check: $name is not set"
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# laypnr's check alone: it counts and reports the violations, and routes nothing
detailed_route -check_only -output_drc $::env(DRC_OUT) -verbose 1
