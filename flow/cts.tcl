source [file join [file dirname [info script]] common.tcl]

load_stage 3_place $corners
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc place_buffer {master name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# CLOCK PORT
# The clock whose port drives the most pins gets the trunk. The others are left to the tree builder.
set trunk_port ""
set most 0
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set count [llength [loads_of [$port getNet]]]
  if {$count > $most} {
    set trunk_port $port
    set most $count
  }
}
set port_net [$trunk_port getNet]
puts "trunk for [$trunk_port getName], $most pins on its port"

# SRAM CLOCK PINS
# A macro clock pin behind its own clock gate gets the gate beside the pin. A free one gets a buffer of its own
# there. The tree builder then sees a gate or buffer input among the registers, and balances it with that cell's
# delay counted, where a bare macro pin would go on a macro tree clocked well before the registers.
set count 0
set gates_moved 0
foreach inst [all_macros] {
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
    set beside_x [expr {[microns $x] + $side * ($macro_halo + 1.0)}]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match $sram_clock_gate [[[$driver getInst] getMaster] getName]] \
      && [llength [loads_of $net]] == 1} {
      set gate [$driver getInst]
      set width [[$gate getMaster] getWidth]
      $gate setLocation [expr {[dbu $beside_x] - $width / 2}] $y
      $gate setPlacementStatus PLACED
      incr gates_moved
      continue
    }
    set buffer [place_buffer $sram_clock_buffer clkbuf_sram_$count $beside_x [microns $y]]
    set pin_net [clock_net clknet_sram_$count]
    $iterm disconnect
    $iterm connect $pin_net
    [output_of $buffer] connect $pin_net
    [input_of $buffer] connect $net
    incr count
  }
}
puts "SRAM clock pins: $gates_moved behind gates moved beside their pins, $count free ones buffered"

# TRUNK
# From the clock port the trunk heads for the centre of the core, upright first and then across, and ends at
# trunk_reach of the way there with a buffer at every trunk step. The tree builder branches from its end. From the
# south-west port it climbs the west edge.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set pin [$trunk_port getBBox]
set entry_x [expr {min(max([microns [expr {([$pin xMin] + [$pin xMax]) / 2}]], [microns [$core xMin]] + $trunk_inset), \
  [microns [$core xMax]] - $trunk_inset)}]
set entry_y [expr {min(max([microns [expr {([$pin yMin] + [$pin yMax]) / 2}]], [microns [$core yMin]] + $trunk_inset), \
  [microns [$core yMax]] - $trunk_inset)}]
set rise [expr {$trunk_reach * ($centre_y - $entry_y)}]
set run [expr {$trunk_reach * ($centre_x - $entry_x)}]
set length [expr {abs($rise) + abs($run)}]
set steps [expr {$trunk_reach > 0 ? max(1, int(ceil($length / $trunk_step))) : -1}]

set trunk_nets {}
set trunk_buffers {}
set feed $port_net
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  if {$along <= abs($rise)} {
    set x $entry_x
    set y [expr {$entry_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$entry_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y [expr {$entry_y + $rise}]
  }
  set buffer [place_buffer $trunk_buffer clkbuf_trunk_$step $x $y]
  set net [clock_net clknet_trunk_$step]
  [input_of $buffer] connect $feed
  [output_of $buffer] connect $net
  lappend trunk_buffers $buffer
  lappend trunk_nets $net
  set feed $net
}
set trunk_nets [lrange $trunk_nets 0 end-1]

# Every sink of the port moves to the trunk's end.
if {[llength $trunk_buffers]} {
  set moved 0
  foreach iterm [loads_of $port_net] {
    if {[lsearch -exact $trunk_buffers [$iterm getInst]] >= 0} continue
    $iterm disconnect
    $iterm connect $feed
    incr moved
  }
  puts [format "trunk of %d buffers over %.1f um, %d sinks at its end (%.1f %.1f)" [llength $trunk_buffers] $length \
    $moved [expr {$entry_x + $run}] [expr {$entry_y + $rise}]]
}

# Trunk cells stay where they are placed; repairs leave them alone. The trunk's wires are wide and spaced on the
# upper clock layers, against resistance and coupling over the long runs.
if {[llength $trunk_buffers]} {
  detailed_placement
  foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells [lmap inst $trunk_buffers { $inst getName }]]
  set_dont_touch [get_nets [lmap net [concat [list $port_net] $trunk_nets] { $net getName }]]
  create_ndr -name clock_trunk -width [list $trunk_layers $trunk_width] -spacing [list $trunk_layers $trunk_spacing]
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  tool_hook trunk_layers [lmap net $trunk_nets { $net getName }] $trunk_layers
}

# TREE
# The builder starts at the port and keeps the trunk, which it may neither buffer nor size. Built from the port,
# it balances the branches behind the clock gates against the rest, which it does not for trees started at
# listed nets.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_hook clock_tree_options]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
tool_hook balance_clock_tree

# SLEW INSIDE THE TREE
# Routed wires and their vias raise the slews inside the tree over this estimate, most at the inputs of the leaf
# buffers behind the clock gates (run 010: 67 ps routed where the estimate read 55 to 59). A buffer that drives
# only buffers takes the next larger size where a load's slew is over the aim.
proc resize_inner_clock_buffers {} {
  global block db clock_buffers clock_inner_slew
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[lsearch -exact $clock_buffers [[[$iterm getInst] getMaster] getName]] < 0} {
        set inner 0
        break
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {!$inner || $driver eq "" || $worst <= $clock_inner_slew} continue
    set inst [$driver getInst]
    set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1 || [$inst isDoNotTouch]} continue
    $inst swapMaster [$db findMaster [lindex $clock_buffers [expr {$size + 1}]]]
    incr resized
  }
  return $resized
}

# A larger buffer loads its own driver more, so the sizing is repeated while it changes anything.
for {set round 1} {$round <= 3} {incr round} {
  set resized [resize_inner_clock_buffers]
  puts "round $round: $resized clock buffers a size larger for the slew at their loads"
  if {!$resized} break
}
detailed_placement
estimate_parasitics -placement
write_db $out/4_1_tree.odb

# TIMING BEHIND THE TREE
# Port delays count from the mean arrival of the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $out/reports
report_clock_skew > $out/reports/4_cts_tree_skew.rpt
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# HOLD
# The kit's scan flip-flops keep a hold check on SI whatever SE holds, so this functional repair also times the
# shift paths. Ordered by leaf, they need few buffers, and they meet hold in shift mode as well (run 010).
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $out/reports/4_cts_skew.rpt
report_clock_latency > $out/reports/4_cts_latency.rpt
write_timing_reports 4_cts
write_cell_summary 4_cts

global_connect
require_supplies
save_stage 4_cts
