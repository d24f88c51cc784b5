set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $eco_dir eco_timing.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}
set start_db [setting B1_START]
set start_def [setting B1_START_DEF]
set sdc_file [setting B1_SDC]
set spef_file [setting B1_SPEF]
set report_file [setting B1_REPORT]
set setup_margin [setting B1_SETUP_MARGIN_PS]
if {![string is double -strict $setup_margin]} { error "bad setup margin $setup_margin" }
foreach file [list $start_db $start_def $sdc_file $spef_file] {
  if {![file readable $file]} { error "input missing: $file" }
}
file delete $report_file $out/6_final.odb $out/6_final.def
set began [clock seconds]

# B0 LAYOUT
# B0's parasitics are those of flow/extract.tcl, which extracts as sign-off does.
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
set before [figures]
puts "B0: $before"

# PATCH
# In B1 a header end that came with both Content-Length and Transfer-Encoding makes the flow OPAQUE. The framing
# decision's first stage holds te_seen, cl_seen and chunk; OPAQUE and CHUNK_SIZE differ only in bit 2 of the phase,
# so bit 2's register takes D = D(B0) | (first_valid & te_seen & cl_seen & !chunk). The scan flip-flops have QN
# only, so the terms come from the QN nets, and the valid bit through the cluster's inverter.
set registers {
  phase u_front.u_framing.second_phase[2]$_DFFE_PP_
  valid u_front.u_framing.first_valid$_DFF_P_
  te    u_front.u_framing.first_te_seen$_DFFE_PP_
  cl    u_front.u_framing.first_cl_seen$_DFFE_PP_
  chunk u_front.u_framing.first_chunk$_DFFE_PP_
}
# Spare gate, its kind in the cluster, and the nets on its inputs
set gates {
  both    nor2x1  {A te_n B cl_n}
  body    and2x2  {A both B chunk_n}
  valid   invx1   {A valid_n}
  phase_d ao22x1  {A1 body A2 valid B1 phase_b0 B2 phase_b0}
}

proc plain_name {name} { string map {\\ ""} $name }

# Moves a pin to another net. B0 holds its clock tree's sinks and some nets dont_touch, which the database enforces
# on every connection; the flags are put back as they were.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst $net]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
}

set found [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  dict for {key register} $registers {
    if {$name eq $register} { dict set found $key $inst }
  }
}
dict for {key register} $registers {
  if {![dict exists $found $key]} { error "no register $register" }
}

set nets [dict create]
foreach key {valid te cl chunk} {
  set net [[[dict get $found $key] findITerm QN] getNet]
  if {$net eq "NULL"} { error "[dict get $registers $key] has no QN net" }
  dict set nets ${key}_n $net
}
set phase_d_pin [[dict get $found phase] findITerm D]
dict set nets phase_b0 [$phase_d_pin getNet]

# The unused cluster nearest the phase register
lassign [[dict get $found phase] getLocation] phase_x phase_y
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+_r\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster $inst
}
set best ""
dict for {cluster insts} $clusters {
  set free 1
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *TIELO* [[$inst getMaster] getName]]} {
        set free 0
      }
    }
  }
  if {!$free} continue
  lassign [[lindex $insts 0] getLocation] x y
  set distance [expr {hypot($x - $phase_x, $y - $phase_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} { set best [list $cluster $distance] }
}
if {$best eq ""} { error "no unused spare cluster" }
lassign $best cluster distance
puts [format "patch on spare cluster %s, %.1f um from the phase register" $cluster [microns $distance]]

# Each spare gate leaves the cluster's tie net for its patch nets, and its output drives a new net.
set tie_net [$block findNet ${cluster}_low]
if {$tie_net eq "NULL"} { error "no tie net ${cluster}_low" }
set changed [dict create [$tie_net getName] $tie_net]
set used {}
foreach {name kind inputs} $gates {
  set inst [$block findInst ${cluster}_$kind]
  if {$inst eq "NULL"} { error "no spare ${cluster}_$kind" }
  set output [odb::dbNet_create $block b1_$name]
  reconnect [$inst findITerm Y] $output
  foreach {pin source} $inputs {
    reconnect [$inst findITerm $pin] [dict get $nets $source]
  }
  dict set nets $name $output
  lappend used [list [$inst getName] [[$inst getMaster] getName] $name]
}
reconnect $phase_d_pin [dict get $nets phase_d]
dict for {key net} $nets {
  dict set changed [$net getName] $net
}

# REVISION FIELD
# Bit 0's reader leaves the tie-low cell for the tie-high cell beside it, so CONFIG reads revision 1.
set low [set high NULL]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {$name eq "u_regs.u_revision.g_bit[0].u_low"} { set low $inst }
  if {$name eq "u_regs.u_revision.g_bit[0].u_high"} { set high $inst }
}
if {$low eq "NULL" || $high eq "NULL"} { error "no tie cells of revision bit 0" }
set low_net [[$low findITerm L] getNet]
set high_net [[$high findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block b1_revision_0]
  $high setDoNotTouch 0
  [$high findITerm H] connect $high_net
  $high setDoNotTouch 1
}
set readers 0
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] eq $low} continue
  reconnect $iterm $high_net
  incr readers
}
if {$readers != 1} { error "revision bit 0 has $readers readers, 1 expected" }
dict set changed [$low_net getName] $low_net
dict set changed [$high_net getName] $high_net
puts "[dict size $changed] nets changed"

