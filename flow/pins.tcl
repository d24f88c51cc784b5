proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return $names
}

# CLOCK AT THE SOUTH-WEST CORNER
place_pin -pin_name core_clk -layer $pin_layers_vertical -location [list [expr {$x0 + 1.0}] 0] -force_to_die_boundary

# STREAM INPUT ON THE WEST EDGE
set west_top [expr {$y1 - [macro_height $flow_store] - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {^(s_axis_|core_rst_n)}] -region left:[expr {$y0 + 1.0}]-$west_top

# OUTPUTS ON THE EAST EDGE
set_io_pin_constraint -pin_names [ports_matching {^m_(rec|val)_}] -region right:[expr {$y0 + 1.0}]-[expr {$y1 - 1.0}]

# REGISTER AND SCAN PORTS ON THE SOUTH EDGE
set south_west [expr {$banks_east + $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {^(reg_|scan_)}] -region bottom:$south_west-[expr {$x1 - 1.0}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
