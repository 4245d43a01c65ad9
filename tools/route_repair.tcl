# ============================================================================
# route_repair.tcl : repair on the detailed routes, as the flow's hook
# ============================================================================

# Sourced after detailed routing and the antenna loop. Antenna repair puts
# in diodes, repeaters and load gates after every earlier slew repair, and
# the flow's own extraction reads less wire capacitance than sign-off's, so
# 14 pins were over the slew limit at sign-off on run trunk4. The routes are
# extracted here as sign-off extracts them at the slow corner (the kit's
# maximum-RC rules, with sign-off's via resistances), and slew, load, setup
# and hold are repaired with margins, routed and extracted again. Every net
# is extracted exactly.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

repair_routed_timing -rounds 4 -hold_margin 0.05 \
    -extract_args [list -exact -ext_model_file $rules] \
    -design_args [list -slew_margin 20 -cap_margin 10]
