source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every timing model gets the slow corner's clock-to-output.
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set kind [dict get {SS slow FF fast} $corner]
read_libraries [list $kind]
read_db $views/$design.odb
# The constraints have no driving cell on the ports, whose delay would else enter every arc of the model.
read_constraints $::env(HANDOFF_SDC)
read_spef -corner $kind $views/${design}_$corner.spef

# SHIFT MODE
# A register that no clock edge reaches would leave its chain out of the model, so every one must be timed.
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] timed_registers.tcl]
  lassign [timed_registers -corner $kind] registers untimed endpoints
  puts "shift mode at $corner: $endpoints timed endpoints, $untimed of $registers registers without a timed check"
  if {$untimed} { error "$untimed registers have no timed check in shift mode" }
}

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -corner $kind -library_name $name $views/$name.lib
puts "wrote $views/$name.lib"
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  puts "wrote $views/$design.lef"
}
