# ============================================================================
# route_prepare.tcl : layers and capacity for global routing
# ============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

set_routing_layers -signal met1-met4 -clock met3-met4

# The trunk's nets were held against the repairs of the tree step. Antenna
# repair may hang diodes on them, so they are opened again; the later repairs
# leave clock nets alone.
set opened 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
        incr opened
    }
}
puts "Clock nets opened for antenna repair: $opened"

# The stock 0.2 on every layer left the lower layers crowded in detailed
# routing on flat blocks with SRAMs. These are set here rather than at the
# floorplan, because the placer reads them too and inflates the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Extraction reads long wires slower than the estimate that repair works on,
# and the antenna loop after detailed routing hangs diodes and buffers on nets
# repaired here (87 slew and 12 load misses at sign-off with a 10% margin, run
# route4), so repair at global routing keeps wide margins. The placement
# stages keep none.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  30

# Sign-off holds every pin to 1.0 ns of slew. From global routing on, the
# layout aims at 0.9 ns, because metal fill, laid after the last repair, and
# sign-off's extraction add up to 8% to the slew of long nets (1.088 ns at
# sign-off against 1.008 ns before fill on a net to an SRAM data pin, run
# hub2). Placement keeps 1.0 ns, or its repair buffers push the base over its
# utilization bound (43.12% in run slew2).
set_max_transition 0.9 [current_design]
