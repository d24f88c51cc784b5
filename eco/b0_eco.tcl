set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $eco_dir eco_timing.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}
set start_db [setting B0_START]
set sdc_file [setting B0_SDC]
set spef_file [setting B0_SPEF]
set report_file [setting B0_REPORT]
set budget_pct [setting B0_BUDGET_PCT]
set setup_margin [setting B0_SETUP_MARGIN_PS]
if {![string is double -strict $setup_margin]} { error "bad setup margin $setup_margin" }
foreach file [list $start_db $sdc_file $spef_file] {
  if {![file readable $file]} { error "input missing: $file" }
}
file delete $report_file $out/6_final.odb $out/6_final.def
set began [clock seconds]

# B0 REPAIR SETTINGS
# Slew repair keeps 15% in hand below the 90 ps limit, since new nets are timed on estimated wires until they are
# routed. Hold repair pads only the ends under the margin: the extraction read here is sign-off's.
set slew_margin 15
set hold_margin_b0 2
set rounds 4

# A0 LAYOUT
# A0's parasitics are those of flow/extract.tcl, which extracts as sign-off does and serves both corners.
read_libraries $corners
read_db $start_db
set ::clock_tree_built 1
read_constraints $sdc_file
set_wire_values
tool_hook effort
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

set block [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $bottom_layer-$top_layer $global_route_adjustment

proc counted {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master getType] eq "CORE"}
}

set instances 0
foreach inst [$block getInsts] {
  if {[counted $inst]} { incr instances }
}
set before [figures]
puts "A0: $instances instances, $before"
if {[dict get $before setup] < $setup_margin} {
  error [format "MISS B0 setup: A0 reads %.2f ps at SS, under the %.2f ps that B0 must keep" \
    [dict get $before setup] $setup_margin]
}

# FROZEN OBJECTS
# The clock tree with its sinks and the macros keep their cells and places: nothing on a clock net is resized,
# moved or buffered.
set frozen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setDoNotTouch 1 }
  if {![$inst isDoNotTouch]} continue
  incr frozen
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    lappend held $bpin [$bpin getPlacementStatus]
    $bpin setPlacementStatus LOCKED
  }
}
puts "$frozen instances frozen on the clock tree and macros, pins locked"

proc snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Added, resized and moved instances since a snapshot
proc changes {places} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $places $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $places $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $inst }
  }
  list $added $resized $moved
}

# Functional mode first, then the shift mode's case analysis on the same constraints: its longer periods and port
# budgets bear on neither hold nor transition.
proc repair {} {
  global slew_margin hold_margin_b0
  foreach {mode level} {func 0 shift 1} {
    set_case_analysis $level [get_ports {scan_en scan_mode}]
    puts "repair in $mode mode"
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $hold_margin_b0 -hold_missed_only -skip_cell_moves -skip_placing_again
  }
  # The test enables are constants in both modes, so the repair leaves their buffer trees alone, while sign-off
  # holds those nets to the limit too. Freed, they are repaired like any other net.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  puts "repair of the test enable trees"
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Cells that the repair left as they were are locked, so that only new and resized cells find places.
proc legalize {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $places $name] 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Every signal net on a new, resized or moved cell loses its wires and is routed again. A clock net among them
# would break the tree. A detailed route on a routed block can stop with DRT-1231 on a pin that has no access, on a
# net that was not touched: the nets named in the message lose their wires as well, and the route runs again.
proc reroute {insts} {
  global out bottom_layer top_layer
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} { error "[$inst getName] is on clock net [$net getName]" }
      dict set nets [$net getName] $net
    }
  }
  destroy_wires [dict values $nets]
  puts "[dict size $nets] nets to route again"
  global_route -end_incremental

  set block [ord::get_db_block]
  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/b0_route_drc.rpt -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route {*}$route_args } message]} break
    if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} { error "detailed route failed: $message" }
    set more {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend more [$iterm getNet] }
      set net [$block findNet $word]
      if {$net ne "NULL"} { lappend more $net }
    }
    if {![llength $more]} { error "detailed route failed on pins that the message does not name: $message" }
    puts "DRT-1231 on [llength $more] nets, which are routed again"
    destroy_wires [lsort -unique $more]
  }
  dict keys $nets
}

# Changes against A0, held to the budget
proc count_changes {} {
  global start instances budget_pct added resized moved removed touched touched_pct
  lassign [changes $start] added resized moved
  set removed 0
  dict for {name figures} $start {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { incr removed }
  }
  set touched [expr {[llength $added] + [llength $resized] + [llength $moved]}]
  set touched_pct [expr {100.0 * $touched / $instances}]
  puts [format "B0: %d added, %d resized, %d moved, %d removed: %d of %d instances (%.2f%%)" [llength $added] \
    [llength $resized] [llength $moved] $removed $touched $instances $touched_pct]
  if {$touched_pct > $budget_pct} {
    error [format "MISS B0 touches %d instances, %.2f%% against %.2f%%" $touched $touched_pct $budget_pct]
  }
}

# EXTRACTION OF EACH ROUND
proc read_round_extraction {round} {
  global out
  read_extraction $out/b0_round.def $out/b0_round.spef $out/logs/b0_extract_$round.log
  file delete $out/b0_round.def
}

