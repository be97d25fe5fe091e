# CLOCK BUFFERS
proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Hang a clock pin on a leaf net. A pin more than 20 um from the leaf's driver gets a buffer of
# its own beside it, since a leaf wire 30 to 40 um long gave an SRAM clock pin over 60 ps of slew.
proc hang_on_leaf {iterm net distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$distance <= 20 * $dbu} {
    $iterm connect $net
    return
  }
  set inst [$iterm getInst]
  regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _ label
  set buffer [new_buffer clock_leaf_$label BUFx4_ASAP7_75t_L {*}[$inst getLocation]]
  set own [odb::dbNet_create [ord::get_db_block] clock_leaf_${label}_clock]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  $iterm connect $own
}

# SRAM CLOCK PINS
# Each pin goes on the output of the nearest leaf buffer of the ungated core_clk tree.
proc ungated_leaf {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[ungated_leaf $inst]} {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $output [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        break
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 931 "No leaf buffer of the ungated core_clk tree was found."
}

foreach iterm $::sram_clock_pins {
  set x [[$iterm getBBox] xMin]
  set y [[$iterm getBBox] yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  hang_on_leaf $iterm $best $best_distance
  utl::info FLW 932 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]] um from the pin."
}

# TILE CLOCK TREE
# A balanced binary tree just south of the tile row, whose tile clock pins lie on the row's south
# edge: buffers at the midpoints of each pair, each four and all eight pins, fed by a trunk of
# repeaters from the clock port. The tiles' own insertion is much larger than this tree, so the
# core's flops are later than the tile pins, and the balance below sets by how much.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Drive a list of {iterm x} sinks from a new buffer at their midpoint; returns {input x}
proc tile_clock_node {sinks name y} {
  if {[llength $sinks] > 2} {
    set half [expr {[llength $sinks] / 2}]
    set sinks [list [tile_clock_node [lrange $sinks 0 [expr {$half - 1}]] ${name}0 $y] \
      [tile_clock_node [lrange $sinks $half end] ${name}1 $y]]
  }
  set x [expr {([lindex $sinks 0 1] + [lindex $sinks end 1]) / 2}]
  set buffer [new_buffer $name BUFx12_ASAP7_75t_L $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  return [list [$buffer findITerm A] $x]
}

# Placement buffered the long core_clk input net as if it were a signal. Those buffers come out,
# since the core's tree, once tapped from the tile tree, would otherwise run back to them at the
# west edge: that branch made the tiles of the western half 110 ps late after routing.
proc unbuffer_clock_input {net} {
  while {1} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(wire|place|input|rebuffer|split)[0-9]} [$inst getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      return
    }
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    utl::info FLW 938 "Removed [$buffer getName] from the clock input."
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
unbuffer_clock_input [[$block findBTerm core_clk] getNet]

set tile_sinks {}
foreach iterm $::tile_clock_pins {
  lappend tile_sinks [list $iterm [[$iterm getBBox] xMin]]
  set tile_edge [[$iterm getBBox] yMin]
}
set tree_y [expr {$tile_edge - $tile_edge % $row_height - 2 * $row_height}]
lassign [tile_clock_node [lsort -integer -index 1 $tile_sinks] tile_clock_ $tree_y] tree_input centre_x

# Trunk from the port, a repeater every 100 um
set clock_net [[$block findBTerm core_clk] getNet]
set core_x [[$block getCoreArea] xMin]
set spacing [expr {100 * $dbu}]
set repeaters [expr {($centre_x - $core_x) / $spacing}]
set sink $tree_input
for {set index $repeaters} {$index >= 0} {incr index -1} {
  set buffer [new_buffer tile_clock_trunk_$index BUFx12_ASAP7_75t_L [expr {$core_x + $index * $spacing}] $tree_y]
  set net [odb::dbNet_create $block tile_clock_trunk_${index}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $sink connect $net
  set sink [$buffer findITerm A]
}
$sink connect $clock_net
set tile_head $sink

# BALANCE ACROSS LEVELS
# The core's flops must see the clock when the tiles' flops do, at the tile pins' arrival plus
# the tiles' insertion from their slow view. Buffers go in front of whichever side is early. The
# port budgets are read here, on the built tree, and follow their reference flops as the
# buffers go in.
set ::clock_tree_built 1
source $::env(NSC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set view [open $::env(NSC_TILE_VIEWS)/nsc_tile_slow.lib]
set text [read $view]
close $view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
set tile_insertion [expr {($early + $late) / 2}]

proc tile_pin_arrival {} {
  sta::worst_slack_cmd max
  set sum 0
  set count 0
  foreach pin [get_pins g_tile*/core_clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times core_clk slow]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Put a delay buffer between the clock port and some of its loads
proc delay_loads {loads name} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set location [[[lindex $loads 0] getInst] getLocation]
  set buffer [new_buffer $name BUFx4_ASAP7_75t_L {*}$location]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set core_loads {}
foreach iterm [$clock_net getITerms] {
  if {$iterm ne $tile_head} {
    lappend core_loads $iterm
  }
}

# The core's tree starts from the node of the tile tree that leaves it least early, so that the
# two levels share as much of the clock path as they can, and delay buffers make up the rest.
proc balance_gap {tile_insertion} {
  estimate_parasitics -placement
  set core_arrival [mean_clock_arrival core_clk slow]
  set tile_arrival [tile_pin_arrival]
  set gap [expr {$core_arrival - $tile_arrival - $tile_insertion}]
  utl::info FLW 933 [format "Core flops %.1f ps, tile pins %.1f ps, tile insertion %.1f ps: gap %.1f ps." \
    $core_arrival $tile_arrival $tile_insertion $gap]
  return $gap
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

set gap [balance_gap $tile_insertion]
set tap ""
if {$gap < 0} {
  set port_arrival [pin_arrival $tile_head]
  foreach net [$block getNets] {
    if {![regexp {^tile_clock_(trunk_[0-9]+)?_clock$} [$net getName]]} continue
    set added [expr {[pin_arrival [lindex [$net getITerms] 0]] - $port_arrival}]
    if {$added <= -$gap && ($tap eq "" || $added > $tap_added)} {
      set tap $net
      set tap_added $added
    }
  }
  if {$tap ne ""} {
    foreach iterm $core_loads {
      $iterm disconnect
      $iterm connect $tap
    }
    utl::info FLW 934 [format "The core's tree starts from %s, %.1f ps after the port." [$tap getName] $tap_added]
    set gap [balance_gap $tile_insertion]
  }
}

# Delay buffers go only in front of the early side. Once the core's tree hangs on the tile tree,
# a buffer in front of the tiles would delay both.
set tapped [expr {$tap ne ""}]
for {set step 0} {$step < 40} {incr step} {
  if {$gap < -12} {
    set core_loads [list [delay_loads $core_loads core_clock_delay_$step]]
  } elseif {$gap > 12 && !$tapped} {
    set tile_head [delay_loads [list $tile_head] tile_clock_delay_$step]
  } else {
    break
  }
  set gap [balance_gap $tile_insertion]
}

# REGISTERS ON BRANCH NETS
# The tree builder hung a few outlying registers straight on a branch net, up to 150 um from its
# driver, which left their clock pins at 169 ps of slew. Each such register moves to the nearest
# leaf net behind the same clock gate.
proc is_register {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|ASYNC_DFFH)} [[$inst getMaster] getName]]
}

# The clock gate, or the port, at the head of the branch that a clock net belongs to
proc clock_domain {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_nets [dict create]
set branch_registers {}
foreach net [$block getNets] {
  set buffers 0
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      incr buffers
    }
  }
  if {[llength $registers] == 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  if {$buffers == 0} {
    dict lappend leaf_nets [clock_domain $net] [list $net {*}[$driver getLocation]]
  } else {
    lappend branch_registers {*}$registers
  }
}
foreach iterm $branch_registers {
  set domain [clock_domain [$iterm getNet]]
  if {![dict exists $leaf_nets $domain]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf [dict get $leaf_nets $domain] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  hang_on_leaf $iterm $best $best_distance
  utl::info FLW 935 "[[$iterm getInst] getName] moves from a branch net to [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away."
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival, and every register on a port path must see the
# clock within 5% of the period of it. An early register gets a delay buffer in front, and a late
# one moves, once, to the leaf net within 20 um of it that brings it nearest the mean, until each
# lies within 15 ps at the slow corner. A late register once moved up to its leaf's upper net
# instead, and that net's added load made the 30 registers on its other leaves 15 ps late.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Leaf net of the register's own clock domain, within 20 um, on which it would lie nearest the
# mean, if that gains at least 5 ps
proc better_leaf {iterm driver off leaf_nets} {
  set domain [clock_domain [$iterm getNet]]
  if {![dict exists $leaf_nets $domain]} {
    return ""
  }
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [[$iterm getInst] getLocation] x y
  set own [pin_arrival [$driver findITerm Y]]
  set best ""
  set best_off [expr {abs($off) - 5}]
  foreach leaf [dict get $leaf_nets $domain] {
    lassign $leaf net leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || $net eq [$iterm getNet]} continue
    set leaf_driver [clock_driver [lindex [$net getITerms] 0]]
    if {$leaf_driver eq ""} continue
    set estimate [expr {abs($off + [pin_arrival [$leaf_driver findITerm Y]] - $own)}]
    if {$estimate < $best_off} {
      set best $net
      set best_off $estimate
    }
  }
  return $best
}

set port_inputs [get_ports {spike_in_valid spike_in_data[*] tick_in spike_out_ready scan_in[*]}]
set port_outputs [get_ports {spike_in_ready spike_out_valid spike_out_data[*] scan_out[*]}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [is_register $inst]} {
    dict set port_registers [$inst getName] [list [$inst findITerm CLK] [get_pins -of_objects $cell -filter "is_clock==1"]]
  }
}
utl::info FLW 937 "[dict size $port_registers] registers on port paths."

# A port register more than 40 um from its leaf driver moves beside it. One that placement had put
# 75 um from its driver, with no other ungated leaf within 80 um, was at 28.8 ps from the mean in
# the tree's estimate and at 51.8 ps once routed.
dict for {name pins} $port_registers {
  set iterm [lindex $pins 0]
  set driver [clock_driver $iterm]
  if {$driver eq ""} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= 40 * $dbu} continue
  $inst setLocation $driver_x [expr {$driver_y + $row_height}]
  utl::info FLW 940 [format "%s moves beside its leaf driver %s, %.1f um away." \
    $name [$driver getName] [expr {double($distance) / $dbu}]]
}
set moved_registers [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set moved 0
  set delayed 0
  set spread 0
  dict for {name pins} $port_registers {
    lassign $pins iterm pin
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} continue
    set off [expr {[sta::time_sta_ui [dict get $times core_clk slow]] - $mean}]
    set spread [expr {max($spread, abs($off))}]
    set driver [clock_driver $iterm]
    if {$off > 15 && ![dict exists $moved_registers $name] && $driver ne ""} {
      set leaf [better_leaf $iterm $driver $off $leaf_nets]
      if {$leaf ne ""} {
        $iterm disconnect
        $iterm connect $leaf
        dict set moved_registers $name 1
        incr moved
      }
    } elseif {$off < -15} {
      regsub -all {[^A-Za-z0-9_]} $name _ label
      delay_loads [list $iterm] port_clock_delay_${round}_$label
      incr delayed
    }
  }
  utl::info FLW 936 [format "Port registers round %d: %.1f ps from the mean at most; %d moved, %d delayed." \
    $round $spread $moved $delayed]
  if {$moved == 0 && $delayed == 0} break
}

