source [file dirname [info script]]/flat_design.tcl

# PORT BUDGETS
# Input and output delays must count from the register that sign-off chose for this mode and
# corner, or the flat run judges other port budgets than the signed-off ones.
set facts $::env(FLAT_SIGNOFF_FACTS)
if {![file isfile $facts]} { flat_error "sign-off's timing facts $facts are missing" }
set signoff_references {}
set stream [open $facts]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "nearest"} { lappend signoff_references [lindex $fields 1] }
}
close $stream
if {![llength $signoff_references]} { flat_error "$facts names no reference register" }
set flat_references [lsort [array names ::clock_arrival::chosen]]
set signoff_references [lsort $signoff_references]
puts "FLAT $mode $corner references [join $flat_references { }]"
if {$flat_references ne $signoff_references} {
  puts "FLAT $mode $corner reference_mismatch flat {$flat_references} sign-off {$signoff_references}"
}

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
# Every endpoint is timed in both modes, so none is excused. Any that check_setup lists is counted
# by its class (port, or level and pin name, with the SRAM's name for a macro pin) and fails the run.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
set unconstrained 0
set listed {}
foreach line [split $unchecked "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.?$} $line -> unconstrained]} continue
  if {[regexp {^  (\S+)$} $line -> name]} { lappend listed $name; continue }
  flat_error "check_setup printed a line that can't be read: $line"
}
if {[llength $listed] != $unconstrained} {
  flat_error "check_setup counts $unconstrained unconstrained endpoints and lists [llength $listed]"
}
set classes {}
foreach name $listed {
  if {[llength [get_ports -quiet $name]]} {
    set class "port"
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { flat_error "unconstrained endpoint $name can't be found" }
    set cell [get_cells -of_objects $pin]
    set level [expr {[regexp {^([^/]+)/} [get_full_name $cell] -> top] && $top in $tile_names ? "tile" : "core"}]
    set reference [get_property $cell ref_name]
    if {$reference in $macro_names} {
      set class "$level $reference pin [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
    } else {
      set class "$level pin [get_property $pin lib_pin_name]"
    }
  }
  dict lappend classes $class $name
}
dict for {class names} $classes {
  puts "FLAT $mode $corner unconstrained_class [llength $names] $class, such as [lindex $names 0]"
}
puts "FLAT $mode $corner unconstrained_endpoints $unconstrained"

# SLEW
# Sign-off reads each tile as its view, which has no slew limit on its inputs, so a long net into a
# tile is seen here only, at the cells behind the tile's pins. Every pin is held to 320 ps.
set_max_transition 320 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins 0
set worst_slew none
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    incr slew_pins
    if {$worst_slew eq "none" || $slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $pin] }
  }
}
puts "FLAT $mode $corner slew_violations $slew_pins worst [join $worst_slew { at }]"
puts "FLAT $mode $corner done"
