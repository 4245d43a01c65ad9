# ============================================================================
# tie_padding.tcl : one site beside each tie cell
# ============================================================================

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2
# spacing, so it keeps a site free on either side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