# A register still more than 20 ps late, with no leaf near it that arrives in time, is sped up
# at its leaf's driver and the two buffers above it, which move to the SLVT flavour and then to
# larger sizes, one at a time, each kept only if the largest offset of all port registers falls. A buffer of its own, fed from one to four
# levels higher, raised the largest offset from 45 to between 58 and 85 ps, since its wire from
# the tree loaded the upper net.
proc port_spread {port_registers} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set spread 0
  dict for {name pins} $port_registers {
    set times [::clock_arrival::at_vertex [lindex [[lindex $pins 1] vertices] 0] rise]
    if {[dict exists $times core_clk slow]} {
      set spread [expr {max($spread, abs([sta::time_sta_ui [dict get $times core_clk slow]] - $mean))}]
    }
  }
  return $spread
}

set spread [port_spread $port_registers]
set mean [mean_clock_arrival core_clk slow]
dict for {name pins} $port_registers {
  lassign $pins iterm pin
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]
      || [sta::time_sta_ui [dict get $times core_clk slow]] - $mean <= 20} continue
  set net [$iterm getNet]
  for {set level 1} {$level <= 3} {incr level} {
    set driver [clock_driver [lindex [$net getITerms] 0]]
    if {$driver eq "" || ![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [[$driver getMaster] getName] -> stem]} break
    foreach candidate [list ${stem}SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL] {
      set master [$driver getMaster]
      set target [[ord::get_db] findMaster $candidate]
      if {$target eq "NULL"} continue
      $driver swapMaster $target
      set trial [port_spread $port_registers]
      if {$trial < $spread - 1} {
        utl::info FLW 939 [format "%s: %s as %s, largest offset %.1f ps, was %.1f." \
          $name [$driver getName] $candidate $trial $spread]
        set spread $trial
      } else {
        $driver swapMaster $master
      }
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A port register that is still more than 40 ps from the mean sits on a leaf that comes late
# behind wire buffers on a long tree net (fire_ready[0] of the fire arbiter, 113 ps late at SS
# once routed, 120 um west of the other seven). It moves beside the leaf driver of its clock
# domain whose output arrival lies nearest the mean, within 150 um, and hangs on that leaf.
set mean [mean_clock_arrival core_clk slow]
dict for {name pins} $port_registers {
  lassign $pins iterm pin
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} continue
  set off [expr {[sta::time_sta_ui [dict get $times core_clk slow]] - $mean}]
  if {abs($off) <= 40} continue
  set domain [clock_domain [$iterm getNet]]
  if {![dict exists $leaf_nets $domain]} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [dict get $leaf_nets $domain] {
    lassign $leaf net leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 150 * $dbu || $net eq [$iterm getNet]} continue
    set leaf_driver [clock_driver [lindex [$net getITerms] 0]]
    if {$leaf_driver eq ""} continue
    set leaf_off [expr {abs([pin_arrival [$leaf_driver findITerm Y]] - $mean)}]
    if {$best eq "" || $leaf_off < $best_off} {
      set best $net
      set best_off $leaf_off
      set best_x $leaf_x
      set best_y $leaf_y
    }
  }
  if {$best eq "" || $best_off >= abs($off) - 10} continue
  $inst setLocation $best_x [expr {$best_y + $row_height}]
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 942 [format "%s, %.1f ps from the mean, moves beside the driver of %s, whose output is %.1f ps from it." \
    $name $off [$best getName] $best_off]
}

