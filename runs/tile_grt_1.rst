Tile clock tree and global route, run 1
=======================================

The placed tile was taken through scan stitching, the clock tree, timing
repair on the built tree and global routing (``make tile-grt``, 8 threads).
Detailed routing was stopped before it ended, so this record stops at
global route.

Scan chains were stitched by location before the tree, in bands 2.7 um high
that alternate direction, one chain for each half of the tile::

  [INFO FLW-0911] Scan chain 0: 1657 flops
  [INFO FLW-0911] Scan chain 1: 1656 flops

``scripts/check_scan.py`` on the netlist after the tree traced both chains
and shifted 4,500 random bits through each in Icarus: 1,657 and 1,656 flops,
matching the trace.

The tree uses BUFx12 buffers with the M5 wire values (19 ohm/um rather than
the platform's 51). After the tree the flow reads the SDC again, so that the
port budgets count from the tree's mean arrival, and repairs setup and hold
at the slow and fast corners with a 20 ps hold margin.

=====================  ==============  ==============  ==============
Figure                 Placed          Clock tree      Global route
=====================  ==============  ==============  ==============
WNS at SS              +172.3 ps       +11.0 ps        +0.2 ps
                       (ideal clocks)
TNS                    0               0               0
Hold at SS / FF        --              +41.8 / +19.5   +46.3 / +19.9
Overflow               --              --              0
Mean arrival SS / FF   --              384.7 / 210.1   417.0 / 228.4
Area                   3,218 um2       3,662 um2       3,668 um2
Utilization            57%             65%             65%
Cells                  22,658          26,810          26,887
SLVT share             27.4%           23.4%           23.4%
=====================  ==============  ==============  ==============

Hold repair added 2,974 buffers at the tree and 75 more at global route,
mostly on the scan inputs of flops. The chains are ordered by place, not by
clock-gate group, so neighbouring flops often hang on different gated
branches of the tree, and their hold margins differ by the branches'
insertion. Ordering each chain by gated branch first should remove most of
these buffers. The insertion delay of about 400 ps at SS is large, since
every small gated net gets its own two-level tree. Sign-off's limit on the
spread of register arrivals at the ports (5% of the period, or 30 ps) has
not been measured yet and may fail.

One exception is set in the flow alone: ``set_false_path -setup -from
[get_ports scan_en]`` after the tree. Without it repair spent its effort on
the root gate's SE pin (-67 ps) and 800 to 1,000 SE endpoints, which no
buffering of a 500 ps port budget at 909 ps can meet. Sign-off does not
read it: its functional mode holds ``scan_en`` at 0 by case analysis, and its
shift mode times ``scan_en`` at 10 ns. Hold on those paths is still repaired.

Detailed routing went from 11,536 violations to 9 in six iterations (12, 18
and 18 minutes for the first three) and was stopped in its stubborn-tiles
iterations, still at 9, after about 70 minutes; no routed database was
kept. The 9 are signal wires too close
to, or shorted with, supply shapes on M3 and one V4 via spacing on a clock
net, near the grid's M2 to M5 via stacks. Not run yet: detailed routing to
the end, fill, GDS, the routed views and the tile's whole sign-off.
