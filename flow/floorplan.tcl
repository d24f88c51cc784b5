source [file join [file dirname [info script]] common.tcl]

load_stage 1_setup
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# Flip-flops count at the area of their scan twins, which replace them after this stage.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge size tail]} {
    set master [$db findMaster SDF${edge}x${size}_$tail]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [format %.3f [expr {$floorplan_step * round(sqrt($core_area * $aspect_ratio) / $floorplan_step)}]]
set core_height [format %.3f [expr {$floorplan_step * round(sqrt($core_area / $aspect_ratio) / $floorplan_step)}]]
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
file mkdir $out/reports
set report [open $out/reports/floorplan.txt w]
puts $report "cell_area [format %.1f $cell_area]"
puts $report "macro_area [format %.1f $macro_area]"
puts $report "core_width [format %.3f $core_width]"
puts $report "core_height [format %.3f $core_height]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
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
