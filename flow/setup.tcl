source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FUNC)
require_constrained

save_stage 1_setup
