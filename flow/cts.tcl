source [file join [file dirname [info script]] common.tcl]

load_stage 3_place $corners
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their clock pins
# are taken off before the tree is built and hung afterwards on the leaf of the same clock whose nearest
# flip-flop is closest.
set held {}
foreach inst [all_macros] {
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend held [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

proc leaf_nets {net} {
  # Nets below a clock net through buffers, with an even number of inversions
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current inverted
    set below 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV)} $name] && ![$master isBlock]} {
        set output [lindex [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$inverted ^ [string match INV* $name]}]]
          set below 1
        }
      }
    }
    if {!$inverted} { lappend found $current }
  }
  return $found
}

foreach item $held {
  lassign $item iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] ok x y
  set best $root
  set best_distance -1
  foreach leaf [leaf_nets $root] {
    foreach term [$leaf getITerms] {
      if {![$term isInputSignal] || ![string match SDF* [[[$term getInst] getMaster] getName]]} continue
      lassign [$term getAvgXY] ok u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# TIMING BEHIND THE TREE
# Port delays count from the mean arrival of the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
