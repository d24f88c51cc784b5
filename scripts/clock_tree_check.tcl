source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set def_file [setting CLOCK_DEF]
set parasitics [setting CLOCK_PARASITICS]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
set sdc_file [setting CLOCK_SDC]
set result_file [setting CLOCK_RESULT]
set_thread_count [setting CLOCK_THREADS]

foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} { error "$file is missing" }
}
if {$parasitics ne "placement" && ![file readable $parasitics]} { error "SPEF $parasitics is missing" }
if {$corner ni {SS TT FF}} { error "unknown corner $corner" }

# LIBRARIES
# The kit's adder cells carry timing groups on output pins, which the reader warns about at every corner.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set lib $platform/lib/NLDM
foreach vt $flavours {
  set flavour [dict get {L LVT SL SLVT} $vt]
  read_liberty $lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
}
# The SRAM views are typical only and serve every corner.
foreach macro $macro_masters {
  read_liberty $lib/$macro.lib
}

# LAYOUT
read_def $def_file
set block [ord::get_db_block]
foreach name [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock] && $name ni $macro_masters} { error "macro $name is missing from the flow's macro list" }
  if {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    if {![llength [get_lib_cells -quiet */$name]]} { error "no Liberty view of $name at $corner" }
  }
}

# CONSTRAINTS AND WIRES
read_sdc $sdc_file
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} { error "$sdc_file does not set the time unit to ps" }
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# CLOCK TREES
# Every pin on a net of the tree, walked from the clock port. The parity counts inversions from the port, so that
# each sink's rise and fall can be referred to the port edge that caused them.
proc edge_sense {from to} {
  set senses [lsort -unique [lmap edge [get_timing_edges -from $from -to $to] { get_property $edge sense }]]
  if {$senses eq "positive_unate"} { return 0 }
  if {$senses eq "negative_unate"} { return 1 }
  error "clock passes [get_full_name $from] to [get_full_name $to] with sense '$senses'"
}

proc tree_kind {inst} {
  if {[get_property $inst is_clock_gate]} { return gate }
  if {[get_property $inst is_buffer]} { return buffer }
  if {[get_property $inst is_inverter]} { return inverter }
  return logic
}

proc walk {clock} {
  global block macro_masters
  set port [get_property $clock sources]
  if {[llength $port] != 1 || ![llength [get_ports -quiet [get_full_name $port]]]} {
    error "clock [get_name $clock] does not start at one port"
  }
  set net_name [[[$block findBTerm [get_full_name $port]] getNet] getName]
  set found [list [list $port port 0]]
  set queue [list [list [get_nets $net_name] 0 [get_full_name $port]]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity driver
    set name [get_full_name $net]
    if {[dict exists $seen $name]} { error "clock [get_name $clock] reaches net $name twice" }
    dict set seen $name $driver
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set cell [get_name [$inst cell]]
      if {$cell in $macro_masters} {
        lappend found [list $pin macro $parity]
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend found [list $pin register $parity]
        continue
      }
      set outputs {}
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out] && [llength [get_timing_edges -from $pin -to $out]]} { lappend outputs $out }
      }
      if {![llength $outputs]} {
        lappend found [list $pin other $parity]
        continue
      }
      set kind [tree_kind $inst]
      lappend found [list $pin $kind $parity]
      foreach out $outputs {
        set out_parity [expr {$parity ^ [edge_sense $pin $out]}]
        lappend found [list $out $kind $out_parity]
        set out_net [get_nets -quiet -of_objects $out]
        if {[llength $out_net]} { lappend queue [list $out_net $out_parity [get_full_name $out]] }
      }
    }
  }
  return [list $found $seen]
}

# Latency of one edge of the port at the pin, or a dash where that edge does not arrive
proc latency {pin transition start} {
  set arrival [get_property $pin arrival_max_$transition]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} { return - }
  format %.2f [expr {$arrival - $start}]
}

set out [open $result_file.part w]
puts $out "run $corner $mode [expr {$parasitics eq "placement" ? "placement" : "spef"}]"

# A driver without parasitics would time its net as a bare pin load.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  dict set bare $line 1
}

set tree_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  set edge_time [list [sta::time_sta_ui $rise_time] [sta::time_sta_ui $fall_time]]
  puts $out [format "clock %s period %.3f" $clock_name [get_property $clock period]]
  lassign [walk $clock] found nets
  set active {}
  foreach {edge option} {r -rise_clock f -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] { dict append active [get_full_name $pin] $edge }
  }
  dict for {net driver} $nets {
    if {[dict exists $bare $driver]} { error "clock net $net (driver $driver) has no parasitics" }
  }
  puts $out "nets $clock_name [dict size $nets]"
  foreach item $found {
    lassign $item pin kind parity
    set name [get_full_name $pin]
    dict set tree_pins $name 1
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at $name" }
    if {$kind in {register macro gate} && [get_property $pin direction] eq "input"} {
      set rise [latency $pin [expr {$parity ? "fall" : "rise"}] [lindex $edge_time 0]]
      set fall [latency $pin [expr {$parity ? "rise" : "fall"}] [lindex $edge_time 1]]
      set edges [expr {[dict exists $active $name] ? [dict get $active $name] : "rf"}]
      puts $out [format "pin %s %s %.2f %s %s %s %s" $clock_name $kind $slew $rise $fall $edges $name]
    } else {
      puts $out [format "pin %s %s %.2f - - - %s" $clock_name $kind $slew $name]
    }
  }
}

# Registers that no tree reaches
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree_pins [get_full_name $pin]]} {
    puts $out "unclocked [get_full_name $pin]"
    incr missing
  }
}
puts $out "end [dict size $tree_pins] pins, $missing unclocked"
close $out
file rename -force $result_file.part $result_file
