source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_spares
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return NULL
}

# Clock port behind buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return unknown
}

proc port_domain {name} {
  if {[string match reg_* $name]} { return reg_clk }
  return core_clk
}

# A first synchronizer stage is named stage1 in the synchronizer wrappers, or has a flip-flop of the other clock,
# a reset port or a port of the other clock in the few gates before its data pin. A chain must not end on one.
proc first_stage {inst domain} {
  global domain_of
  # First stage of the synchronizer wrappers, by name
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} { return 1 }
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
        if {[string match *rst_n $port] || [port_domain $port] ne $domain} { return 1 }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $domain_of [$source getName]]} {
        if {[dict get $domain_of [$source getName]] ne $domain} { return 1 }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLIP-FLOPS BY CLOCK
set domain_of [dict create]
set members [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk reg_clk}} { error "scan flip-flop [$inst getName] is clocked from $root" }
  dict set domain_of [$inst getName] $root
  dict lappend members $root $inst
}

# ORDER BY PLACE
# Core flip-flops are cut into vertical strips of equal count, one chain a strip. Each chain climbs the west half
# of its strip and comes back down the east half, so that it starts and ends near the south edge.
set chains {}
set core [lsort -integer -index 1 [lmap inst [dict get $members core_clk] { list $inst [lindex [centre $inst] 0] }]]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lmap item [lrange $strip 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]]
  set down [lsort -integer -decreasing -index 1 [lmap item [lrange $strip $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]]
  dict set chains $chain [list core_clk [lmap item [concat $up $down] { lindex $item 0 }]]
}

# The register block is small: its chain follows the nearest neighbour from the flip-flop nearest the south edge.
set left [dict get $members reg_clk]
set order {}
if {[llength $left]} {
  set here [lindex [lsort -integer -index 1 [lmap inst $left { list $inst [lindex [centre $inst] 1] }]] 0 0]
  while {[llength $left]} {
    set left [lsearch -all -inline -not -exact $left $here]
    lappend order $here
    lassign [centre $here] x y
    set best ""
    foreach inst $left {
      lassign [centre $inst] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set here $best
    if {$here eq ""} break
  }
}
dict set chains $reg_chain [list reg_clk $order]

# CHAIN ENDS
# Falling-edge flip-flops go last in their chain, so that no lockup latch is needed.
dict for {chain entry} $chains {
  lassign $entry domain flops
  if {![llength $flops]} { error "scan chain $chain is empty" }
  set rising [lmap inst $flops { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set falling [lmap inst $flops { expr {[string match SDFL* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set flops [concat $rising $falling]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $domain]} break
  }
  if {$index < 0} { error "every flip-flop of scan chain $chain is a first synchronizer stage" }
  set last [lindex $flops $index]
  set flops [concat [lreplace $flops $index $index] [list $last]]
  dict set chains $chain [list $domain $flops]
}

# STITCH
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

file mkdir $out/reports
set listing [open $out/reports/scan_chains.txt w]
puts $listing "chain domain length first last"
dict for {chain entry} $chains {
  lassign $entry domain flops
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $port_in connect $net
  }
  set step 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$inst getName]/SI is already connected" }
    $si connect $net
    set net [output_net $inst scan_chain_${chain}_$step]
    incr step
  }

  # A new buffer drives each scan output, in place of the constant that the netlist gave it.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$port_out getNet]
  $port_out disconnect
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  set port_net [odb::dbNet_create $block scan_out_$chain]
  $port_out connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [$port_out getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [dbu 2])}] [expr {[$core yMin] + [dbu 1]}]
  $buffer setPlacementStatus PLACED
  puts $listing "$chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan chain $chain: $domain, [llength $flops] flip-flops"
}
close $listing

global_connect
require_supplies
save_stage 3_2_stitch
