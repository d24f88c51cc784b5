source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts $corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $global_route_adjustment
global_route -congestion_report_file $out/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_reports 5_1_global_route

global_connect
require_supplies
save_stage 5_1_global_route
