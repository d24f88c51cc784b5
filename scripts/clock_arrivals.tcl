source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}
set corner [setting ARRIVAL_CORNER]
set table_file [setting ARRIVAL_TABLE]
foreach file [list [setting ARRIVAL_NETLIST] [setting ARRIVAL_SPEF] [setting ARRIVAL_SDC]] {
  if {![file readable $file] || [file size $file] == 0} { error "input missing: $file" }
}

# ONE CORNER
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
foreach macro $macro_masters {
  read_liberty $lib/$macro.lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $design
read_spef $::env(ARRIVAL_SPEF)

# The source constraints take the sign-off helper, which measures the tree only once told that it stands.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# SLACK UNDER THE SOURCE CONSTRAINTS
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return none }
  format %.3f [get_property [lindex $ends 0] slack]
}
set slacks {}
foreach side {max min} {
  lappend slacks "$side all [worst $side]"
  lappend slacks "$side inputs [worst $side -from [all_inputs -no_clocks]]"
  lappend slacks "$side outputs [worst $side -to [all_outputs]]"
}

# REGISTER CLOCK PINS
# Macros and the cells that pass a clock on (clock gates) are no sinks of the tree. Only registers on the rising
# edge are measured, so any other is refused.
proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_masters} { return 0 }
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $out clocks]]} { return 0 }
  }
  return 1
}

set table [open $table_file w]
puts $table "corner $corner"
foreach line $slacks { puts $table "slack $line" }
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -fall_clock $name -clock_pins] {
    if {[is_sink $pin]} { error "[get_full_name $pin] is clocked on the falling edge of $name" }
  }
  set count 0
  set unclocked {}
  foreach pin [all_registers -rise_clock $name -clock_pins -edge_triggered] {
    if {![is_sink $pin]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # A pin that the mode's case analysis cuts from the clock has no arrival, and no latency to count.
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    puts $table [format "sink %s %s %.6f %.6f %.6f" $name [get_full_name $pin] [expr {($early + $late) / 2 - $rise}] \
      [expr {$early - $rise}] [expr {$late - $rise}]]
    incr count
  }
  if {!$count} { error "$name reaches no register" }
  if {[llength $unclocked]} {
    puts "$name: [llength $unclocked] register clock pins without an arrival, as [lrange $unclocked 0 4]"
  }

  # The helper's own choice in this session, for the generator to compare with
  lassign [at_mean_arrival $name] -> clock_name -> reference
  puts $table "helper $name [get_full_name $reference]"
  puts "$name: $count sinks at $corner"
}
close $table
puts "wrote $table_file"
