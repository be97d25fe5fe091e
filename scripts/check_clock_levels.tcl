set flat_verdict CLOCK_LEVELS
set child [info exists ::env(CLOCK_CHILD)]
if {!$child && ![file isfile $::env(NSC_TILE_ODB)]} {
  puts "CLOCK_LEVELS FAIL $::env(NSC_TILE_ODB) is missing"
  exit 1
}

# The parent session measures the slow corner and starts a child session for the fast one.
if {!$child} {
  set ::env(FLAT_CORNER) FF
  set ::env(CLOCK_CHILD) 1
  set fast [open "|sta -no_init -threads 1 -exit [info script] 2>@1" r]
  set ::env(FLAT_CORNER) SS
  unset ::env(CLOCK_CHILD)
}
set ::env(FLAT_MODE) func
set ::env(FLAT_SDC) constraints/nsc_core_func.sdc
foreach level {CORE TILE} {
  set folder $::env(NSC_${level}_SIGNOFF)
  set ::env(FLAT_${level}_NETLIST) $folder/layout/final.v
  set ::env(FLAT_${level}_SPEF) $folder/parasitics/$::env(FLAT_CORNER).spef
}
source [file dirname [info script]]/flat_design.tcl

# ARRIVALS
# Insertion is the late arrival of the rising clock edge at each register's clock pin, and the
# tile's own share is what a register gets after the tile's clock pin.
proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f %.1f %.1f %d" [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]]
}

set core_times {}
set all_times {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set time [arrival $pin]
  lappend all_times $time
  if {[regexp {^g_tile\[(\d+)\]\.tile/} [get_full_name $pin] -> index]} {
    lappend tile_times($index) $time
  } else {
    lappend core_times $time
  }
}
puts "CLOCK $corner figures in ps as min, mean, max and count"
foreach pin [lrange $unclocked 0 4] { puts "CLOCK $corner unclocked $pin" }
puts "CLOCK $corner unclocked_registers [llength $unclocked]"
if {![llength $core_times]} { flat_error "no core register has a clock arrival" }
puts "CLOCK $corner core_registers [summary $core_times]"

for {set index 0} {$index < $tiles} {incr index} {
  if {![info exists tile_times($index)]} { flat_error "tile $index has no register with a clock arrival" }
  set port_net [get_nets "g_tile\\\[$index\\\].tile/core_clk"]
  set entry {}
  foreach pin [get_pins -quiet -of_objects $port_net -filter "direction==input"] {
    if {[get_property $pin is_hierarchical]} continue
    lappend entry [arrival $pin]
  }
  if {![llength $entry]} { flat_error "tile $index has no cell on its clock pin" }
  set pin_time [tcl::mathfunc::min {*}$entry]
  set inside {}
  foreach time $tile_times($index) { lappend inside [expr {$time - $pin_time}] }
  puts "CLOCK $corner tile $index pin [format %.1f $pin_time] registers [summary $tile_times($index)] inside [summary $inside]"
}
set spread [summary $all_times]
puts "CLOCK $corner all_registers $spread spread [format %.1f [expr {[lindex $spread 2] - [lindex $spread 0]}]]"
puts "CLOCK $corner done"
if {$child} { exit 0 }

# FAST CORNER
set lines [split [read $fast] "\n"]
if {[catch {close $fast} error]} { puts "CLOCK FF session: $error" }
set fast_lines [lsearch -all -inline -regexp $lines {^(CLOCK|FLAT ERROR)}]
foreach line $fast_lines { puts $line }

# TILE UTILIZATION
# Cells over the core area, with taps, fill and decap left out as in the floorplan check.
set tile_odb $::env(NSC_TILE_ODB)
set utilization ""
if {[file isfile $tile_odb]} {
  set script [join [list "read_db $tile_odb" {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    puts "UTILIZATION [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]"
  }] "\n"]
  catch {exec openroad -no_init -no_splash -exit << $script 2>@1} output
  regexp {UTILIZATION ([\d.]+)} $output -> utilization
}

# VERDICT
# No limit on skew or insertion is documented, so only a measurement that can't be made fails.
# The plan sizes the tile for 58% utilization, which is a target and not a bound.
set problems {}
if {[lsearch -exact $fast_lines "CLOCK FF done"] < 0} { lappend problems "the FF session did not finish" }
if {[llength $unclocked]} { lappend problems "[llength $unclocked] registers with no clock arrival at SS" }
set fast_spread "none"
foreach line $fast_lines {
  if {[regexp {^CLOCK FF unclocked_registers (\d+)} $line -> count] && $count} {
    lappend problems "$count registers with no clock arrival at FF"
  }
  regexp {^CLOCK FF all_registers .* spread ([-\d.]+)} $line -> fast_spread
}
if {$utilization eq ""} { lappend problems "no tile utilization from $tile_odb" }
set slow_spread [format %.1f [expr {[lindex $spread 2] - [lindex $spread 0]}]]
set shown [expr {$utilization eq "" ? "none" : [format %.1f%% $utilization]}]
set figures "arrival spread over all registers $slow_spread ps at SS, $fast_spread ps at FF, tile utilization $shown (planned 58%, no bound)"
foreach problem $problems { puts "failed: $problem" }
puts "CLOCK_LEVELS [expr {[llength $problems] ? "FAIL" : "PASS"}] $figures"
exit [expr {[llength $problems] ? 1 : 0}]
