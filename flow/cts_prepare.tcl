# ============================================================================
# cts_prepare.tcl : fences removed and ties padded before the tree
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
