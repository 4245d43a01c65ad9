# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

# Swap each flop for its twin, under the same name and nets. The scan data
# input stays open until the chains are stitched after placement.
# Spare cells (spare_*) stay plain flops outside the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {![regexp {^sky130_fd_sc_hd__(dfrtp|dfstp|dfxtp)_([124])$} $master -> kind size]} {
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    set scan [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Full scan: no other storage cell may remain. A spare flop stays plain on its
# tie, or is a scan cell made in metal with the mux2 of its own cluster
# driving its D.
proc spare_flop_ok {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match *__conb_* [[$source getMaster] getName]]} {
        return 1
    }
    return [expr {[string match ${cluster}_mux2_* [$source getName]] && [[$driver getMTerm] getName] eq "X"}]
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df|edf|dl[rx]|sedf)} $master]} {
        continue
    }
    if {[regexp {^spare_\d+_} [$inst getName]] && [spare_flop_ok $inst]} {
        continue
    }
    lappend left "[$inst getName] ($master)"
}
if {[llength $left]} {
    utl::error FLW 902 "flops without a scan twin: [lrange $left 0 9]"
}

utl::info FLW 903 "scan swap: $swapped flops replaced by scan flops"
