Run time, run 2
===============

The clean run at ``33802ca`` (``runtime_1.rst``) reached the tile's views in
146 minutes, 120 of them in detailed routing, and the core's ECO stage had
routed every net again for 116 minutes in ``core_signoff_6``. We tried a
routing of only the changed nets in the core's ECO, and a more even tile
placement, each on a database of an earlier run, and then built the core on
the clean run's tile to the end and signed it off.

Incremental ECO routing
-----------------------

``scripts/eco_route.tcl`` was changed to take out only the wires of nets
with a new, resized or moved pin, to keep one site clear beside each new or
resized cell, and to retry after a DRT-1231 stop with that net's wires taken
out as well. It ran on the database of ``core_signoff_6`` after its first
round of flavour swaps (the ``ecotest`` copy of ``runtime_1.rst``), at 4
threads::

  [INFO FLW-0951] ECO: 270 cells added, 18 resized, 574 nets to route again.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:15:43, memory = 15364.10 (MB).

The full reroute of the same ECO in ``core_signoff_6``, at 8 threads, had
reached 10% of its first pass in 2:05, and the clean run's first core
routing, at 14 threads, in 1:35. The trial ran beside a 14-thread routing
(load about 16 on 15 cores), so the threads and the load explain about a
factor of three, and the rest is the router's own cost of working among the
existing wires: each worker of a pass loads and checks every wire in its
area, whether or not it routes anything there. The trial was stopped at
that point, and the ECO keeps routing every net again. What saves time is
an ECO that needs no routing at all, which is the case when the flavour
swaps alone leave no slew, load or hold miss.

Even tile placement
-------------------

The tile's placer packs cells to a target density of 0.714 to 0.72 against
a utilization of 62% (``PLACE_DENSITY_LB_ADDON = 0.20``), so some areas are
denser than the average. With an addon of 0.02 (target 0.654, 0.661 after
the timing-driven step), from the clean run's floorplan through the first
routing pass, at 4 threads:

==========================  ==========================  ==================
Figure                      Clean run (addon 0.20)      Addon 0.02
==========================  ==========================  ==================
Hold buffers, tree stage    460                         469
Setup at global route       +1.3 ps                     +3.4 ps
Global route wire length    227,272 um                  236,898 um
M2 and M3 use (GRT)         50.0%, 60.8%                54.0%, 64.3%
First pass at 30%           3,022 violations            2,911 violations
==========================  ==========================  ==================

The first pass's violations fell by 4%, and its pace (8:07 to 30% at 4
threads, against 2:08 at 14) is no better per thread. The spread placement
lengthens the wires and fills M2 and M3 further, and the violations sit in
the cells' pin access on M2 and M3, not in dense spots. The trial was
stopped at 30% of the first pass and the addon stays at 0.20.

Where the router spends its time
--------------------------------

We sampled the router with ``perf`` (49 samples a second, with call
stacks) in two places. In the core's fourth pass (606 violations, every net
already routed), 87% of the workers' time went into setting up each
worker's cost grid, and only 13% into routing:

=============================================  ======
Core, 4th pass, share of worker time           %
=============================================  ======
Cost grid around existing wires (connFig)      48.1
Cost grid around fixed shapes (pins, grid)     38.4
Routing and checking (route_queue)             13.0
=============================================  ======

About a fifth of all samples sat in one spacing-table lookup
(``frLayer::getMinSpacingValue``), called for every grid node near every
shape. A worker pays this set-up in full whenever its area holds one
violation, so a pass with few violations still costs minutes, and a
routing among finished wires (the incremental ECO above) pays it in every
worker. In the tile's first pass, over its first fifth, the same set-up
took 36% (fixed shapes 22%) and the maze search 61%. The set-up cost
follows from the kit's rules and the density of shapes, which the flow
cannot change without changing the layout, so this explains the fixed cost
per pass but does not yet remove it.

Together with the trials of ``runtime_1.rst`` (fewer hold buffers, cell
padding, sparse M1 to M2 vias, layer adjustments), no change to the tile's
placement or grid has yet cut its routing time, and its cause is still not
found.

Hold buffers of the core on the new tile
----------------------------------------

The clean run's core put in 2,560 hold buffers after its tree, against
1,490 in ``core_signoff_6`` (2,564 and 1,494 instances named for hold repair
in the two databases), and the repair's progress lines name the crossbar
SRAM's write-data pins in 114 of their rows, where those of
``core_signoff_6`` named them in none. We timed the path into
``crossbar_ram/macro/wd_in[116]`` at FF on both tree-stage databases, after
their repair, with placement parasitics:

