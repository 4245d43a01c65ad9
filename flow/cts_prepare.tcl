# ============================================================================
# cts_prepare.tcl : fences removed, ties padded and the trunk built
# ============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# The detailed placer moves every cell out of an exclusive fence that is not
# in its group, and the tree's buffers join none. Placement is final by now,
# so the fences come down and new cells legalize where they stand.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr removed
}
puts "Fences  $removed removed"

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------
# The designed trunk and branches of clk are built here, and the tree builder
# is given only the nets below them, with pclk, to build leaves on.
source [file join [file dirname [info script]] clock_trunk.tcl]

# Register-bank gates (c0) are copied to the groups of their registers, and
# the lane gates that clock them get a copy for them. With copies within
# 60 um the latest register came 3.33 ns after the clock pin at the tree
# stage, within 40 um 3.20 ns.
clock_trunk::split_spread_banks 40.0 16
clock_trunk::split_lane_gates
clock_trunk::build
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tool_args $::env(CTS_TOOL_ARGS)
}
set late_args {}
if {[info exists ::env(CTS_LATE_ARGS)]} {
    set late_args $::env(CTS_LATE_ARGS)
}
set ::env(CTS_ARGS) [concat $tool_args $::env(CTS_ARGS) $late_args \
    [list -clk_nets [concat $::clock_trunk::leaf_nets pclk]]]
puts "Tree builder arguments: $::env(CTS_ARGS)"
