# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tiles 8

# A script that gives its own verdict names it in flat_verdict.
proc flat_error {message} {
  puts "FLAT ERROR $message"
  if {[info exists ::flat_verdict]} { puts "$::flat_verdict FAIL $message" }
  exit 1
}

# The kit's clock gates carry a condition on their falling arc that disables the rising arc once
# scan_en holds the gate open, so in shift no gated register would see a rising edge. Sign-off
# mends this in its own copies of the sequential libraries, kept beside its netlist, and those
# copies are read here.
set signoff_liberty [file dirname [file dirname $::env(FLAT_CORE_NETLIST)]]/liberty[file normalize $platform/lib/NLDM]
suppress_msg 1212
foreach flavour {L R SL} {
  foreach group {AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
                 OA_${flavour}VT_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz} {
    set path $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    if {![file exists $path]} { flat_error "no library $path" }
    read_liberty $path
  }
  set path $signoff_liberty/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  if {![file exists $path]} { flat_error "no mended sequential library $path" }
  read_liberty $path
}
# The SRAM macros have a typical view only, and the SDC derates it by 10%.
set macro_names {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# The tile is read as gates, never as its Liberty view, so the core links through its netlist.
foreach name {FLAT_TILE_NETLIST FLAT_CORE_NETLIST FLAT_CORE_SPEF FLAT_TILE_SPEF} {
  if {![file isfile $::env($name)]} { flat_error "$name $::env($name) is missing" }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
if {![link_design nsc_core]} { flat_error "nsc_core does not link" }

set tile_cells [get_cells -quiet g_tile*]
if {[llength $tile_cells] != $tiles} { flat_error "[llength $tile_cells] tile instances, expected $tiles" }
if {[get_property [lindex $tile_cells 0] is_hierarchical] != 1} { flat_error "the tiles are not hierarchical" }

read_spef $::env(FLAT_CORE_SPEF)
for {set index 0} {$index < $tiles} {incr index} {
  read_spef -path "g_tile\[$index\].tile" $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The flag makes the SDC take its port budgets from the propagated tree. Sign-off times the tiles
# and SRAMs as macros, so its mean clock arrival covers the core's own registers only. The clock
# pins of the registers inside the tiles and of the SRAMs are held at 0 while the SDC is read, so
# that the budgets count from the same register here, and are released before any timing.
# Every constraint that could not be placed on the flat design is kept and shown.
set macro_clock_pins {}
set tile_names [lmap tile $tile_cells { get_full_name $tile }]
set macro_instances {}
foreach name $macro_names {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$name"] { lappend macro_instances [get_full_name $cell] }
}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {$instance in $macro_instances || [regexp {^([^/]+)/} $instance -> top] && $top in $tile_names} {
    lappend macro_clock_pins $pin
  }
}
if {![llength $macro_clock_pins]} { flat_error "no register clock pin found inside the tiles or on the SRAMs" }

set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
set_case_analysis 0 $macro_clock_pins
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
unset_case_analysis $macro_clock_pins
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_messages]
if {$sdc_failed} { lappend sdc_warnings "Error: $sdc_error" }
foreach line $sdc_warnings { puts "FLAT SDC $line" }
set_propagated_clock [all_clocks]
