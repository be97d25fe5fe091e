source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The routed database: the flow's own by default, or the one that an earlier ECO stage wrote
# (ECO_SOURCE), for a round of flavour swaps on the wires of each new routing.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell"}]
read_db $::env(RESULTS_DIR)/$eco_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(NSC_FLOW_SDC)
# Scan enable switches only with the 10 ns test clock, as in the tree's repair.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction serves both corners, since the kit has one set of rules.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# FLAVOUR SWAPS
# Every cell of the kit comes in three threshold flavours with one layout and the same pins, so
# a swap leaves every wire in place. What the swaps leave at the core goes to eco_route.tcl,
# which adds and resizes cells and routes again; the core then runs these swaps again on the
# new wires after each routing, whose lengths the first pass could not see.
set faster {R L L SL SL SL}
set slower {SL L L R R R}
proc swap_flavour {inst order} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master]} {
    return 0
  }
  set next [dict get $order $flavour]
  if {$next eq $flavour} {
    return 0
  }
  set target [[ord::get_db] findMaster $stem$next]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

# Driver instance of the net on a pin, given by its name in a timing report
proc pin_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return ""
}

proc violating_pins {kind} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "ECO $label: [llength [violating_pins max_slew]] slew and [llength [violating_pins max_capacitance]] load violations"
}
report_state before

# SLEW AND LOAD
# The driver of each net over its slew or load limit moves to the faster flavours.
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach pin [concat [violating_pins max_slew] [violating_pins max_capacitance]] {
    set inst [pin_driver $pin]
    if {$inst ne "" && $inst ne "NULL" && [swap_flavour $inst $faster]} {
      incr changed
    }
  }
  incr swapped $changed
  if {$changed == 0} break
}
utl::info FLW 944 "ECO: $swapped drivers swapped for slew and load."

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps of slew at TT, a corner that the flow does
# not time. On the routed core the TT slew of those pins was 0.89 of the SS slew, so the driver of
# any register clock pin over 60 ps at SS moves to a faster flavour, which keeps the same layout.
set swapped 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || ![regexp {^(SDFH|DFFH|DFFL)} [[$inst getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 60} continue
  set driver [pin_driver [get_full_name $pin]]
  if {$driver ne "" && $driver ne "NULL" && [swap_flavour $driver $faster]} {
    utl::info FLW 947 [format "ECO: %s, driver of %s at %.1f ps, moves to %s." [$driver getName] \
      [get_full_name $pin] $slew [[$driver getMaster] getName]]
    incr swapped
  }
}
utl::info FLW 948 "ECO: $swapped clock drivers swapped for clock pin slew."

# SETUP
# Cells on each failing path move to the faster flavours, a path at a time.
set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [swap_flavour $inst $faster]} {
        incr changed
      }
    }
  }
  incr swapped $changed
  if {$changed == 0} break
}
utl::info FLW 945 "ECO: $swapped cells swapped for setup."

# HOLD
# Cells that drive each endpoint that misses hold at the fast corner, back through single-input
# cells to its register, move to the slower flavours, where each one's own setup slack at the slow
# corner keeps 50 ps. The endpoints come from the report, because expanding these path ends in
# Tcl crashed the timer.
proc hold_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay min -format end -group_path_count 1000 -endpoint_path_count 1 -slack_max 0
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc hold_drivers {endpoint} {
  set drivers {}
  set pin [get_pins -quiet $endpoint]
  for {set depth 0} {$pin ne "" && $depth < 12} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend drivers [list [sta::sta_to_db_inst $cell] $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} break
    set pin $inputs
  }
  return $drivers
}

set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  foreach endpoint [hold_endpoints] {
    foreach driver [hold_drivers $endpoint] {
      lassign $driver inst pin
      if {$inst eq "NULL" || [get_property $pin slack_max] < 50} continue
      if {[swap_flavour $inst $slower]} {
        incr changed
      }
    }
  }
  incr swapped $changed
  if {$changed == 0} break
}
utl::info FLW 946 "ECO: $swapped cells swapped for hold."
report_state after
foreach pin [concat [violating_pins max_slew] [violating_pins max_capacitance]] {
  set inst [pin_driver $pin]
  puts "ECO left: $pin driven by [expr {$inst eq "" || $inst eq "NULL" ? "a port or macro" : "[$inst getName] ([[$inst getMaster] getName])"}]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
