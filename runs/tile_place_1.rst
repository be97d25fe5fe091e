Tile placement, run 1
=====================

The first pass of ``nsc_tile`` through the flow: ORFS synthesis at the slow
corner with LVT, RVT and SLVT cells, the scan swap of every flop to SDFH
after the floorplan, the floorplan from ``scripts/floorplan.py``, the M1 to
M6 grid, and placement with 8 threads (``make tile-place``).

The floorplan script sized the die from the synthesized area after the scan
swap (3,256.7 um2) at 58% utilization and a 1:2 aspect ratio, which gave
55.188 by 108.000 um. South port pins sit on the south edge with the clock,
reset and scan inputs, and the north port and scan outputs on the north edge.

==========================  ===============
Figure                      Value
==========================  ===============
Cells after synthesis       23,477
Placed cells (no taps)      22,658
Flops (all SDFH)            3,313
Clock gates                 258
SLVT / LVT / RVT            27.4% / 29.1% / 43.5%
Utilization                 57% of the core
WNS, TNS (SS, func)         +172.3 ps, 0
Worst hold (FF, ideal)      -0.1 ps
==========================  ===============

The worst setup path is an input, not a register loop::

  Startpoint: south_neuron[1] (input port clocked by core_clk)
  Endpoint: port_selected[10]$_DFF_P_
                        500.0  500.0 ^ input external delay
                               677.8   data arrival time
                               172.3   slack (MET)

The south port decodes the neuron index into a one-hot register, so three
gates sit between the pin and its edge register. That fits the tile's 500 ps
input budget with room to spare. The membrane loop, the path that the plan
feared, is not among the worst.

Not checked in this run: the clock tree, routing, and every sign-off check
but the early one (lock, placement taps, sdc, constrained and exceptions
passed). The SLVT share of 27.4% sits close to the 28% limit, and the
synthesized netlist had 32.5%, so later repair will need a swap from SLVT to
LVT where slack allows.

.. image:: tile_place_1.png
