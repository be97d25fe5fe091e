# STAGE FIGURES
# Timing with the session's parasitics, and the tree's latency and skew at each corner
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
puts "FIGURES $::env(DESIGN_NAME)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "FIGURES setup and hold at $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
  puts "FIGURES mean clock arrival at $corner: [format %.1f [mean_clock_arrival core_clk $corner]] ps"
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
dict for {flavor count} $counts {
  puts [format "FIGURES cells %-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts "FIGURES standard cells $total"
