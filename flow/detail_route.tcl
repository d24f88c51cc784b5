source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_global_route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $global_route_adjustment
global_route

set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer \
  -output_drc $out/reports/5_2_route_drc.rpt -verbose 1

save_stage 5_2_route
