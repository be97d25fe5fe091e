# TILE VIEWS
# The make target runs one session for each corner, so that a view never takes another corner's
# clock to output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

# PARASITICS AND NETLIST
source $::env(NSC_SCRIPTS)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {$corner eq "slow"} {
  write_verilog $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
}

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, so the view is written from
# the functional SDC without its set_driving_cell.
set sdc_file [open $::env(NSC_CONSTRAINTS)/$::env(DESIGN_NAME)_func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] ""]
close $sdc_file
set view_sdc $::env(OBJECTS_DIR)/view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set lib_path $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib_path

# ARCS WITH THE LEVEL'S OWN OCV
# write_timing_model sets the derates aside and writes each clock-to-output arc from the late
# analysis, whose pin loads are the larger of each range. Its setup and hold arcs therefore carry
# no derate, which the level above never adds to a check arc, and its fast clock-to-output arcs
# lie 10 to 20 ps after the gates' early arrival, which would hide hold misses above. The checks
# are measured again here with this level's derates in force, and the fast view's clock-to-output
# arcs take the early analysis without derates, since the level above derates them by its 5%.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $start"
}

# Timing groups of one pin: {start end related_pin timing_type} each
proc pin_arcs {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "pin $pin not found in the view"
  }
  set end [group_end $text $start]
  set arcs {}
  set from $start
  while {[set open [string first "timing() \{" $text $from]] >= 0 && $open < $end} {
    set close [group_end $text $open]
    set body [string range $text $open $close]
    if {![regexp {related_pin : "([^"]+)";} $body -> related] || ![regexp {timing_type : (\w+);} $body -> type]} {
      error "unparsed timing group of $pin"
    }
    lappend arcs [list $open $close $related $type]
    set from $close
  }
  return $arcs
}

# Rewrite the numbers of one table in the group between start and end: "set" gives the value of
# a scalar table, "add" shifts every entry.
proc patch_table {text start end table mode value} {
  set open [string first "$table\(" $text $start]
  if {$open < 0 || $open > $end} {
    error "no $table in the group at $start"
  }
  set values [string first "values(" $text $open]
  set close [string first ");" $text $values]
  set old [string range $text $values [expr {$close + 1}]]
  set rows {}
  foreach {- row} [regexp -all -inline {"([^"]*)"} $old] {
    set numbers {}
    foreach number [split $row ","] {
      set number [string trim $number]
      lappend numbers [format %.5f [expr {$mode eq "set" ? $value : $number + $value}]]
    }
    if {$mode eq "set" && [llength $numbers] != 1} {
      error "$table at $start is not scalar"
    }
    lappend rows "\"[join $numbers ", "]\""
  }
  return [string replace $text $values [expr {$close + 1}] "values([join $rows ", "])"]
}

proc path_value {paths property} {
  if {[llength $paths] == 0} {
    return ""
  }
  if {$property eq "arrival"} {
    return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst register check from an input, one data edge, the input at the ideal clock edge
proc input_margin {port clock edge check} {
  set paths {}
  foreach path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                  -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 20 -endpoint_path_count 1] {
    if {[string first "/" [get_full_name [get_property $path endpoint]]] >= 0} {
      lappend paths $path
      break
    }
  }
  set slack [path_value $paths slack]
  if {$slack eq ""} {
    return ""
  }
  set period [get_property [get_clocks $clock] period]
  return [expr {$check eq "setup" ? $period - $slack : -$slack}]
}

set file [open $lib_path]
set text [read $file]
close $file
set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set checks 0
foreach input [all_inputs] {
  set port [get_full_name $input]
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  foreach arc [lreverse [pin_arcs $text $port]] {
    lassign $arc start end clock type
    if {![regexp {^(setup|hold)_rising$} $type -> check]} continue
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    foreach {table edge} {fall_constraint fall rise_constraint rise} {
      set margin [input_margin $port $clock $edge $check]
      if {$margin eq ""} {
        error "$port has a $type arc but no $check path to $clock"
      }
      set text [patch_table $text $start $end $table set $margin]
    }
    incr checks
  }
}
utl::info FLW 970 "$corner view: $checks setup and hold arcs of the inputs measured with derates."

if {$corner eq "fast"} {
  unset_timing_derate
  set shifts {}
  foreach output [all_outputs] {
    set port [get_full_name $output]
    foreach arc [lreverse [pin_arcs $text $port]] {
      lassign $arc start end clock type
      if {$type ne "rising_edge"} continue
      foreach {table edge} {cell_fall fall cell_rise rise} {
        set early [path_value [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min] arrival]
        set late [path_value [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max] arrival]
        if {$early eq "" || $late eq ""} {
          error "$port has a clock-to-output arc but no $edge path from $clock"
        }
        set text [patch_table $text $start $end $table add [expr {$early - $late}]]
        lappend shifts [expr {$early - $late}]
      }
    }
  }
  set shifts [lsort -real $shifts]
  utl::info FLW 971 "fast view: [llength $shifts] clock-to-output tables moved to the early analysis,\
    by [format %.1f [lindex $shifts 0]] to [format %.1f [lindex $shifts end]] ps."
}

set file [open $lib_path w]
puts -nonewline $file $text
close $file

# INPUT SLEW LIMIT
# The model gives the inputs no slew limit, so neither repair nor timing at the core saw the long
# nets into the tiles, up to 791 ps at SS. Every input takes the 320 ps that the tile's own cells
# are held to.
set lib_file [open $lib_path]
set text [read $lib_file]
close $lib_file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "$lib_path is not in ps"
}
set inputs [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : 320;" text]
if {$inputs == 0} {
  error "$lib_path has no input pin"
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $text
close $lib_file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
