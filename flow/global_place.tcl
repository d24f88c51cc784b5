source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan

global_placement -timing_driven -skip_io -density $place_density -random_seed 1
estimate_parasitics -placement
write_timing_reports 3_1_global

save_stage 3_1_global
