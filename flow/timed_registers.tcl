# Registers and macros none of whose pins ends a timed setup path, and the timed endpoints. A register behind a
# clock gate whose clock arc the constants disable sees no rising edge, yet check_setup still counts it clocked.
proc timed_registers {args} {
  set ends [dict create]
  set timed [dict create]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$path pin]
    dict set ends [get_full_name $pin] 1
    if {[get_property $pin is_port]} continue
    dict set timed [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers [all_registers -cells]
  set untimed 0
  foreach register $registers {
    if {![dict exists $timed [get_full_name $register]]} { incr untimed }
  }
  list [llength $registers] $untimed [dict size $ends]
}
