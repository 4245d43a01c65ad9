# ============================================================================
# route_prepare.tcl : layers and capacity for global routing
# ============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

set_routing_layers -signal met1-met4 -clock met3-met4

# The stock 0.2 on every layer left the lower layers crowded in detailed
# routing on flat blocks with SRAMs. These are set here rather than at the
# floorplan, because the placer reads them too and inflates the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Extraction reads long wires slower than the estimate that repair works on
# (22 ps over the 1.0 ns slew limit at ss on the first sign-off), so repair
# at global routing keeps a margin. The placement stages keep none.
set ::env(SLEW_MARGIN) 10
