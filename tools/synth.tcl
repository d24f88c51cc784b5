lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach vt {L SL} {
  set flavour [dict get {L LVT SL SLVT} $vt]
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_} stamp {211120 211120 211120} {
    read_liberty $kit/asap7sc7p5t_${group}${flavour}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $kit/$macro.lib
}

# CELL CHOICE
# Only flip-flops with a scan twin of the same size are kept, because the layout swaps every flip-flop for its scan cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICGx*DC_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 8

# REGISTERS
# Registers keep their names and are never joined or dropped as constant, so that the rtl check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# SYNTH_PARAMETERS sets top parameters for a sizing run, such as SLOTS=1
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The highest effort: at the default one the estimate missed the clock by 32 ps (FLOW-044) and the routed
# layout by 26.5 ps at sign-off; at this one the estimate meets it and the layout's setup closes (run 017).
# Synthesis then takes about ten minutes in place of three.
# SYNTH_LIKE names the choices of an earlier run, for a netlist that is to be proved against that run's layout
# after a small change of the RTL (B1's patch against A0's synthesis).
set like {}
if {[info exists ::env(SYNTH_LIKE)]} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort max -stages $out/stages {*}$like
report_choices > $out/choices.txt
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_netlist $out/synth.v