# FAR CLOCK PINS
# Any other register more than 50 um from the driver of its leaf goes on the nearest leaf of its
# clock domain, with a buffer of its own if that is still far. The tree builder had left two
# gated registers 113 um along a leaf wire, at 150 ps of slew once routed.
set far 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $port_registers [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set driver [clock_driver $iterm]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 50 * $dbu} continue
  set domain [clock_domain [$iterm getNet]]
  if {![dict exists $leaf_nets $domain]} continue
  set best ""
  foreach leaf [dict get $leaf_nets $domain] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  hang_on_leaf $iterm $best $best_distance
  incr far
}
utl::info FLW 941 "$far registers far from their leaf driver moved or given a clock buffer."

# Scan enable switches only with the 10 ns test clock, where the shift mode times it, and the
# functional mode holds it low. Repair keeps its hold paths but not its setup at 909 ps.
set_false_path -setup -from [get_ports scan_en]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The chains stitched before the tree have long unbuffered scan input nets, so design repair
# comes before timing repair.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(NSC_SCRIPTS)/stage_figures.tcl

# Tile clock pins at the slow corner
set arrivals {}
foreach pin [get_pins g_tile*/core_clk] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend arrivals [format %.1f [sta::time_sta_ui [dict get $times core_clk slow]]]
}
puts "FIGURES tile clock pins at slow: $arrivals"
