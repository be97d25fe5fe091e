# STAGE FIGURES
# Setup at the slow corner and hold at both, in the functional mode as sign-off reads it. Before
# the tree, clocks are ideal and parasitics are estimated from placement. Once routed, each corner
# reads the extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {[regexp {^[456]_} $::env(REPORT_SOURCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(NSC_CONSTRAINTS)/$::env(DESIGN_NAME)_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[56]_} $::env(REPORT_SOURCE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$::env(REPORT_SOURCE).spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

puts "REPORT $::env(DESIGN_NAME) $::env(REPORT_SOURCE) mode $mode"
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "REPORT setup and hold at $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $::env(REPORTS_DIR)/$::env(REPORT_SOURCE)_$mode.paths
report_design_area
if {[info exists ::clock_tree_built]} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  foreach corner $::env(CORNERS) {
    puts "REPORT mean clock arrival at $corner: [format %.1f [mean_clock_arrival core_clk $corner]] ps"
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}

# CELLS BY THRESHOLD
# Taps, fill and decap take no part in timing, so they stay out of the share.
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
  puts [format "REPORT cells %-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts "REPORT standard cells $total"
