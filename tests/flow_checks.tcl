source [file join [file dirname [info script]] .. flow common.tcl]
set cases [file join [file dirname [info script]] cases flow_checks]

read_libraries
read_verilog $cases/small.v
link_design small
initialize_floorplan -site $site -die_area {0 0 100 100} -core_area {2.16 2.16 97.84 97.84}

set missed 0
proc expect_failure {label script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS $label: $message"
  } else {
    puts "FAIL $label: the check did not stop the flow"
    incr missed
  }
}

# CONSTRAINTS
expect_failure "unconstrained endpoint" { read_constraints $cases/open_output.sdc; require_constrained }
expect_failure "name that matches nothing" { read_constraints $cases/unmatched.sdc }
read_constraints $cases/good.sdc
require_constrained
puts "PASS good constraints are taken"

# MACROS
set block [ord::get_db_block]
proc put {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
put left_bank 10 10 MY
put right_bank 60 10 R0
check_macro_placement
puts "PASS legal macros are taken"
put right_bank 20 20 R0
expect_failure "overlapping macros" { check_macro_placement }
put right_bank 90 10 R0
expect_failure "macro outside the core" { check_macro_placement }
put right_bank 60 10 R180
expect_failure "macro turned by 180 degrees" { check_macro_placement }

# SUPPLIES
expect_failure "unconnected supply" { require_supplies }
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_supplies
puts "PASS connected supplies are taken"

# STARTING UTILIZATION
# Two flip-flops at their scan twins' area and two banks fill 15% of this core.
expect_failure "netlist over the utilization limit" { start_utilization {2.16 2.16 97.84 97.84} 0.10 }
lassign [start_utilization {2.16 2.16 97.84 97.84} 0.20] cells macros utilization
puts [format "PASS a netlist under the limit is taken: %.1f%%" [expr {100 * $utilization}]]

# PINS
expect_failure "port without a place" { require_placed_pins }
source $platform/openRoad/make_tracks.tcl
foreach {port x} {core_clk 10.0 data_in 20.0 data_out 30.0} {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
}
require_placed_pins
puts "PASS placed ports are taken"

if {$missed} { error "$missed flow checks did not fail on their bad input" }
puts "every flow check failed on its bad input"