# ROUTING OF THE CHANGED NETS
# Only the changed nets lose their wires. The router takes nets without wires and leaves the others as they are;
# the comparison below holds it to that.
global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/b1_route_drc.rpt -verbose 1

# B1 CHECKS
# Every cell, fill included, keeps its master and place, and every net but the changed ones keeps its wires.
set changed_list $out/reports/b1_changed_nets.txt
set list [open $changed_list w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
read_extraction $out/b1_route.def $out/b1_route.spef $out/logs/b1_extract.log
if {[catch { exec python3 [file join $eco_dir .. scripts eco_wires.py] --before $start_def --after $out/b1_route.def \
    --changed $changed_list --report $out/reports/b1_wires.txt } message]} {
  error "MISS B1 is not a metal-only change of B0: $message"
}
puts [exec cat $out/reports/b1_wires.txt]

set after [figures]
puts "B1: $after"
if {[dict get $after setup] < $setup_margin} {
  error [format "MISS B1 setup: B1 reads %.2f ps at SS, under the %.2f ps that it must keep (B0 %.2f ps)" \
    [dict get $after setup] $setup_margin [dict get $before setup]]
}
foreach {key figure} {hold "hold at FF" hold_shift "hold at FF in shift mode"} {
  if {[dict get $after $key] < 0} { error [format "MISS B1 %s: %.2f ps" $figure [dict get $after $key]] }
}
foreach {key mode} {slew "functional mode" slew_shift "shift mode" slew_enables "with the test enables free"} {
  if {[dict get $after $key]} { error "MISS B1 transition: [dict get $after $key] pins over the limit $mode" }
}
set patch_slews {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    lappend patch_slews [get_property $pin slew_max]
  }
}
set patch_slew [tcl::mathfunc::max 0 {*}$patch_slews]
puts [format "worst slew on the changed nets %.1f ps" $patch_slew]

global_connect
require_supplies
file delete $out/b1_route.def
save_stage 6_final

# B1 REPORT
set report [open $report_file w]
puts $report "spare_cluster $cluster"
foreach gate $used {
  puts $report "spare_gate [join $gate { }]"
}
puts $report "spare_gates_used [llength $used]"
puts $report "revision_bit0_readers_moved $readers"
foreach line [split [string trim [exec cat $out/reports/b1_wires.txt]] \n] {
  puts $report $line
}
puts $report [format "patch_worst_slew_ps %.1f" $patch_slew]
puts $report "setup_margin_ps $setup_margin"
foreach {key name} {setup setup_wns_ps hold hold_wns_ps slew slew_violations hold_shift hold_wns_shift_ps
    slew_shift slew_violations_shift slew_enables slew_violations_enables_free} {
  puts $report [format "b0_%s %s" $name [dict get $before $key]]
  puts $report [format "b1_%s %s" $name [dict get $after $key]]
}
puts $report "run_time_s [expr {[clock seconds] - $began}]"
close $report
puts "wrote $report_file"
