source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# The kit's placer has no scan insertion, so each flip-flop is rebuilt as its scan twin under the same name, with
# the same data, clock and output nets. SI is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge size tail]} continue
  set twin [$db findMaster SDF${edge}x${size}_$tail]
  if {$twin eq "NULL"} { error "no scan twin for $name" }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    puts "flip-flop without scan: [$inst getName] [$master getName]"
    incr plain
  }
}
puts "swapped $swapped flip-flops for scan cells"
if {$plain} { error "$plain flip-flops have no scan twin" }

global_connect
require_supplies
save_stage 2_2_scan
