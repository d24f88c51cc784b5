source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route $corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# The timer sees an extraction only once it is read back from SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_vt_swap.spef
read_spef $out/5_3_vt_swap.spef

proc setup_wns {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc hold_wns {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

proc slvt_twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![string match *_75t_L $name]} { return "" }
  set twin [$db findMaster [regsub {_75t_L$} $name _75t_SL]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# LVT CELLS ON FAILING PATHS
# The L and SL cells of the kit share their layout, so a swap changes neither placement nor wires. Each round swaps
# the LVT cells of the data paths to every end under the target and is timed again. The capturing register keeps
# its flavour, since an SLVT scan flip-flop needs about 6 ps more setup time.
set start_setup [setup_wns]
set start_hold [hold_wns]
set swapped [dict create]
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $vt_swap_target]
  if {![llength $ends]} break
  set count 0
  foreach end $ends {
    set capture [get_full_name [get_cells -of_objects [$end pin]]]
    foreach pin [[$end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [$inst getName] eq $capture} continue
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]} continue
      if {[string match $sram_clock_gate [[$inst getMaster] getName]]} continue
      set twin [slvt_twin $inst]
      if {$twin eq ""} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  puts [format "round %d: %d ends under %.1f ps, %d cells to SLVT, setup wns %.1f ps, hold wns %.1f ps" \
    $round [llength $ends] $vt_swap_target $count [setup_wns] [hold_wns]]
  if {!$count} break
}

# ROOM FOR THE B1 PATCH
# B1's metal-only patch puts a spare AO22x1 in front of the D pin of the framing decision's phase bit 2, about 45 ps
# at SS, and its D cone of x1 LVT gates has less slack than that. The LVT cells of that cone take their SLVT twins,
# so that B1 can keep setup with the spare gate in the path.
set b1_phase_pin {u_front.u_framing.second_phase[2]$_DFFE_PP_/D}
set b1_cone_paths 2000
set b1_pin [get_pins -quiet $b1_phase_pin]
if {[llength $b1_pin] != 1} { error "no pin $b1_phase_pin for B1's patch" }
set cone 0
set capture [get_full_name [get_cells -of_objects $b1_pin]]
foreach end [find_timing_paths -path_delay max -to $b1_pin -group_path_count $b1_cone_paths \
    -endpoint_path_count $b1_cone_paths -unique_paths_to_endpoint] {
  foreach pin [[$end path] pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst getName] eq $capture} continue
    if {[dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]} continue
    set twin [slvt_twin $inst]
    if {$twin eq ""} continue
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr cone
  }
}
puts [format "B1 patch room: %d cells of the D cone of %s to SLVT, slack there %.1f ps" $cone $b1_phase_pin \
  [get_property $b1_pin slack_max]]

# HOLD
# A swap that leaves a hold end under its margin at the fast corner is taken back.
set undone 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  foreach pin [[$end path] pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $swapped $name]} continue
    [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
    dict unset swapped $name
    incr undone
  }
}

# LIST
# The final stage applies the swaps to the routed database.
set list [open $out/5_3_vt_swaps.txt w]
puts $list "# LVT to SLVT swaps on the routed layout, written by flow/vt_swap.tcl"
dict for {name master} $swapped {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
close $list
puts [format "vt swap: %d cells to SLVT (%d taken back for hold), setup wns %.1f -> %.1f ps, hold wns %.1f -> %.1f ps" \
  [dict size $swapped] $undone $start_setup [setup_wns] $start_hold [hold_wns]]
write_timing_reports 5_3_vt_swap
