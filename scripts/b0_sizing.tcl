source [file join [file dirname [info script]] .. flow config.tcl]

# Counts what the B0 conditions would touch on the routed A0 layout: hold with 10 ps of uncertainty at the fast
# corner, and data transition under 90 ps at the slow corner. Each failing hold end needs at least one cell,
# and each net over the transition limit a resized or added driver.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}
set def_file [setting B0_DEF]
set spef_file [setting B0_SPEF]
set result_file [setting B0_RESULT]
foreach file [list $def_file $spef_file $::env(SDC_FUNC)] {
  if {![file readable $file]} { error "$file is missing" }
}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners slow fast
set lib $platform/lib/NLDM
foreach corner {slow fast} kind {SS FF} {
  foreach vt $flavours {
    set flavour [dict get {L LVT SL SLVT} $vt]
    read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${flavour}_${kind}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib/asap7sc7p5t_${group}_${flavour}_${kind}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${flavour}_${kind}_nldm_220122.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib/$macro.lib
  }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} { incr instances }
}
if {$instances == 0} { error "no instances in $def_file" }

# A0 FIGURES
proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no timed path at the $corner corner" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set a0_hold [worst min fast]
set a0_setup [worst max slow]

# B0 CONDITIONS
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]

set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
set b0_hold [worst min fast]

set drivers {}
set slew_pins 0
with_output_to_variable violators { report_check_types -max_slew -violators -corner slow }
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  # Clock nets keep their own 60 ps limit in both steppings, so the tree's nets are left out here.
  if {$net eq "" || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} continue
  incr slew_pins
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
if {![string match "*max slew*" $violators] && $slew_pins} { error "unexpected slew report" }
set drivers [lsort -unique $drivers]

set touched [expr {$hold_ends + [llength $drivers]}]
set report [open $result_file w]
puts $report "instances $instances"
puts $report [format "a0_setup_wns_ps %.1f" $a0_setup]
puts $report [format "a0_hold_wns_ps %.1f" $a0_hold]
puts $report [format "b0_hold_wns_ps %.1f" $b0_hold]
puts $report "b0_hold_ends $hold_ends"
puts $report "b0_slew_pins $slew_pins"
puts $report "b0_slew_drivers [llength $drivers]"
puts $report "b0_touched_at_least $touched"
set budget_pct [expr {[info exists ::env(B0_BUDGET_PCT)] ? $::env(B0_BUDGET_PCT) : 4.0}]
puts $report [format "b0_budget_instances %d" [expr {int($budget_pct / 100.0 * $instances)}]]
puts $report [format "b0_touched_pct %.2f" [expr {100.0 * $touched / $instances}]]
close $report
puts "wrote $result_file"
if {100.0 * $touched / $instances > $budget_pct} {
  error [format "MISS B0 touches %d instances, %.2f%% against %.2f%%" $touched [expr {100.0 * $touched / $instances}] $budget_pct]
}
