Tile sign-off, run 1
====================

The first whole ``signoff run signoff/nsc_tile.toml`` ran on the layout of
run ``tile_route_2`` (commit ``6badb89`` for the configuration, the tile
built from ``d3f098c``), before any ECO. It took about 7 minutes::

  SIGNOFF FAIL nsc_tile (not signed off): 26 passed; failed: electrical, record

=====================  ==================================================
Figure                 Run 1
=====================  ==================================================
Setup slack            +16.4 ps at SS (func), +6.33 ns in shift
Hold slack             +18.7 ps at FF, +46.9 ps at SS
Clock arrival          364 ps at SS, 205 ps at FF; skew 18.8 ps
Port register skew     10.0 ps
Cells                  25,602 placed, 21,975 logic
Utilization            63.7%
Wire length            183,803 um, 305,934 vias
Router violations      0; DRC 0 (10,491 stock markers not judged)
Power, whole workload  0.51 mW (the run is mostly table loading)
Drop, whole workload   0.48% of VDD
Coverage, mutants      99.2% lines, 97.6% branches; 96.7% and 95.0%
=====================  ==================================================

The misses:

- ``electrical``: 20 pins at SS and 28 at FF over the 320 ps slew limit,
  the worst 346 ps at ``_5034_/A1``. Most are scan enable inputs of
  neurons 0, 1, 19, 22 and 31 and the D pins of weight bit 5. The flow's
  own timer never saw them. Its extraction gives the vias no resistance,
  since the technology LEF has none, and with two corners loaded
  ``extract_parasitics`` left the timer's nets almost bare (7.6 ps on
  ``_5034_/A1`` against sign-off's 346 ps). Once the extracted SPEF was read
  back into each corner, the flow saw the same 346 ps.
- ``record``: ``runs/signoff.csv`` had no row yet.

Power and drop were then taken over the workload's fully loaded ticks
(``[power]`` ``from_ns`` and ``to_ns`` on the bench's own marks, 81,589 to
84,969 ns) with ``--only power,ir``::

  PASS  power        3 of 3 items passed, 333 s
  FAIL  ir           1 of 2 items passed, 364 s
        fail drop/VDD: 0.69829 % (at most 0.6), 4.89 mV at clkbuf_leaf_2_clk_regs (51.138, 102.33)

The tile draws 6.04 mW there. The worst point lies at the tile's east edge.
The M5 pairs start 0.3 um from the core's west side at a 10.8 um pitch, so
the easternmost cells are about 9.5 um from a pair while the rest are at
most 5.4 um from one, and the rail drop grows with the square of that
distance.

What followed:

- An ECO on the routed tile (``repair_design`` with the vias' resistance
  and the extracted SPEF read back into each corner, only new and resized
  cells free to move, incremental global routing, then detailed routing)
  found 7 nets and put in 6 buffers. Its detailed routing then reported
  441,661 violations halfway through its first iteration, since it was
  routing every net again over the wires that were already there. It was
  stopped, and the ECO stage was taken out of the flow until it is redone
  with the global route's guides loaded. The slew misses stay open.
- The views script now gives the vias their resistance and reads the
  extracted SPEF back, so the timing models come from the parasitics that
  sign-off reads. Whether the earlier views, written with one corner loaded,
  had bare nets too was not checked.
- The next tile run keeps a 20% margin on slew and load in every repair and
  centres the M5 pairs (offset 4.752 um, at most 4.9 um from an edge).

Run 2, recorded
---------------

The same layout was run whole again with ``--record`` on commit ``999b664``,
after the views were rewritten, with the two misses in ``signoff/pending``::

  OPEN  ir           1 of 2 items passed, 562 s
  SIGNOFF OPEN nsc_tile (not signed off): 25 passed; open: ir, electrical

Over the full-load window the tile draws 6.04 mW (2.51 mW of it in the
clock network), and the figures of run 1 stand: setup +16.4 ps, hold
+18.7 ps, port register skew 10.0 ps, clock latency 364 ps at SS with 18.8 ps
of skew. ``runs/signoff.csv`` holds the recorded figures.
