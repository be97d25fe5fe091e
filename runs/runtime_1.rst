Run time, run 1
===============

A clean ``make signoff`` took about eight hours on this machine, spread
over two sessions, and the specification wants it within five. We read
where the time went in the logs of ``rebuild_1`` (tile) and
``core_signoff_6`` (core), all at 8 threads, and tried a fix for each large
item on those databases. This record covers those trials. The clean run
that followed is recorded in its own section at the end.

Where the time went
-------------------

==========================  ==========  ==========
Stage (minutes)             Tile        Core
==========================  ==========  ==========
Synthesis to global route   16          27
Detailed routing            166         94
ECO stages                  2           160
Final report and GDS        3           16
Views (three corners)       3           3
Sign-off, whole run         17          45
==========================  ==========  ==========

The core's ECO spent 116 of its 160 minutes routing every signal net
again, after its second round had added 270 cells and resized 18. The
final report spent about 12 of its 13 minutes at the core on the flow's own
drop analysis, which fed nothing (sign-off measures the drop from the bumps
on its own extraction).

The tile's detailed routing needed seven passes::

  [INFO DRT-0199]   Number of violations = 12411.   (0th, 29:47)
  [INFO DRT-0199]   Number of violations = 2535.    (1st, 53:51)
  [INFO DRT-0199]   Number of violations = 2391.    (2nd, 41:12)
  [INFO DRT-0199]   Number of violations = 118.     (3rd, 22:34)
  [INFO DRT-0199]   Number of violations = 18.      (4th, 7:48)

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
  EOL                  0    625      0    227      0     90      0     16      0
  Metal Spacing       42    354      0   1126      0    207      0    151      0
  Recheck              9   1283      0    801      0    231      0     72      0
  Short                0   1115     59    423     12    123     17    107      0
  eolKeepOut           0   3768      0    748      0    427      0     66      0

Most of the first pass's violations sit on M2, where the cells' pins are
reached, and on M3. The last two, in the fifth pass, were M3 spacing
against VDD beside the via stack under the westmost M5 strap. The fourth
pass took almost 8 minutes for 18 violations, so each pass has a large
fixed cost, whatever its count of violations.

Hold buffers on the scan inputs
-------------------------------

The tile's tree stage put in 1,773 hold buffers (BUFx2), 1,489 of them
driving an SI pin directly and 140 another hold buffer. With the buffers
taken out of the placed database, the SI pins' hold slack at FF (with the
8 ps uncertainty) was:

===========  ======  ===========  ======
Slack (ps)   Pins    Slack (ps)   Pins
===========  ======  ===========  ======
below 0      14      15 to 20     1,269
0 to 5       21      20 to 25     644
5 to 10      64      25 to 30     620
10 to 15     118     30 and up    564
===========  ======  ===========  ======

The flow's 20 ps margin, set so that the tile keeps room for the 4 to 6 ps
that flat timing loses inside a block, put a buffer on nearly every scan
input. Scan shift paths now keep 15 ps (a false hold path on the SI pins
during the stage's own repair, then a repair of those pins at 15 ps, in
both the tree and the global-route stage). The tree stage then inserted
460 hold buffers (248 on functional paths, 212 on SI pins), utilization
fell from 64% to 62%, and setup at global route was +1.3 ps against
+11.6 ps, both on a port path into ``port_selected``.

Detailed routing of that database, side by side with other runs at 6
threads, reached 3,022 violations at 30% and 5,477 at 60% of its first
pass, against 3,196 and 5,746 before. The hold buffers are therefore not
the main source of the tile's violations. That pass was stopped at 70%.
The clean run below, with this change, began its routing with 12,545
violations against 12,411.

A padding of one site on each side of every cell in detailed placement
(from the placed database, through the tree and global route, at 62%
utilization) did no better either: 3,130 violations at 30% of the first
pass, against 3,022 without it. That trial was stopped there.

Trials that were dropped
------------------------

- Global-route layer adjustments of 0.6, 0.5, 0.25, 0.25 and 0.1 on M2 to
  M6, to send longer nets above M3, left M2 with 68,803 tracks against the
  71,126 that the last routing used, and the router's overflow iterations
  had not converged after 27 of 30. The trial was stopped and the stock
  0.25 stays.
- Sparse M1 to M2 vias in the tile grid (``-cut_pitch 0.54`` in place of
  one cut every 0.036 um along each rail, 578,889 cuts) cut the router's V1
  shapes from 630,066 to 90,084 and its memory from 6.2 to 4.5 GB, but the
  first pass ran only about 5% faster (40% done at 7:58 against 8:25, the
  two side by side at 6 threads), with the same violations. The grid was
  left as it was.
- An ECO that takes out only the wires of the nets it changed, and of the
  nets on cells beside each new or moved cell in its row, chose 1,711 of
  19,666 nets (540 changed). Detailed routing of the rest then stopped in
  its first pass, 36 minutes in, on a pin of an untouched register::

    [ERROR DRT-1231] Pin axon_types/g_word\[5\].stored\[1\]$_DFF_P_/SE does not have access point

  A wider halo of 2 um chose 8,594 nets, nearly half. The ECO keeps routing
  every net again, as in ``core_signoff_6``.

What the core's ECO routing was for
-----------------------------------

