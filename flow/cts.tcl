source [file join [file dirname [info script]] common.tcl]

load_stage 3_place $corners
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their clock pins
# are taken off before the tree is built and get leaf buffers of their own afterwards.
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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_hook clock_tree_options]
set_propagated_clock [all_clocks]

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

# Buffers below a clock net through buffers alone, without those behind clock gates, and of them the ones that
# drive no further buffer
proc ungated_leaves {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
      # the SRAMs' own buffers are no leaves of the register tree
      if {[string match clkbuf_sram_* [$inst getName]]} continue
      set below [[output_of $inst] getNet]
      set more 0
      foreach term [$below getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { set more 1 }
      }
      if {$more} {
        lappend frontier $below
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Each SRAM clock pin gets two buffers of its own beside the nearest leaf buffer of the ungated tree, fed from the
# net that feeds that leaf, so that the SRAM is clocked as the registers around it are. Standing there, they keep
# the feeding net short and put the way to the SRAM on their own net.
set count 0
foreach item $held {
  lassign $item iterm net_name
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance -1
  foreach leaf [ungated_leaves [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no ungated leaf buffer below $net_name" }
  set feed [[input_of $best] getNet]
  lassign [$best getLocation] leaf_x leaf_y
  set stage 0
  foreach master $sram_clock_buffers {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sram_${count}_$stage]
    set net [odb::dbNet_create $block clknet_sram_${count}_$stage]
    $net setSigType CLOCK
    [input_of $buffer] connect $feed
    [output_of $buffer] connect $net
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    set feed $net
    incr stage
  }
  $iterm connect $feed
  puts [format "%s/%s on clkbuf_sram_%d_*, fed like %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $count [$best getName] [microns $best_distance]]
  incr count
}
detailed_placement
estimate_parasitics -placement
tool_hook balance_clock_tree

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
