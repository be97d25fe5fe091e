source $::env(NSC_ROOT)/scripts/flat_design.tcl

# CELL OUTPUTS AND CLOCK PINS
# Names are matched without the escapes that the timer adds to brackets and slashes.
set outputs {}
foreach pin [concat [get_pins -hierarchical * -filter "direction==output"] [get_pins -hierarchical */CLK]] {
  lappend outputs [string map {\\ ""} [get_full_name $pin]] $pin
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] != 6} { flat_error "[llength $macros] SRAM macros, expected 6" }

# ACTIVITY AND POWER
# Each run sets every output that the one before it set, so no activity is left over.
set out $::env(POWER_OUT)
foreach run $::env(POWER_RUNS) {
  set activity [dict create]
  set listing [open $out/$run.activity]
  while {[gets $listing line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $listing
  set annotated 0
  foreach {name pin} $outputs {
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      sta::set_power_pin_activity $pin $density $duty
      incr annotated
    }
  }
  puts "POWER $run annotated $annotated of [dict size $activity] listed pins"
  sta::redirect_string_begin
  report_activity_annotation
  puts "POWER $run annotation [string map {"\n" " | "} [sta::redirect_string_end]]"
  report_power -format json > $out/$run.design.json
  report_power -instances $macros -format json > $out/$run.macros.json
  puts "POWER $run done"
}
