source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_repair

detailed_placement
improve_placement
check_placement -verbose
check_macro_placement
estimate_parasitics -placement
require_constrained
write_timing_reports 3_place
write_cell_summary 3_place
report_design_area > $out/reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place_limits.rpt

global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_place
