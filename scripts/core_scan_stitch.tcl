# CORE SCAN CHAINS
# Chains 0 to 15 each pass through one half of a tile: scan_in[k] feeds core_clk flops of the
# south spine, then tile k/2's scan_in[k%2]; that tile's scan_out[k%2] feeds flops of the north
# spine, then one flop at the spine's west end, then scan_out[k]. The other core_clk flops are
# shared out by x in sixteen parts of equal count, so a chain takes the flops nearest its tile.
# Chain 16 holds every fab_clk flop.
#
# As in the tile, flops on one gated clock net stay together. A synchronizer's first stage is
# always followed by its own second stage, so that no chain ends on a first stage and no other flop
# loads from one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_height [expr {int(2.7 * $units)}]

# Root clock port of a flop, through any clock gates
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![regexp {^ICG} [[$gate getMaster] getName]]} {
        utl::error FLW 920 "Clock net [$net getName] is driven by [$gate getName], not a clock gate."
      }
      return [clock_root [[$gate findITerm CLK] getNet]]
    }
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 921 "Clock net [$net getName] has no driver."
  }
  return [[lindex $bterms 0] getName]
}

proc serpentine_key {x y band_height} {
  set band [expr {$y / $band_height}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS AND SYNCHRONIZER PAIRS
# A unit is one flop, or a synchronizer's two stages in shift order.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set paired [dict create]
set units_of_domain [dict create core_clk {} fab_clk {}]
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[regexp {^(.*)/first_stage(\$.*)$} $name -> path suffix]} {
    set second {}
    foreach candidate [list $path/second_stage$suffix $path/sync_out$suffix] {
      if {[dict exists $flops $candidate]} {
        set second [dict get $flops $candidate]
      }
    }
    if {$second eq ""} {
      utl::error FLW 922 "No second stage found for $name."
    }
    lappend members $second
    dict set paired [$second getName] 1
  } elseif {[regexp {/(second_stage|sync_out)\$} $name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_root $clock_net]
  if {![dict exists $units_of_domain $domain]} {
    utl::error FLW 925 "Flop $name is clocked from $domain."
  }
  lassign [centre $inst] x y
  dict lappend units_of_domain $domain [list $members $x $y [$clock_net getName]]
}

# Order units by gated clock group, groups by their centres, both in serpentine order
proc group_order {unit_list band_height} {
  array set group_units {}
  foreach unit $unit_list {
    lappend group_units([lindex $unit 3]) $unit
  }
  set groups {}
  foreach clock_net [array names group_units] {
    set x_sum 0
    set y_sum 0
    foreach unit $group_units($clock_net) {
      incr x_sum [lindex $unit 1]
      incr y_sum [lindex $unit 2]
    }
    set count [llength $group_units($clock_net)]
    lappend groups [list $clock_net {*}[serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band_height]]
  }
  set groups [lsort -integer -index 2 $groups]
  set groups [lsort -integer -index 1 $groups]

  set order {}
  foreach group $groups {
    set keyed {}
    foreach unit $group_units([lindex $group 0]) {
      lappend keyed [list [lindex $unit 0] {*}[serpentine_key [lindex $unit 1] [lindex $unit 2] $band_height]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    foreach unit $keyed {
      lappend order {*}[lindex $unit 0]
    }
  }
  return $order
}

# Connect the scan inputs of a list of flops in order, starting from a net; returns the last output
proc stitch {flop_list first_net} {
  set previous $first_net
  foreach flop $flop_list {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

# Move the loads and ports of one net to another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
}

# Net that a scan input port drives, after the flow's port buffer if there is one
proc scan_input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    return ""
  }
  return [$buffer findITerm Y]
}

# Take out the buffers that placement put between a tile's scan output and its port, which
# would otherwise carry the chain's tail back to the tile; returns the port's net, now undriven
proc port_buffers_removed {tile_net port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set net $port_net
  set chain {}
  while {$net ne $tile_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      utl::error FLW 927 "$port_name is not driven from [$tile_net getName] through buffers alone."
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $port_net} {
      odb::dbNet_destroy $output
    }
  }
  return $port_net
}

# Net that drives a tied scan output, through the flow's port buffer; its tie cells are removed
proc tied_output_net {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  return $net
}

# TILE CHAINS
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nsc_tile"} {
    lappend tiles [list $inst [lindex [centre $inst] 0] [[$inst getBBox] yMin]]
  }
}
set tiles [lsort -integer -index 1 $tiles]
set tile_south [lindex [lindex $tiles 0] 2]
set chain_count [expr {2 * [llength $tiles]}]

