# SCAN CHAINS
# Chain 0 takes the western half of the flops and chain 1 the eastern half. Each runs north from
# its scan input on the south edge to its scan output on the north edge, through bands of rows
# that alternate in direction. Every flop is on core_clk, and SDFH has only QN, so each stage
# inverts the shifted data.
#
# Flops on one gated clock net are kept together in the chain. Neighbours on different gated
# branches differ in insertion delay, and ordered by place alone they needed about 3,000 hold
# buffers on the scan inputs.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_height [expr {int(2.7 * $units)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$clock_net getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Place a new buffer beside a port, for the legaliser to settle
proc place_beside_port {inst port_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[$block findBTerm $port_name] getBBox]
  set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setLocation [$pin xMin] $y
  $inst setPlacementStatus PLACED
}

# Serpentine key of a point: its band of rows, then x, reversed in odd bands
proc serpentine_key {x y band_height} {
  set band [expr {$y / $band_height}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

foreach chain {0 1} {
  # Gated clock groups, in serpentine order of their centres
  array unset group_flops
  foreach flop [lindex $halves $chain] {
    lappend group_flops([lindex $flop 3]) $flop
  }
  set groups {}
  foreach clock_net [array names group_flops] {
    set x_sum 0
    set y_sum 0
    foreach flop $group_flops($clock_net) {
      incr x_sum [lindex $flop 1]
      incr y_sum [lindex $flop 2]
    }
    set count [llength $group_flops($clock_net)]
    lappend groups [list $clock_net {*}[serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band_height]]
  }
  set groups [lsort -integer -index 2 $groups]
  set groups [lsort -integer -index 1 $groups]

  # Flops of each group in serpentine order
  set order {}
  foreach group $groups {
    set members {}
    foreach flop $group_flops([lindex $group 0]) {
      lassign $flop inst x y
      lappend members [concat $inst [serpentine_key $x $y $band_height]]
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    set order [concat $order $members]
  }

  # Scan input buffer
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  place_beside_port $buffer "scan_in\[$chain\]"

  foreach entry $order {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Scan output buffer
  # Synthesis tied the output low; the tie cell goes and a buffer drives the port from the last flop.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  place_beside_port $buffer "scan_out\[$chain\]"

  utl::info FLW 911 "Scan chain $chain: [llength $order] flops in [llength $groups] clock groups, from scan_in\[$chain\] to scan_out\[$chain\]."
}
