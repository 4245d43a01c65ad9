# ============================================================================
# bank_weights.tcl : weights on the gated clock nets of register banks
# ============================================================================

# c0's register-bank gates drive each bank's registers on a net of their
# own. A weight on that net at global placement pulls the bank together
# inside its plane's fence, so that one gate can serve it without copies.
# BANK_WEIGHT gives the weight; BANK_WEIGHT_GATES, when set, limits it to
# the named gates.
set bank_weight [expr {[info exists ::env(BANK_WEIGHT)] ? $::env(BANK_WEIGHT) : 0}]
set bank_only   [expr {[info exists ::env(BANK_WEIGHT_GATES)] ? $::env(BANK_WEIGHT_GATES) : {}}]

if {$bank_weight > 0} {
    set weighted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]] ||
            [string match *.u_cell [$inst getName]]} {
            continue
        }
        if {[llength $bank_only] && [$inst getName] ni $bank_only} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            error "bank_weights: [$inst getName] drives no net"
        }
        $net setWeight $bank_weight
        incr weighted
    }
    if {!$weighted} {
        error "bank_weights: no register-bank gate found"
    }
    puts "Bank nets weighted: $weighted at $bank_weight"
}