set core_units [lsort -integer -index 1 [dict get $units_of_domain core_clk]]

# Every chain ends on the core_clk flop nearest its scan output, counting the spread of that flop's
# own output net, since a tail that also fed the far end of the spine missed the functional budget
# by 57 ps. A buffer beside the tail then drives the port alone.
proc net_spread {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set candidates {}
foreach unit $core_units {
  if {[llength [lindex $unit 0]] == 1} {
    set flop [lindex $unit 0 0]
    lappend candidates [list $flop {*}[lrange $unit 1 2] [net_spread [[$flop findITerm QN] getNet]]]
  }
}
set tails {}
set taken [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate flop x y spread
    if {[dict exists $taken [$flop getName]]} continue
    set cost [expr {abs($x - $port_x) + abs($y - $port_y) + $spread}]
    if {$best eq "" || $cost < $best_cost} {
      set best $flop
      set best_cost $cost
    }
  }
  dict set taken [$best getName] 1
  lappend tails $best
}
set rest {}
foreach unit $core_units {
  if {![dict exists $taken [[lindex $unit 0 0] getName]]} {
    lappend rest $unit
  }
}
set core_units $rest
set total [llength $core_units]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set south {}
  set north {}
  foreach unit [lrange $core_units $first $last] {
    if {[lindex $unit 2] < $tile_south} {
      lappend south $unit
    } else {
      lappend north $unit
    }
  }
  set tile [lindex [lindex $tiles [expr {$chain / 2}]] 0]
  set half [expr {$chain % 2}]
  set tile_input [$tile findITerm "scan_in\[$half\]"]
  set tile_output [$tile findITerm "scan_out\[$half\]"]
  set south_flops [group_order $south $band_height]
  set north_flops [concat [group_order $north $band_height] [lindex $tails $chain]]

  # Port, south flops, tile
  if {[llength $south_flops] > 0} {
    set input_net [$tile_input getNet]
    $tile_input disconnect
    $tile_input connect [stitch $south_flops $input_net]
  }

  # Tile, north flops, port
  if {[llength $north_flops] > 0} {
    set output_net [$tile_output getNet]
    set port_net [port_buffers_removed $output_net "scan_out\[$chain\]"]
    $tile_output disconnect
    set tile_net [odb::dbNet_create $block tile_scan_out_$chain]
    $tile_output connect $tile_net
    if {$output_net ne $port_net} {
      odb::dbNet_destroy $output_net
    }
    set tail_net [stitch $north_flops $tile_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $north_flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
  }

  utl::info FLW 923 "Scan chain $chain: [llength $south_flops] core flops, tile [$tile getName] half $half, [llength $north_flops] core flops."
}

# FABRIC CHAIN
set chain $chain_count
set fabric_flops [group_order [dict get $units_of_domain fab_clk] $band_height]
set input_iterm [scan_input_net "scan_in\[$chain\]"]
if {$input_iterm eq ""} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
} else {
  set input_net [$input_iterm getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in_buffered_$chain]
    $input_iterm connect $input_net
  }
}
set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set output_net [tied_output_net "scan_out\[$chain\]"]
set last_net [stitch $fabric_flops $input_net]
if {$output_net eq $port_net} {
  # No port buffer was left on the tied output, so one keeps the port off the last flop's net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  $buffer setLocation {*}[[lindex $fabric_flops end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $port_net
} else {
  move_loads $output_net $last_net
  odb::dbNet_destroy $output_net
}
utl::info FLW 924 "Scan chain $chain: [llength $fabric_flops] fab_clk flops."

# Every scan flop must now load from another flop, a tile or a port buffer
set looped 0
dict for {name inst} $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped > 0} {
  utl::error FLW 926 "$looped scan flops were left out of every chain."
}
