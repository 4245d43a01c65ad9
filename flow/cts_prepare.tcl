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
clock_trunk::build
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tool_args $::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) [concat $tool_args $::env(CTS_ARGS) \
    [list -clk_nets [concat $::clock_trunk::leaf_nets pclk]]]
puts "Tree builder arguments: $::env(CTS_ARGS)"
