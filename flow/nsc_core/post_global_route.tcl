source $::env(NSC_SCRIPTS)/stage_figures.tcl

# Tile clock pins at the slow corner, whose spread the routed layout must keep
set arrivals {}
foreach pin [get_pins g_tile*/core_clk] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend arrivals [format %.1f [sta::time_sta_ui [dict get $times core_clk slow]]]
}
puts "FIGURES tile clock pins at slow: $arrivals"
global_connect
