source $::env(NSC_SCRIPTS)/scan_stitch.tcl

# CLOCK WIRES
# The platform estimates clock wires at the mean of all layers (51 ohm/um). The tree's trunks run
# on M5 (19 ohm/um), so the tree builder and repair take that layer's values.
set_wire_rc -clock -layer M5
