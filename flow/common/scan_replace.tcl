# Scan flops in place of plain flops
# The flow's scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same
# drive and threshold voltage. SDFH has only QN, like DFFHQN, so the function is unchanged with SE low.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan replacement: $replaced flops now SDFH"

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 920 "registers left without scan: [lrange $plain 0 9]"
}
