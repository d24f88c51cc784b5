source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}
set views [setting READBACK_VIEWS]
set part [setting READBACK_PART]
proc need {file} {
  if {![file readable $file] || [file size $file] == 0} { error "view missing: $file" }
  return $file
}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# PORTS OF THE NETLIST
# Every view must show the port bits that the logic netlist declares.
set text [read [set file [open [need $views/$design.v]]] 400000]
close $file
set ports {}
foreach {whole direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  if {$msb eq ""} {
    lappend ports $name
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
}
set ports [lsort $ports]
if {![llength $ports]} { error "no port declared in $views/$design.v" }

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

switch $part {
  abstract {
    # LEF ABSTRACT AND TIMING MODELS
    read_lef [need $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "$views/$design.lef has no macro $design" }
    if {![$master isBlock]} { error "macro $design is not a block" }
    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[lsort $signal_pins] ne $ports} { error "the abstract's pins differ from the netlist's ports" }
    puts "abstract: $design, [llength $pins] pins, [microns [$master getWidth]] x [microns [$master getHeight]] um"
    foreach model [list ${design}_SS ${design}_FF ${design}_shift_SS ${design}_shift_FF] {
      read_liberty [need $views/$model.lib]
      set cell [get_lib_cells -quiet $model/$design]
      if {$cell eq ""} { error "$views/$model.lib has no cell $design" }
      set lib_pins [get_lib_pins -quiet $model/$design/*]
      if {[llength $lib_pins] < [llength $signal_pins]} {
        error "$views/$model.lib has [llength $lib_pins] pins against [llength $signal_pins] in the abstract"
      }
      set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
      if {!$arcs} { error "$views/$model.lib has no timing arc" }
      puts "model $model: [llength $lib_pins] pins, $arcs arcs"
    }
  }
  logic - physical - physical_kit {
    # NETLIST, CONSTRAINTS AND PARASITICS
    # The shift figure with the kit's own clock gate views needs the slow corner only.
    set corners [expr {$part eq "physical_kit" ? {SS} : {SS TT FF}}]
    set lib $platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
      foreach vt $flavours {
        set flavour [dict get {L LVT SL SLVT} $vt]
        read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
          read_liberty -corner $corner $lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
      }
      foreach macro $macro_masters {
        read_liberty -corner $corner $lib/$macro.lib
      }
    }
    set netlist [expr {$part eq "logic" ? "$views/$design.v" : "$views/${design}_physical.v"}]
    read_verilog [need $netlist]
    link_design $design
    set instances [llength [get_cells *]]
    if {!$instances} { error "$netlist links with no instance" }
    puts "$part netlist: $instances instances, [llength [get_ports *]] ports"
    set mode [expr {$part eq "logic" ? "func" : "shift"}]
    # The constraints must read alone, as in a parent's timing tool: a file that they source stops the read-back.
    rename ::source ::readback_source
    proc ::source {args} { error "the constraints source [lindex $args end]" }
    set failed [catch { read_sdc [need $views/${design}_$mode.sdc] } message]
    rename ::source {}
    rename ::readback_source ::source
    if {$failed} { error $message }
    if {[llength [all_clocks]] != 2} { error "$views/${design}_$mode.sdc gives [llength [all_clocks]] clocks" }
    foreach corner $corners {
      read_spef -corner $corner [need $views/${design}_$corner.spef]
    }
    # The adders' unused outputs, the spare gates' outputs and the idle revision tie cells drive nets without
    # loads or wires, which the extraction leaves out. Every driver with a load must have parasitics.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [split $annotation \n]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} { error "unparsed annotation report" }
    set loaded 0
    set listed 0
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      if {$name eq ""} continue
      # The report's second part, partly annotated drivers, must be empty.
      if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
        if {$partial} { error "$partial drivers are partly without parasitics" }
        break
      }
      incr listed
      # The physical netlist's supply ports have no parasitics.
      if {$name in {VDD VSS}} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {![llength $pin]} { error "unparsed annotation report line: $name" }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]]} {
        incr loaded
        if {$loaded <= 5} { puts "no parasitics on the loaded net of $name" }
      }
    }
    if {$listed != $unannotated} { error "the annotation report names $listed of $unannotated drivers" }
    if {$loaded} { error "$loaded drivers with loads have no parasitics" }
    puts "parasitics: $unannotated drivers without them, none with a load"
    puts "$mode constraints and SPEF read: $unannotated unannotated drivers"
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no timed path in $mode mode" }
    puts [format "setup WNS at SS in %s mode: %.1f ps" $mode [sta::time_sta_ui [[lindex $ends 0] slack]]]

    # TIMED REGISTERS IN SHIFT MODE
    if {$mode eq "shift"} {
      source [file join [file dirname [info script]] .. flow timed_registers.tcl]
      lassign [timed_registers -corner SS] registers untimed endpoints
      puts "shift mode, clock gate views of $platform: $endpoints timed endpoints,\
        $untimed of $registers registers without a timed check"
      if {$untimed && $part eq "physical"} { error "$untimed registers have no timed check in shift mode" }
    }

    # SLACK AT EACH CORNER
    if {$part ne "physical_kit"} {
      set figures [open $views/logs/slack_$mode.txt w]
      foreach corner $corners {
        foreach side {max min} {
          foreach {paths options} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
            set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack {*}$options]
            set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            puts $figures "$corner $side $paths $slack"
          }
        }
      }
      close $figures
    }
  }
  layout {
    # ROUTED DEF
    read_def [need $views/$design.def]
    set block [ord::get_db_block]
    set pins [lsort [lmap bterm [$block getBTerms] {
      expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]]
    if {$pins ne $ports} { error "the pins of $views/$design.def differ from the netlist's ports" }
    puts "layout: [llength [$block getInsts]] instances, [llength $pins] signal pins"
  }
  default { error "unknown part $part" }
}
puts "READBACK PASS $part"
