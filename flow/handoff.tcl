source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every timing model gets the slow corner's clock-to-output.
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set kind [dict get {SS slow FF fast} $corner]
read_libraries [list $kind]
read_db $views/$design.odb
# The constraints have no driving cell on the ports, whose delay would else enter every arc of the model.
read_constraints $::env(HANDOFF_SDC)
read_spef -corner $kind $views/${design}_$corner.spef

write_timing_model -corner $kind -library_name ${design}_$corner $views/${design}_$corner.lib
puts "wrote $views/${design}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  puts "wrote $views/$design.lef"
}
