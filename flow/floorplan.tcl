source [file join [file dirname [info script]] common.tcl]

load_stage 1_setup

# STARTING UTILIZATION
lassign $core_area x0 y0 x1 y1
lassign [start_utilization $core_area $start_utilization_limit] cell_area macro_area utilization
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
file mkdir $out/reports
set report [open $out/reports/floorplan.txt w]
puts $report "cell_area [format %.1f $cell_area]"
puts $report "macro_area [format %.1f $macro_area]"
puts $report "core_width [format %.3f $core_width]"
puts $report "core_height [format %.3f $core_height]"
puts $report "utilization [format %.4f $utilization]"
close $report

# OUTLINE
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
source [file join [file dirname [info script]] macros.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] power.tcl]
require_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_1_floorplan
