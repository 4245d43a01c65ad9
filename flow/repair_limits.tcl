# ============================================================================
# repair_limits.tcl : slew and load repair after timing repair
# ============================================================================

# Timing repair at placement takes buffers out again and leaves slews of up
# to 3.8 ns against the 1.0 ns limit, so the limits are repaired once more.
estimate_parasitics -placement
repair_design

# New buffers that stand in a fence join it before legalization
source [file join [file dirname [info script]] floorplan regions.tcl]
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
