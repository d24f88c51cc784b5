# Timing figures of an ECO, read as sign-off reads them.

proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  regexp -all {\(VIOLATED\)} $text
}

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no timed path at the $corner corner" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup in functional mode, hold and slew violations in both. Under case analysis the test enables' nets have no
# slew, so their trees are counted once more with both enables free.
proc figures {} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  set shift [list [worst min fast] [slew_violations]]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set enables [slew_violations]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  dict create setup [worst max slow] hold [worst min fast] slew [slew_violations] \
    hold_shift [lindex $shift 0] slew_shift [lindex $shift 1] slew_enables $enables
}

# The router's extraction reads about 10% more capacitance than sign-off's (run 021), so a routed layout is written
# to DEF, extracted by flow/extract.tcl as sign-off extracts it, and read back for both corners.
proc read_extraction {def spef log} {
  global corners eco_dir
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  write_def $def
  exec openroad -no_init -exit [file join $eco_dir .. flow extract.tcl] >& $log
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
