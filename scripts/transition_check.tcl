source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set def_file [setting TRANSITION_DEF]
set spef_file [setting TRANSITION_SPEF]
set sdc_file [setting TRANSITION_SDC]
set mode [setting TRANSITION_MODE]
set limit_ps [setting TRANSITION_LIMIT_PS]
set result_file [setting TRANSITION_RESULT]
set_thread_count [setting TRANSITION_THREADS]
set corners {SS TT FF}

# Runs a report into a string. Unlike with_output_to_variable, an error in the report is not swallowed.
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} { error "input missing: $file" }
}
if {![string is double -strict $limit_ps] || $limit_ps <= 0} { error "bad limit $limit_ps" }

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
define_corners {*}$corners
set lib $platform/lib/NLDM
foreach corner $corners {
  foreach vt $flavours {
    set flavour [dict get {L LVT SL SLVT} $vt]
    read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  }
  # The SRAM views are typical only and serve every corner.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib/$macro.lib
  }
}

# LAYOUT AND CONSTRAINTS
read_def $def_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} { error "$sdc_file does not set the time unit to ps" }
set_propagated_clock [all_clocks]
# The limit is set here, whatever the constraints say, so that the layout is held to it in every mode.
set_max_transition $limit_ps [current_design]

# One extraction serves every corner: the kit has a single set of rules.
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
# Drivers of dangling nets (the adders' unused CON outputs) have no parasitics; any other driver must have them.
set annotation [capture report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unparsed annotation report: $annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "drivers with part of their parasitics: $annotation"
}
set bare 0
foreach name [split [string trim $annotation] \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "annotation report names $name, which is neither pin nor port" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
}
if {$bare} { error "$bare driven nets have no parasitics from $spef_file" }

# DATA PINS OVER THE LIMIT
# Pins of the clock networks keep their own limit, which the clock-tree check holds.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set result [open $result_file w]
set misses 0
set listed 0
foreach corner $corners {
  set report [capture report_check_types -max_slew -violators -corner $corner]
  set over 0
  set worst 0.0
  set clock_pins 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin|-+|Limit|Slack|Corner:.*|Scene:.*)$} $line]} continue
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      error "unparsed line in the slew report at $corner: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set clock [sta::is_clock $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set clock [expr {$name in $clock_ports}]
    } else {
      error "slew report names $name, which is neither pin nor port"
    }
    if {$clock} {
      incr clock_pins
      continue
    }
    incr over
    set worst [expr {max($worst, $slew)}]
    if {$over <= 20} {
      puts $result [format "MISS %s %s %s: %.1f ps against %.1f ps" $mode $corner $name $slew $limit]
    }
  }
  if {$over > 20} { puts $result "MISS $mode $corner: [expr {$over - 20}] more pins" }
  # The report lists violators only, so a worst slew is known only where a pin is over the limit.
  set worst_text [expr {$over ? [format ", worst %.1f ps" $worst] : ""}]
  puts $result [format "transition %s %s: %d data pins over %.0f ps%s (%d clock pins left to the clock-tree check)" \
    $mode $corner $over $limit_ps $worst_text $clock_pins]
  incr misses $over
  incr listed [expr {$over + $clock_pins}]
}
if {!$listed && [sta::max_slew_violation_count]} { error "the slew reports list nothing, yet the timer counts violations" }

# FIGURES FOR THE RUN RECORD
# Not judged here: sign-off holds the slack.
proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no timed path at $corner" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
puts $result [format "figure %s SS setup_wns_ps %.1f" $mode [worst max SS]]
puts $result [format "figure %s FF hold_wns_ps %.1f" $mode [worst min FF]]
close $result

set text [string trim [read [set file [open $result_file]]]]
close $file
puts $text
if {$misses} {
  puts "TRANSITION FAIL $mode: $misses data pins over $limit_ps ps"
  exit 1
}
puts "TRANSITION PASS $mode: no data pin over $limit_ps ps at [join $corners {, }]"
