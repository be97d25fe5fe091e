source $::env(NSC_SCRIPTS)/core_scan_stitch.tcl

# CLOCK WIRES
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs, the tiles and every clock gate on one macro tree, and
# delay the gates by the tiles' own insertion (about 350 ps at SS), which put the core's flops
# near 1 ns. The SRAMs and tiles are taken off the net here. After the tree, the SRAMs hang on
# its leaves, and the tiles get a tree of their own that starts early by the tiles' insertion.
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^fake} $master] && [regexp {^[rw]?clk$} $pin]} {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    } elseif {$master eq "nsc_tile" && $pin eq "core_clk"} {
      lappend ::tile_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "Took [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins off the tree."
