Tile routed to GDS, run 2
=========================

The tile was rebuilt from its floorplan through detailed routing, fill, GDS
and its views (``make tile-views``, 8 threads) on commit ``d3f098c``, with
two changes from run ``tile_grt_1``:

- The M5 supply pairs stand 10.8 um apart rather than 5.4 um. The first
  detailed route stopped at 9 violations that it never cleared, all signal
  wires on M3 too close to or shorted with the via stacks that join the M2
  rails to the M5 straps. Half as many straps give half as many stacks.
- Each scan chain keeps the flops of one gated clock net together, in
  serpentine order of the groups' centres. Along the chains the clock group
  changes 285 times rather than 2,067, for 9 mm more scan wire.

![Tile routed, run tile_route_2](tile_route_2.png)

Detailed routing converged in 13 iterations and 72 minutes::

  violations by iteration: 12838 2147 1898 57 12 1 1 0
  Total wire length = 183802 um.
  Total number of vias = 305934.
  [INFO DRT-0267] cpu time = 08:14:17, elapsed time = 01:12:14, memory = 7595.98 (MB), peak = 10169.39 (MB)

=====================  ==============  ==============
Figure                 tile_grt_1      tile_route_2
=====================  ==============  ==============
Hold buffers, tree     2,974           1,777
Cells after global     26,887          25,602
route
Utilization            65%             64%
WNS / hold at global   +0.2 / +19.9    +1.2 / +20.0
route (ps)
Mean arrival SS / FF   417.0 / 228.4   396.5 / 219.2
SLVT share             23.4%           24.6%
Detailed route         stopped at 9    0 violations
=====================  ==============  ==============

Most of the 1,777 hold buffers still sit on scan inputs (1,492 in a count
after the tree). Ordering by clock group removed the skew between
neighbours, so what is left is the flow's 20 ps hold margin against the
short QN to SI hop. The final report's own drop analysis, fed over all M6
straps at the flow's default activity, read 1.23% (26.1 mW). The whole
sign-off run of this layout follows in ``runs/tile_signoff_1.rst``.
