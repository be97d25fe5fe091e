Core placement, run 1
=====================

The first pass of ``nsc_core`` through placement, with the eight tiles as
hardened blocks. The tile's abstract (LEF, and a slow and a fast Liberty view,
each written in an OpenROAD session of its own) came from the placed tile of
``tile_place_1``, before its clock tree. ``scripts/floorplan.py`` derived the
die from the tile's LEF, the macros' LEFs and the synthesized core area.

==========================  ======================================
Figure                      Value
==========================  ======================================
Die                         511.488 by 287.280 um
Tile channels               8.748 um, no cells
Bumps                       60, 50 um pitch, VDD and VSS alternating
Core-level cells            15,712, plus 8 tiles and 6 SRAMs
Flops (all SDFH)            2,756
Clock gates                 111
SLVT / LVT / RVT            20.2% / 30.0% / 49.9%
Utilization                 39% of the core, tiles and SRAMs included
WNS, TNS (SS, func)         +60.3 ps, 0
Worst hold (FF, ideal)      -9.6 ps at the crossbar's write data
==========================  ======================================

The tightest path runs from the access port's address through the register
decode (``is_target``, ``target_valid``) into the fire arbiter's grant and its
buffer counts, 12 cells deep::

  Endpoint: fire_arbiter/count[1][0]$_SDFF_PP0_/D
                               852.9   792.7   60.3 (MET)

Registering ``target_valid`` in ``nsc_registers`` would shorten it if the
clock tree takes the margin. The hold misses at the crossbar's pins are the
macro's 58 ps hold time with ideal clocks, and are repaired after the clock
tree.

Not checked: the tile's view predates its clock tree, so the core's paths
into the tiles rest on an unbuffered tile clock; the tiles' scan outputs have
no arcs until the chains are stitched, so 16 scan outputs are unconstrained;
the SDC then still gave the tile's view a 10% derate, which was later taken
out because the tile has slow and fast views. No routing and no sign-off but
the early one (lock, sdc, constrained and exceptions passed on the
synthesized netlist).

.. image:: core_place_1.png
