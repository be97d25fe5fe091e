source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(NSC_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Placement estimates first, for the nets that repair will create or change, then the extracted
# parasitics over them for every routed net. With the extraction alone, new nets had no wire at
# all (EST-0027), and a first round left 28 slew pins and -166 ps of setup once routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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

set slew_misses [llength [violating_pins max_slew]]
set load_misses [llength [violating_pins max_capacitance]]
set hold_slack [worst_slack -min]
set setup_slack [worst_slack -max]
puts "ECO before: setup $setup_slack, hold $hold_slack, $slew_misses slew and $load_misses load violations"

# Tile clock pins at the slow corner, where the core has tiles
set arrivals {}
foreach pin [get_pins -quiet g_tile*/core_clk] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend arrivals [format %.1f [sta::time_sta_ui [dict get $times core_clk slow]]]
}
puts "FIGURES tile clock pins at slow after routing: $arrivals"

# PORT REGISTERS
# Sign-off holds each register on a port path within 5% of the period of the mean clock arrival,
# at every corner. The tree stage balances them in its placement estimate at the slow corner, but
# the north spine's branch crosses the tile row on one long wire and fans out on another, and the
# extracted wires put its leaves about 20 ps later than that estimate, more so at FF, where the
# cells are faster and the wires are not. The offsets are therefore read here on the extracted
# wires at both corners.
proc port_clock_pins {} {
  set inputs [get_ports {spike_in_valid spike_in_data[*] tick_in spike_out_ready scan_in[*]}]
  set outputs [get_ports {spike_in_ready spike_out_valid spike_out_data[*] scan_out[*]}]
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    if {[regexp {^(SDFH|DFFH|DFFL|ASYNC_DFFH)} [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

# {pin {corner offset}}, in ps from the mean arrival of core_clk at that corner
proc port_offsets {pins} {
  lassign [::clock_arrival::measure core_clk] name all means
  set offsets {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times core_clk]} continue
    dict for {corner time} [dict get $times core_clk] {
      dict set offsets $pin $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

proc largest_offset {offsets} {
  set largest 0
  dict for {pin corners} $offsets {
    dict for {corner offset} $corners {
      set largest [expr {max($largest, abs($offset))}]
    }
  }
  return $largest
}

set port_window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_pins [port_clock_pins]
set port_spread [largest_offset [port_offsets $port_pins]]
utl::info FLW 953 [format "ECO: %d port registers, at most %.1f ps from the mean (limit %.1f ps)." \
  [llength $port_pins] $port_spread $port_window]

# With nothing over sign-off's limits, the flavour swaps' layout stands. Repair below keeps margins,
# but they are no reason to route again, since each routing moves the wires by as much.
set hold_margin 10
if {$slew_misses == 0 && $load_misses == 0 && $setup_slack >= 0 && $hold_slack >= 0
    && $port_spread <= $port_window} {
  utl::info FLW 950 "ECO: no cell added, the layout stays as routed."
  exit
}

# START STATE
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# LATE PORT REGISTERS
# A port register more than 10 ps inside the limit's edge has the buffers on its clock path sped
# up, from its leaf driver upward: the SLVT flavour of the same size, then BUFx16f and BUFx24 in
# SLVT. Each swap stands only if the largest offset of all port registers, at both corners, falls
# by 1 ps, since a buffer that the rest of the tree shares moves the mean with it. Early port
# registers are left to the tree stage's delay buffers.
proc clock_buffers {name levels} {
  set pin [get_pins $name]
  set buffers {}
  for {set level 0} {$level < $levels} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $cell ref_name]]} break
    lappend buffers [sta::sta_to_db_inst $cell]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $buffers
}

set port_target [expr {$port_window - 10}]
set tried {}
set swapped 0
set offsets [port_offsets $port_pins]
foreach pin $port_pins {
  if {![dict exists $offsets $pin]
      || [tcl::mathfunc::max {*}[dict values [dict get $offsets $pin]]] <= $port_target} continue
  foreach inst [clock_buffers $pin 6] {
    if {[dict exists $tried [$inst getName]]
        || ![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size]} continue
    dict set tried [$inst getName] 1
    foreach candidate [list BUF${size}_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL] {
      set master [$inst getMaster]
      set target [[ord::get_db] findMaster $candidate]
      if {$target eq "NULL" || $target eq $master} continue
      $inst swapMaster $target
      set trial_offsets [port_offsets $port_pins]
      set trial [largest_offset $trial_offsets]
      if {$trial < $port_spread - 1} {
        utl::info FLW 954 [format "ECO: %s as %s, port registers at most %.1f ps from the mean, was %.1f." \
          [$inst getName] $candidate $trial $port_spread]
        set port_spread $trial
        set offsets $trial_offsets
        incr swapped
      } else {
        $inst swapMaster $master
      }
    }
  }
}
utl::info FLW 955 [format "ECO: %d clock buffers sped up; port registers at most %.1f ps from the mean." \
  $swapped $port_spread]

# DRIVERS OVER THE LIMITS
# Each buffer or inverter that drives a pin over the slew or load limit goes up three sizes.
# repair_design judges a net by its own estimate, and passed nets that the extraction put at
# 400 ps.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set upsized 0
foreach pin [concat [violating_pins max_slew] [violating_pins max_capacitance]] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst eq "NULL" || ![regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size flavour]} continue
  set sizes [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}]
  set index [lsearch $sizes $kind$size]
  if {$index < 0} continue
  set target [[ord::get_db] findMaster [lindex $sizes [expr {min($index + 3, [llength $sizes] - 1)}]]_ASAP7_75t_$flavour]
  if {$target ne "NULL" && $target ne [$inst getMaster]} {
    $inst swapMaster $target
    incr upsized
  }
}
utl::info FLW 952 "ECO: $upsized drivers of pins over the slew or load limit upsized."

# The swaps above bypass the estimator, which then refuses to repair (EST-0104), so both sets
# of parasitics are read again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# REPAIR
# Slew and load first, then setup at the slow corner and hold at the fast one. Setup keeps 20 ps,
# since the routing that follows moves every wire.
repair_design -slew_margin 20 -cap_margin 20 -verbose
if {[worst_slack -max] < 20} {
  repair_timing -setup -setup_margin 20 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZATION
# Cells that kept their size are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set changed 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    incr changed
  }
}
utl::info FLW 951 "ECO: $added cells added, $resized resized, $changed nets changed."

# ROUTING
# Global routing redraws the guides of the changed nets alone. Every signal wire is then taken out
# and detailed routing starts afresh along the guides. With only the changed nets' wires taken
# out, it stopped in its third pass on a pin of an untouched register that the new cells beside
# it had left without an access point (DRT-1231).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
