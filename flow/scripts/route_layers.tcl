# pcon global-route capacity by layer
# The trial's detailed route (runs/route-trial-1.rst) left most of its violations on M2 (end-of-line keep-out and
# shorts) and M3, where the cells' pins and the rails crowd the tracks. Global route therefore leaves more of M2 and M3
# free for pin access and puts the rest of the wire on M4 to M7. Set here, not at the floorplan, so that the placer's
# routability estimate keeps the platform's flat adjustment.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
set_global_routing_layer_adjustment M7 0.25
utl::info FLW 930 "Global-route adjustments: M2 0.50, M3 0.35, M4 0.25, M5 and M6 0.10, M7 0.25"

# Route the clock nets on M5 to M7, above the SRAMs' obstructions
# The SRAMs block M1 to M4, so a clock net on M4 that meets one goes round it. In the first build of the packer's super
# blocks (full-10) the re-framer gate's output net, 16 um between its ends beside the audio SRAMs, ran 60 um along
# the die's south edge under them, and the audio section's registers came 60 to 113 ps late.
set_routing_layers -clock M5-M7
utl::info FLW 932 "Clock nets routed on M5 to M7"

# Route the clock nets ahead of the other nets, and keep their routes
source [file join [file dirname [info script]] clock_first_route.tcl]