# SETUP GUARD
# Setup ends at SS in functional mode under the margin
proc setup_misses {} {
  global setup_margin
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    if {[sta::time_sta_ui [$end slack]] < $setup_margin} { lappend ends $end }
  }
  return $ends
}

# A cell that the ECO resized on a net of such a path, as driver or as load, gets A0's cell back and is left
# alone from then on, so that the slew repair buffers its net instead. A cell that only setup resized keeps its size.
proc take_back_resizes {} {
  global start taken_back sized_for_setup
  set found [dict create]
  foreach end [setup_misses] {
    foreach pin [[$end path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach inst [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
          set name [get_full_name $inst]
          if {![dict exists $start $name] || [dict exists $sized_for_setup $name]} continue
          set master [lindex [dict get $start $name] 0]
          if {[get_property $inst ref_name] ne $master} { dict set found $name [list $inst $master] }
        }
      }
    }
  }
  dict for {name change} $found {
    lassign $change inst master
    if {![replace_cell $inst [get_lib_cells $master]]} { error "$name can't take $master back" }
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
    lappend taken_back $name
  }
  if {[dict size $found]} { puts "setup guard: [dict size $found] resized cells take A0's size again" }
}

# Ends still under the margin after the round's repair are mended by resizing alone.
proc resize_for_setup {} {
  global start setup_margin sized_for_setup setup_resized
  if {![llength [setup_misses]]} return
  set places [snapshot]
  repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp -skip_placing_again
  set resized [lindex [changes $places] 1]
  foreach inst $resized {
    set name [$inst getName]
    dict set setup_resized $name 1
    if {![dict exists $start $name]} continue
    if {[lindex [dict get $places $name] 0] eq [lindex [dict get $start $name] 0]} { dict set sized_for_setup $name 1 }
  }
  puts "setup guard: [llength $resized] cells resized for setup"
}

# REPAIR ROUNDS
# The first round times A0's wires as extracted for sign-off and new nets on estimates, and each later round the
# extraction of the layout rerouted in the round before. The rounds end once one changes nothing.
set start [snapshot]
set taken_back {}
set sized_for_setup [dict create]
set setup_resized [dict create]
remove_fillers
set rerouted [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set places [snapshot]
  global_route -start_incremental
  take_back_resizes
  repair
  resize_for_setup
  legalize $places
  set round_changes [concat {*}[changes $places]]
  puts "round $round: [llength $round_changes] instances changed"
  if {![llength $round_changes]} {
    global_route -end_incremental
    break
  }

  count_changes
  foreach name [reroute $round_changes] { dict set rerouted $name 1 }
  read_round_extraction $round
}
count_changes
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spares }
}
set spares_touched [lmap inst [concat $added $resized $moved] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $spares_touched]} { error "MISS B0 touched spare cells: [lrange $spares_touched 0 9]" }
puts "spare cells: $spares, none touched"
foreach {object status} $held {
  $object setPlacementStatus $status
}

# B0 CHECKS
# The last extraction is of B0's routed wires, and fillers change none of them.
set after [figures]
puts "B0: $after"
if {[dict get $after setup] < $setup_margin} {
  error [format "MISS B0 setup: B0 reads %.2f ps at SS, under the %.2f ps that it must keep (A0 %.2f ps)" \
    [dict get $after setup] $setup_margin [dict get $before setup]]
}
foreach {key figure} {hold "hold at FF" hold_shift "hold at FF in shift mode"} {
  if {[dict get $after $key] < 0} { error [format "MISS B0 %s: %.2f ps" $figure [dict get $after $key]] }
}
foreach {key mode} {slew "functional mode" slew_shift "shift mode" slew_enables "with the test enables free"} {
  if {[dict get $after $key]} { error "MISS B0 transition: [dict get $after $key] pins over the limit $mode" }
}

# FILL AND SUPPLIES
set fillers {}
foreach vt $flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
require_supplies
check_placement -verbose

save_stage 6_final

# B0 REPORT
set report [open $report_file w]
puts $report "a0_instances $instances"
puts $report "budget_pct $budget_pct"
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_removed $removed"
puts $report "touched $touched"
puts $report [format "touched_pct %.3f" $touched_pct]
puts $report "nets_rerouted [dict size $rerouted]"
puts $report "spare_cells $spares"
puts $report "spare_cells_touched 0"
puts $report "rounds [expr {min($round, $rounds)}]"
puts $report "setup_margin_ps $setup_margin"
puts $report "setup_taken_back [llength $taken_back]"
puts $report "setup_resized [dict size $setup_resized]"
foreach {key name} {setup setup_wns_ps hold hold_wns_ps slew slew_violations hold_shift hold_wns_shift_ps
    slew_shift slew_violations_shift slew_enables slew_violations_enables_free} {
  puts $report [format "a0_%s %s" $name [dict get $before $key]]
  puts $report [format "b0_%s %s" $name [dict get $after $key]]
}
puts $report "run_time_s [expr {[clock seconds] - $began}]"
close $report
puts "wrote $report_file"
