# ============================================================================
# cts_repair.tcl : constraints read again and timing repaired
# ============================================================================

# The branches of the trunk that arrive early are padded, leaf by leaf
set_propagated_clock [all_clocks]
clock_trunk::balance
clock_trunk::split_slow_edges 0.22
detailed_placement
clock_trunk::sram_gates_fixed

# The port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# The copies of the clock gates come with enable buffers whose wires break the
# 1.0 ns slew limit, so the limits are repaired before timing.
estimate_parasitics -placement
repair_design
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
