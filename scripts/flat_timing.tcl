source [file dirname [info script]]/flat_design.tcl

# ANNOTATION
# Dummy clock loads and unused inputs drive no load, so only drivers with loads must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> missing partial]} {
  flat_error "report_parasitic_annotation said nothing that can be read: $annotation"
}
set loaded 0
set section ""
suppress_msg 101
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set section [expr {$partially eq "" ? "missing" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "missing"} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    flat_error "unannotated driver $name can't be found"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} { incr loaded }
}
unsuppress_msg 101
set unannotated [expr {$loaded + $partial}]
puts "FLAT $mode $corner unannotated_drivers $unannotated, $partial of them in part, and [expr {$missing - $loaded}] more that drive no load"

# CROSSINGS
# Paths into a tile pass one of its input pins, and paths out of it one of its output pins. The
# clock pin is left out, since every register path passes it in the clock network.
set into {}
set out_of {}
foreach tile [get_cells g_tile*] {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin name] eq "core_clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
  }
}

proc worst_through {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# SLACK
# Setup is judged at the slow corner only, hold at both.
set checks {min}
if {$corner eq "SS"} { set checks {max min} }
set report $::env(FLAT_REPORT)
foreach side $checks {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set wns [format %.1f [worst_slack -$side]]
  set tns [format %.1f [total_negative_slack -$side]]
  set inward [worst_through $side $into]
  set outward [worst_through $side $out_of]
  puts "FLAT $mode $corner $check wns $wns tns $tns into_tiles $inward out_of_tiles $outward"
  report_checks -path_delay $side -group_path_count 5 -format end >> $report
  report_checks -path_delay $side -through $into -fields {slew capacitance input_pin} -digits 1 >> $report
  report_checks -path_delay $side -through $out_of -fields {slew capacitance input_pin} -digits 1 >> $report
}

# UNCHECKED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
set unconstrained 0
regexp {Warning: There (?:is|are) (\d+) unconstrained endpoints?} $unchecked -> unconstrained
puts "FLAT $mode $corner unconstrained_endpoints $unconstrained"
puts "FLAT $mode $corner done"
