# Scan flops in place of plain ones
set checkpoint $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/scripts/open.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# DFFHQNxN becomes SDFHxN of the same flavour. Both have QN only, so the
# functional path keeps its polarity and the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

set left [llength [get_cells -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  error "$left flops without a scan twin"
}

write_db $build/2_2_scan.odb
