# STEPS OF THE LAYOUT TOOL
# The flow calls these by name through tool_hook; a tool set without them leaves the steps out.

proc hook_effort {} {
  set_effort high
}

# Option of the design-rule repair beyond OpenROAD's: nets of ports under case analysis are repaired too.
proc hook_design_repair_options {} {
  return {-case_ports}
}

# Option of the tree builder beyond OpenROAD's: the skew bound leaves room for routing under the 80 ps target.
proc hook_clock_tree_options {} {
  return {-max_skew 60}
}

# Evens out the tree once the SRAM clock pins hang on it.
proc hook_balance_clock_tree {} {
  repair_clock_tree -max_skew 60
}

# Repair of setup, hold and limits on extracted wires, routing each round again. Slews aim at B0's 90 ps, a quarter
# under A0's limit, so that B0's ECO finds fewer pins to mend. On the release layout the tool takes 8% of that
# (RCX-0939) and routes the same layout as with 8; without a margin A0 left 1,257 data pins over 90 ps at SS
# against 761, and B0 touched 337 instances against 309 (run 021).
proc hook_routed_repair {setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -design_args {-slew_margin 25}
}

# Keeps the clock trunk's nets on the given layers, first:last.
proc hook_trunk_layers {nets layers} {
  set_net_routing -layers [string map {: -} $layers] [get_nets $nets]
}
