# CI CHECKS
# Each failure prints a line that starts with CHECK FAIL, and the calling script counts them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb
set block [ord::get_db_block]

# Constraints of one mode
# A name that matches nothing only warns in OpenSTA, so the calling script looks for those too.
set mode $::env(CHECK_MODE)
read_sdc $::env(NSC_CONSTRAINTS)/$::env(DESIGN_NAME)_$mode.sdc

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which would leave
# every gated flop unclocked in shift. The scan flops take the constant on their own pins here
# instead, and the gates are left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set found [string trim [exec cat $report]]
if {$found ne ""} {
  puts "CHECK FAIL $mode: check_setup found"
  puts $found
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {![$inst isPlaced]} {
    puts "CHECK FAIL macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    puts "CHECK FAIL macro [$inst getName] in [$inst getOrient]"
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "CHECK FAIL $open_supplies supply pins on no net"
}
# Global placement leaves cells off their rows, so only the grid and the fixed cells are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "CHECK FAIL $net: $message"
  }
}
puts "CHECK done"
