proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

proc macro_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "no index in the macro name [$inst getName]"
  }
  return $index
}

proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }

# FIND BY MASTER
set banks [dict create]
foreach inst [macros_of fakeram_256x64] {
  dict set banks [macro_index $inst {gen_bank\\?\[(\d+)\\?\]}] $inst
}
set stores [dict create]
foreach inst [macros_of fakeram_256x128] {
  dict set stores [macro_index $inst {gen_macro\\?\[(\d+)\\?\]}] $inst
}
set flow_store [macros_of fakeregfile_128x64]
if {[dict size $banks] != 8 || [dict size $stores] != 4 || [llength $flow_store] != 1} {
  error "expected 8 banks, 4 name-store macros and 1 flow-state macro, found [dict size $banks], [dict size $stores], [llength $flow_store]"
}
if {[llength [all_macros]] != 13} {
  error "[llength [all_macros]] macros in the netlist, 13 expected"
}

# Pins of these macros lie on their west edge: R0 faces them west, MY east. Pairs stand MY then R0, pins facing
# the channel between them, and neighbouring pairs stand back to back.
set places {}
proc place_pair_row {left right x y} {
  global channel_width placement_step places
  set width [macro_width $left]
  set right_x [snap_up [expr {$x + $width + $channel_width}] $placement_step]
  lappend places [list $left $x $y MY] [list $right $right_x $y R0]
  return [expr {$right_x + [macro_width $right]}]
}

set west_width [snap_up [expr {$west_share * $core_width}] $floorplan_step]
set bank_x [expr {$x0 + $west_width}]
set bank_height [macro_height [dict get $banks 0]]

# DICTIONARY BANKS
foreach {row y} [list 0 $y0 1 [expr {$y1 - $bank_height}]] {
  set x $bank_x
  foreach pair {0 2} {
    set left [dict get $banks [expr {4 * $row + $pair}]]
    set right [dict get $banks [expr {4 * $row + $pair + 1}]]
    set x [snap_up [place_pair_row $left $right $x $y] $placement_step]
  }
}
set banks_east $x

# NAME STORE
set store_height [macro_height [dict get $stores 0]]
foreach pair {0 2} {
  set x [snap_up [place_pair_row [dict get $stores $pair] [dict get $stores [expr {$pair + 1}]] $x [expr {$y1 - $store_height}]] $placement_step]
}
set stores_east $x

# FLOW STATE
set flow_store [lindex $flow_store 0]
lappend places [list $flow_store $x0 [expr {$y1 - [macro_height $flow_store]}] MY]

if {$stores_east + $macro_halo + 14 > $x1} {
  error "the core is too narrow for the macro rows: they end at $stores_east um, the core at $x1 um"
}
if {$y1 - $y0 - 2 * $bank_height < 40} {
  error "the lookup band between the bank rows is under 40 um"
}

foreach place $places {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-20s x %8.3f y %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# CHANNEL MOUTHS
foreach {left right} [lmap place $places { lindex $place 0 }] {
  if {[[$left getMaster] getName] eq "fakeregfile_128x64"} break
  set box [$left getBBox]
  set west [microns [$box xMax]]
  set east [microns [[$right getBBox] xMin]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {$bottom <= $y0 + 0.001} {
    set top [expr {$top + $channel_mouth}]
  } else {
    set bottom [expr {$bottom - $channel_mouth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $west] [dbu $bottom] [dbu $east] [dbu $top]]
  $blockage setSoft
  puts [format "soft blockage x %.3f to %.3f, y %.3f to %.3f" $west $east $bottom $top]
}

# LEGALITY
check_macro_placement