The ECO's second round in ``core_signoff_6`` started from 17 slew pins over
320 ps and one hold miss, and added cells for far more than those::

  ECO before: setup 18.955059819770902, hold -5.031530767706214, 17 slew and 0 load violations
  [INFO RSZ-0034] Found 104 slew violations.
  [INFO RSZ-0038] Inserted 52 buffers in 89 nets.
  [INFO RSZ-0046] Found 219 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -5.032 |  -5.032 | sequencer/timer[29]$_SDFF_PP0_/SI
  [INFO RSZ-0032] Inserted 218 hold buffers.

Sixteen of the 17 slew pins are loads of one crossbar net driven by an
INVx11 (``_18_``), and the last is a wire buffer into the target SRAM. Only
``sequencer/timer[29]`` missed hold. The other 218 endpoints, most of
them the crossbar SRAM's ``wd_in`` pins, lay between 0 and the ECO's 10 ps
margin, and the 104 slew pins include every pin within the 20% margin.
Any real miss makes the ECO route every net again, so the margins decide
only how much it adds, not whether it runs.

What changed
------------

- The flow runs at 14 threads (8 before). Detailed routing repeats its
  results at a fixed count, and the tile's first pass gave the same 12,411
  violations at 6 threads as at 8.
- ``make signoff`` runs in one make at five jobs, so that the tile's
  sign-off, the scan flushes, the idle and 10% load runs and the own checks
  go beside the flow and beside each other.
- The final report leaves out the flow's own drop analysis.
- Tile scan shift paths keep 15 ps of hold margin, as above.

Not done: the cause of the passes' fixed cost was not found. The core's
detailed routing and its ECO routing are unchanged apart from the thread
count.

Clean run at ``33802ca``
------------------------

``make signoff`` ran from a fresh clone of ``33802ca`` with an empty
``build/``, at 14 threads. CI ran beside it for its first 15 minutes, and
the padding trial above at 3 threads for 17 minutes of the tile's routing.
Stage times, from the stage stamps:

=======================  ========  ======  =========
Tile stage               Start     End     Minutes
=======================  ========  ======  =========
Synthesis                0         4       4.6
Floorplan                4         7       3.2
Placement                7         13      6.3
Tree and scan            13        15      1.6
Global route             15        19      3.5
Detailed route, fill     19        139     120.0
ECO (flavour swaps)      139       140     1.8
Final report and GDS     140       143     2.7
Views                    143       146     2.6
Sign-off, whole run      146       167     20.5
Idle and 10% load runs   146       160     13 each
=======================  ========  ======  =========

The tile's routing passes took 18:29, 32:44, 26:00 and 17:32 for 12,545,
2,428, 2,190 and 166 violations, then a few minutes each to none. The
thread count took the first pass from 29:47 to 18:29, but the routing as a
whole only from 166 to 120 minutes.

The tile's whole sign-off run failed on one item, the record::

  cell_area_um2 fail 3447.2, recorded as 3542.7 (within 70.9)
  SIGNOFF FAIL nsc_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

Every other check passed. The new tile differs from ``tile_route_4`` as the
hold change intended:

====================  ================  ==============
Figure                ``tile_route_4``  This run
====================  ================  ==============
Cell area             3,542.7 um2       3,447.2 um2
Utilization           63.1%             62.0%
Setup at SS           +18.3 ps          +12.6 ps
Hold (FF)             +18.2 ps          +11.6 ps
Power, full load      6.030 mW          6.024 mW
Drop                  0.450%            0.457%
Clock pin slew at TT  20.1 ps           23.4 ps
Port register skew    10.9 ps           10.4 ps
Idle, 10% load power  0.237, 1.30 mW    0.236, 1.30 mW
====================  ================  ==============

A second whole sign-off run of the same layout, with ``--record``, passed
and wrote the new figures into ``runs/signoff.csv``, so that a rebuild of
this tile passes its record::

  SIGNOFF PASS nsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Every view of the tile carries ``max_transition : 320`` on its 60 input pins
and buses, and both tile scan chains shift (1,657 and 1,656 flops). The make
stopped on the tile's sign-off failure, with the core placed, so no core
stage after placement ran in that make.

The core was then taken through global routing on that tile
(``make core-grt`` in the same clone), beside the tile's second sign-off
run. Synthesis to placement took 22 minutes, the tree 18 and global route
3. With the tiles' input slew limit, repair before the tree fixed 40 slew
violations (72 buffers), and global route found 6 where ``core_signoff_6``
had 43. Hold repair after the tree, however, put in far more buffers:

====================================  ====================  ====================
After the tree (core)                 ``core_signoff_6``    This run
====================================  ====================  ====================
Hold endpoints below the margin       857                   698
Worst and total hold before repair    -84.2 ps, -10,465 ps  -84.7 ps, -19,871 ps
Hold buffers inserted                 1,490                 2,560
Setup at global route (core_clk, SS)  +4.7 ps               +1.4 ps
====================================  ====================  ====================

Most of the repair is on the SRAMs' address and write-data pins, as
before. Why the total doubled on the new tile was not found. The core was
not routed in this session, so its routing, ECO and sign-off on the new
tile are still to be run.

Not done
--------

- The three routings still take most of the time, and at 14 threads the
  tile's alone took 120 minutes. The cause of their cost per pass was not
  found: neither fewer hold buffers nor cell padding lowered the tile's
  first-pass violations.
- ``make signoff`` has not run to its end. A clean run passes the record
  check only for a layout whose figures an earlier run recorded, so the
  core's figures must be recorded from a build of the same inputs before a
  clean run can pass at the core.
- Nothing here was judged by sign-off at the core.
