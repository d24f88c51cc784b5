source [file join [file dirname [info script]] config.tcl]
set out $::env(FLOW_OUT)
set_thread_count $threads

# TOOL HOOKS
# Steps and options that only the installed layout tool has are kept with the tool set.
source $::env(LAYOUT_HOOKS)

proc tool_hook {name args} {
  if {[info commands ::hook_$name] eq ""} { return {} }
  return [::hook_$name {*}$args]
}

# With corners, the slow and fast Liberty are read into corners of those names.
proc read_libraries {{corners {}}} {
  global platform flavours macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  set lib $platform/lib/NLDM
  if {[llength $corners]} {
    define_corners {*}$corners
  }
  foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
    set with [expr {[llength $corners] ? [list -corner $corner] : {}}]
    set kind [dict get {slow SS fast FF} $corner]
    foreach vt $flavours {
      set flavour [dict get {L LVT SL SLVT} $vt]
      read_liberty {*}$with $lib/asap7sc7p5t_SEQ_${flavour}_${kind}_nldm_220123.lib
      foreach group {AO OA SIMPLE} {
        read_liberty {*}$with $lib/asap7sc7p5t_${group}_${flavour}_${kind}_nldm_211120.lib.gz
      }
      read_liberty {*}$with $lib/asap7sc7p5t_INVBUF_${flavour}_${kind}_nldm_220122.lib.gz
    }
    # The SRAM views are typical only and serve both corners.
    foreach macro $macro_masters {
      read_liberty {*}$with $lib/$macro.lib
    }
  }
}

# Every query in the constraints must find something: a name that matches nothing stops the flow.
proc read_constraints {sdc} {
  set ::sdc_level -1
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::any_$query] eq ""} {
      rename ::$query ::any_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::any_QUERY {*}$args]
        if {[info level] == $::sdc_level + 1 && ![llength $found] && "-quiet" ni $args} {
          error "QUERY $args matches nothing"
        }
        return $found
      }]
    }
  }
  set ::sdc_level [info level]
  source $sdc
  set ::sdc_level -1
}

# WIRE AND VIA RESISTANCE
# Layer estimates and extraction take the resistance that sign-off's extraction takes. A metal's resistance per
# length is the extraction rules' at its least width, where the kit's estimate values are fitted higher on M1 to
# M4 (M2 by half). Each cut layer gets the kit's via resistance in the database, where extraction reads it.
proc rules_resistance {} {
  global platform
  set found [dict create]
  set rules [open $platform/rcx_patterns.rules]
  set metal ""
  foreach line [split [read $rules] \n] {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} continue
    if {$metal ne "" && [regexp {^\S+ \S+ \S+ (\S+)$} $line -> kilohms]} {
      dict set found M$metal $kilohms
      set metal ""
    }
  }
  close $rules
  return $found
}

proc set_cut_resistance {} {
  global platform
  set rules [open $platform/setRC.tcl]
  set count 0
  foreach line [split [read $rules] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $rules
  if {!$count} { error "no via resistance in $platform/setRC.tcl" }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set resistance [rules_resistance]
  set kit [open $platform/setRC.tcl]
  foreach line [split [read $kit] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $line -> layer capacitance]} {
      if {![dict exists $resistance $layer]} { error "the extraction rules give $layer no resistance" }
      set_layer_rc -layer $layer -resistance [dict get $resistance $layer] -capacitance $capacitance
    }
  }
  close $kit
  # The kit gives M8 and M9 no resistance, which stops grid analysis. The rules' values are taken.
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [dict get $resistance $layer] -capacitance 1.5e-1
  }
  set_cut_resistance
}

proc load_stage {name {corners {}}} {
  global out
  read_libraries $corners
  read_db $out/$name.odb
  read_constraints $::env(SDC_FUNC)
  set_wire_values
  tool_hook effort
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  puts "saved $out/$name.odb"
}

proc require_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -generated_clocks }
  if {[string trim $text] ne ""} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
    error "timing constraints leave gaps: [string trim $text]"
  }
}

proc require_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# Share of the core that the netlist fills, with flip-flops at the area of their scan twins, which replace them
# after the floorplan. Above the limit the netlist doesn't fit the fixed outline.
proc start_utilization {core limit} {
  set db [ord::get_db]
  set cell_area 0
  set macro_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size tail]} {
      set master [$db findMaster SDF${edge}x${size}_$tail]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lassign $core x0 y0 x1 y1
  set utilization [expr {($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
  if {$utilization > $limit} {
    error [format "%.1f um2 of cells and %.1f um2 of macros fill %.1f%% of the core, over the limit of %.1f%%" \
      $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $limit}]]
  }
  return [list $cell_area $macro_area $utilization]
}

proc require_placed_pins {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange [lsort $unplaced] 0 9]"
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

proc all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Every macro is placed inside the core, in R0 or MY, and overlaps no other macro.
proc check_macro_placement {} {
  set core [[ord::get_db_block] getCoreArea]
  set macros [all_macros]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc write_timing_reports {stage} {
  global out
  file mkdir $out/reports
  set file $out/reports/${stage}_timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file

  # The 20 worst setup paths over all groups, one per endpoint
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 1 [lmap end $ends { list $end [$end slack] }]]
  foreach item [lrange $ranked 0 19] {
    report_checks -path_delay max -to [[lindex $item 0] pin] -fields {slew capacitance fanout} -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $file

  # Failing endpoints by register
  set units [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [$end pin]]
    set unit [regsub -all {\[\d+\]} [regsub {\$.*|/[^/]*$} $name ""] ""]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack] }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
  }
  set table [open $file a]
  puts $table "\nFailing setup endpoints by register, worst 60\n"
  puts $table [format "%-48s %8s %12s" register endpoints "worst (ps)"]
  foreach item [lrange [lsort -real -index 2 [lmap {unit figures} $units { list $unit {*}$figures }]] 0 59] {
    puts $table [format "%-48s %8d %12.1f" {*}$item]
  }
  close $table

  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s setup wns %.1f ps tns %.1f ps" $stage $wns $tns]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  expr {100.0 * $slvt / max($cells, 1)}
}

proc write_cell_summary {stage} {
  global out
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set file [open $out/reports/${stage}_summary.txt w]
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.1f" $area]
  puts $file [format "macro_area_um2 %.1f" $macro_area]
  puts $file [format "core_um %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]
  puts $file [format "utilization_pct %.1f" [expr {100 * ($area + $macro_area) / $core_area}]]
  puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $file
  puts [format "%s: %d cells, %.1f um2 of cells, utilization %.1f%%, SLVT %.1f%%" $stage $cells $area \
    [expr {100 * ($area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max($cells, 1)}]]
}
