source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global
set block [ord::get_db_block]
set db [ord::get_db]

# FREE ROW SPANS
# Rows already stop at the macro halos (the tap step cuts them there). What stands in a row is taken out of it:
# fixed cells (taps), macros with their halo, and hard placement blockages.
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set grow [dbu $macro_halo]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Soft blockages only keep the global placer out of the channels' mouths. Clusters may stand in the channels, whose
# cells would else lie up to 58 um from a spare gate (design review Q2).
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each row as its y, height, site width, orientation and free spans in x.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $top && $bottom < $y1} { lappend taken [list $x0 $x1] }
  }
  set free {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 > $start} { lappend free [list $start $x0] }
    if {$x1 > $start} { set start $x1 }
  }
  if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
  lappend rows [list $bottom [expr {$top - $bottom}] [[$row getSite] getWidth] [$row getOrient] [$box xMin] $free]
}
puts "spare cells: [llength $rows] rows, [llength $obstacles] obstacles"

# CLUSTER MASTERS
set masters {}
set cluster_width 0
foreach cell [concat $spare_cells [list TIELOx1]] {
  set master [$db findMaster ${cell}_$spare_flavour]
  if {$master eq "NULL"} { error "no master ${cell}_$spare_flavour for the spare cells" }
  lappend masters $master
  incr cluster_width [$master getWidth]
}

# First free x of at least the cluster's width in a row, nearest to x, on the row's sites.
proc free_place {row x width} {
  lassign $row bottom height site orient origin free
  set best {}
  foreach span $free {
    lassign $span x0 x1
    set lowest [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    set highest [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
    if {$highest < $lowest} continue
    set want [expr {$origin + round(double($x - $origin) / $site) * $site}]
    set place [expr {max($lowest, min($highest, $want))}]
    if {$best eq "" || abs($place - $x) < abs($best - $x)} { set best $place }
  }
  return $best
}

# Marks a placed cluster's span as taken in its row.
proc take_span {index x0 x1} {
  global rows
  set row [lindex $rows $index]
  set free {}
  foreach span [lindex $row 5] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} { lappend free $span; continue }
    if {$a < $x0} { lappend free [list $a $x0] }
    if {$b > $x1} { lappend free [list $x1 $b] }
  }
  lset rows $index 5 $free
}

# GRID
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
  [[$block getCoreArea] yMax]] { microns $value }] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set shift [dbu $spare_shift]

set clusters 0
set skipped 0
set counts [dict create]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [dbu [expr {$core_x0 + ($column + 0.5) * $spare_pitch}]]
    set y [dbu [expr {$core_y0 + ($row_index + 0.5) * $spare_pitch}]]
    if {$x >= [dbu $core_x1] || $y >= [dbu $core_y1]} { incr skipped; continue }

    # Nearest free span to the grid point's centre, over the rows within the shift
    set found {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      set centre [expr {[lindex $row 0] + [lindex $row 1] / 2}]
      set dy [expr {abs($centre - $y)}]
      if {$dy > $shift} continue
      set place [free_place $row [expr {$x - $cluster_width / 2}] $cluster_width]
      if {$place eq ""} continue
      set distance [expr {hypot($place + $cluster_width / 2 - $x, $dy)}]
      if {$distance > $shift} continue
      if {$found eq "" || $distance < [lindex $found 2]} { set found [list $index $place $distance] }
    }
    if {$found eq ""} { incr skipped; continue }

    # Gates of the cluster side by side, inputs on the cluster's tie-low cell, outputs open
    lassign $found index place
    lassign [lindex $rows $index] bottom height site orient
    set prefix [format "spare_c%02d_r%02d" $column $row_index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set left $place
    set seen [dict create]
    foreach master $masters {
      set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
      dict incr seen $kind
      set name ${prefix}_[string tolower $kind]
      if {[dict get $seen $kind] > 1} { append name _[dict get $seen $kind] }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $kind eq "TIELOx1")} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      dict incr counts $kind
      incr left [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    take_span $index $place $left
    incr clusters
  }
}
if {!$clusters} { error "no spare cluster found room" }
puts [format "spare cells: %d clusters at a %.2f um pitch, %d grid points without room, cluster %.3f um wide" \
  $clusters $spare_pitch $skipped [microns $cluster_width]]
dict for {kind count} $counts {
  puts "spare master $kind $count"
}

# REVISION TIE CELLS
# Each revision bit has a tie-high and a tie-low cell, of which only one drives the bit; the idle one drives a net
# without loads. It stands beside its twin, so that a metal-only change finds the other value next to the reader. Both stay as they are from here on.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\])\.u_(high|low)$} [$inst getName] -> bit side]} continue
  $inst setDoNotTouch 1
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  set twin [$block findInst $bit.u_[dict get {high low low high} $side]]
  if {$twin eq "NULL"} { error "revision tie [$inst getName] has no twin" }
  lassign [$twin getLocation] twin_x twin_y
  $inst setLocation [expr {$twin_x + [[$twin getMaster] getWidth]}] $twin_y
  $inst setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 4} { error "$pairs revision bits found with an idle tie cell, 4 expected" }
puts "revision tie cells: $pairs idle cells placed beside their twins"

# STARTING UTILIZATION
# The floorplan's bound holds with the spare cells counted, on the floorplan's own figure.
set report [open $out/reports/floorplan.txt]
set start [dict get [concat {*}[split [read $report] \n]] utilization]
close $report
lassign [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { dbu $value }] x0 y0 x1 y1
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$start + $spare_area / (double($x1 - $x0) * ($y1 - $y0))}]
puts [format "spare cells: %.1f um2, starting utilization %.2f%% with them (%.2f%% without)" \
  [expr {$spare_area / [dbu 1] / [dbu 1]}] [expr {100 * $utilization}] [expr {100 * $start}]]
if {$utilization > $start_utilization_limit} {
  error [format "starting utilization %.2f%% with the spare cells is over the limit of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization_limit}]]
}
set report [open $out/reports/spares.txt w]
puts $report "clusters $clusters"
puts $report "utilization [format %.4f $utilization]"
close $report

global_connect
require_supplies
save_stage 3_1_spares