=====================================  ====================  ======================
Path into ``wd_in[116]``, FF           ``core_signoff_6``    This core
=====================================  ====================  ======================
Staging register clock pin             450.9 ps              446.4 ps
SRAM clock pin                         524.8 ps              614.2 ps
SRAM leaf, parent output to leaf       ``leaf_30``, 41.8 ps  ``leaf_35``, 154.6 ps
=====================================  ====================  ======================

The tree stage hangs each SRAM clock pin on the nearest leaf buffer of the
ungated tree. In this core the crossbar's leaf, ``clkbuf_leaf_35``, stands
133 um from its parent (``clkbuf_2_1_1``, fanout 18), and that wire alone
takes 107.5 ps at SS with 320.8 ps of slew at the leaf's input. The
crossbar is therefore clocked about 89 ps later than in ``core_signoff_6``
against about the same staging registers, and its 256 write-data pins,
driven straight from those registers, take hold buffers against the SRAM's
50 ps library hold. After the tree stage the SRAM clock pins arrive 80 to
120 ps after the mean register (819 to 861 ps against 740 ps at SS). This
script's hold slack on that path did not agree with the repair's own final
figure (+8.4 ps), so the number of buffers that each pin took is not
derived here.

We tried choosing each SRAM's leaf by distance and by the leaf's arrival
against the median leaf, a micron counting as much as a picosecond, on this
core's placed database (``leaf``, at 6 threads). At the moment of choice the
crossbar's leaf read only 20 ps later than the median (426.3 against 405.9
ps), so the crossbar stayed on ``leaf_35``, and only the scheduler and target
SRAMs moved, to leaves within 22 ps of the median. The repair's own message
then read::

  [INFO RSZ-0032] Inserted 1737 hold buffers.

against 2,560 in the clean run, but a count of the hold buffers in the two
databases after the stage found 2,553 and 2,564, with the same design area
(54,673 um2), and the SRAM clock pins arrived as late as before (crossbar
819.4 ps against a mean register at 740.0 ps). The trial therefore shows no
gain, and the flow keeps the choice by distance. Why the crossbar's leaf
reads 20 ps late when the pin is hung and about 90 ps late once the stage
ends, and why the repair's count differs from the database's, was not found.
The leaf's long input wire is a result of the tree builder's clustering, and
a leaf of its own for each SRAM, driven from a node with the median
arrival, is the next thing to try.

What changed
------------

- ``make signoff`` runs the jobs that are off the critical path (the tile's
  sign-off and the load runs at both levels) at ``nice -n 10``, so that the
  flow keeps the cores while they run beside it. This changes no layout.
- Its inner make keeps going after a failed job (``-k``): a failed tile
  sign-off no longer stops the core's flow, as it did in the clean run at
  ``33802ca``, and only what waits on the failed job is skipped.

What a clean run takes at present
---------------------------------

With the core of ``core_signoff_7`` built to the end, every stage of a clean
``make signoff`` at ``33802ca`` has now run once on this machine, in the
same clone and at 14 threads:

=================================  =========  =====================================
Critical path                      Minutes    Run
=================================  =========  =====================================
Tile, synthesis to views           146        clean run (``runtime_1.rst``)
Core, synthesis to global route    44         clean run
Core, detailed routing             100        ``core_signoff_7``, beside trials
Core, ECO stage                    96         ``core_signoff_7``, 88 of it routing
Core, final stage and views        7          ``core_signoff_7``
Core, whole sign-off run           53         ``core_signoff_7``
=================================  =========  =====================================

The own checks and the load runs went beside the core's sign-off run. The
sum, about seven hours, is beyond the specification's five and beyond what
a session of this machine holds before it must land, so a clean run of this
flow cannot finish in one. The three detailed routings take 320 of those
minutes. In order of what they would save:

- The core's ECO routing (88 minutes) ran only because hold on two core scan
  inputs and one SRAM address pin lay under the stage's 10 ps margin after
  the flavour swaps. A larger hold margin on those classes ahead of routing,
  as the tile keeps on its scan inputs, would leave the swaps alone to mend
  what routing moves, and the stage would route nothing.
- The crossbar's late leaf (above) sent the tree stage's hold repair to
  the crossbar's 256 write-data pins. How many of the 1,070 extra hold
  buffers it accounts for, and what they cost the routing, was not
  measured.
- The tile's routing (120 minutes) has no known cause to remove yet.

Each of these changes the layouts, so the levels must be built and recorded
again before a clean run can pass its record check.
