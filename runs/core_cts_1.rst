Core clock tree and global route, trial 1
=========================================

The placed core of run ``core_place_1`` was taken through scan stitching,
the clock tree and global routing with the ORFS stages run by hand (4
threads), to settle the tree's structure before the routed tile existed.
The tile views came from the tile's first global-route database (run
``tile_grt_1``), written with placement parasitics, so every figure here is
an estimate that the final views replace. Only the last attempt went on to
global routing.

Attempts
--------

A. The stock tree with a tile view written before the tile's own tree. That
view gave ``max_clock_tree_path`` as 4,594 ps, because the tile's clock net
still had no buffers, and the tree builder delayed the whole core by it::

  FIGURES mean clock arrival at slow: 4580.6 ps
  worst slack max -4259.4

B. The stock tree with a view written after the tile's tree (insertion 309
to 354 ps rising at SS). The builder put the eight tiles and all 111 clock
gates on one macro tree, so the gates were delayed by the tiles' insertion
and the gated flops came after them::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 119 sinks.
  PROBE mean slow 895.1 fast 566.8
  [ERROR RSZ-0060] Max buffer count reached.

C. The tile and SRAM clock pins taken off the net before the tree, the
SRAMs hung on the register tree's leaves afterwards, and a hand-built tree
for the tiles. Delay buffers in front of the core's tree alone brought the
two levels together, but at 709 ps with no shared clock path below the
port, so OCV would act on all of both branches.

D. As C, with the core's tree hung from the node of the tile tree that
leaves it least early (the tree's centre buffer, 237 ps after the port).
Setup then failed only on ``core_rst_n`` (-202 ps): its input delay counted
from a flop at the tree's mean arrival, while its ``set_max_delay`` ignores
clock latency at the far end. Hold repair at a 20 ps margin added 3,781
buffers, 1,886 of them on scan inputs.

E. As D, with the reset pins' input delays counted from the clock edge at
the port and a hold margin of 10 ps at the core.

Results
-------

=============================  =========  =========  ==========  ==========
Figure                         B (probe)  D, tree    E, tree     E, global
                                                                 route
=============================  =========  =========  ==========  ==========
Mean arrival SS / FF (ps)      895 / 567  738 / 489  738 / 489   760 / 502
Tile pins at SS (ps)           --         395        395         --
WNS at SS (ps)                 --         -202.4     0.0         -59.2
Hold (ps)                      --         +18.3      -53.3       +9.1
Hold buffers                   5,091+     3,781      112         +449
Standard cells                 --         20,350     18,295      18,794
Overflow                       --         --         --          0
=============================  =========  =========  ==========  ==========

In E the balance loop logged::

  [INFO FLW-0933] Core flops 452.8 ps, tile pins 387.6 ps, tile insertion 331.5 ps: gap -266.2 ps.
  [INFO FLW-0934] The core's tree starts from tile_clock__clock, 236.6 ps after the port.
  [INFO FLW-0933] Core flops 740.8 ps, tile pins 395.2 ps, tile insertion 331.5 ps: gap 14.1 ps.

The one setup miss after global routing is ``scan_out[14]`` in the
functional mode, a path of about 470 um from the last flop of chain 14 in
the east of the north spine to its port on the west edge. Hold at
the end of the tree stage was left at -53.3 ps by repair, and global-route
repair cleared it. The insertion of about 740 ps at SS is large, and 5% OCV
acts on the part of it below the shared node. Not checked in this trial:
detailed routing, flat timing across the levels, and the clock skew at the
port registers.
