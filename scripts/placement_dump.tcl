# ============================================================================
# placement_dump.tcl : every cell's master and place, as a table
# ============================================================================
# Env: DB_IN (a database), DUMP_OUT (the table)

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set channel [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
puts "placement_dump: [llength [$block getInsts]] cells"
