source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route $corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS
# LVT cells that flow/vt_swap.tcl chose on the routed layout take their SLVT twins, of the same layout.
set block [ord::get_db_block]
set swaps 0
foreach line [split [read [set list [open $out/5_3_vt_swaps.txt]]] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} { error "threshold swap list: no $name or $master" }
  $inst swapMaster $twin
  incr swaps
}
close $list
puts "$swaps cells swapped to SLVT"

# FILL
# Rows next to SLVT cells take SLVT fillers.
set fillers {}
foreach vt $flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
require_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the database is written first.
save_stage 6_final

# TIMING ON EXTRACTED WIRES
# The timer sees an extraction only once it is read back from SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final_flow.spef
read_spef $out/6_final_flow.spef
write_timing_reports 6_final
write_cell_summary 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_limits.rpt
