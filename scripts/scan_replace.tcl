# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, with D, CLK and QN on their nets.
# The chains are stitched after global placement, so until then each scan input takes the flop's
# own output, which keeps the pin driven and gives shift a real flop-to-flop path.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for [[$inst getMaster] getName] of [$inst getName]."
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
}

utl::info FLW 902 "Replaced [llength $plain_flops] flops by scan flops."
