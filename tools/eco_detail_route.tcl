# ============================================================================
# eco_detail_route.tcl : detailed route of a metal-only change
# ============================================================================

# Sourced by flow/eco_route.tcl once the global route is done. The antenna
# cure is left out (laypnr's -skip_antennas): the tapped nets lack the
# segments that their taps join in this session, and the cure would add
# diodes, cells that a metal-only change may not add. Antennas are checked on
# the final layout instead.
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -skip_antennas -verbose 1 \
    -output_drc [file rootname $::env(OUT_DEF)].drc.rpt
