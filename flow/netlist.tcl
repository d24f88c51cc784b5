source [file join [file dirname [info script]] common.tcl]

set stage $::env(NETLIST_STAGE)
read_libraries
read_db $out/$stage.odb
set physical [list $tap_cell]
write_verilog -remove_cells $physical $out/$stage.v

# FUNCTIONAL VIEW
# The scan outputs are left off this copy, which is compared with the RTL in functional mode.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $out/${stage}_functional.v
