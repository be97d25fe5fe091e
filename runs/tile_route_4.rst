Tile with closer M5 pairs, run 4, signed off
============================================

Run ``tile_route_3`` left the tile open on its drop (0.617% against 0.6%)
and on slew (18 pins at SS). A layer-by-layer look at the drop of
``tile_signoff_1``, with each layer's resistance set near zero in turn, put
almost all of it on the M1 and M2 rails between the M5 pairs:

=====================  ==========
Layers without         VDD drop
resistance
=====================  ==========
none                   0.70%
M1 and M2              0.12%
M5 and V5              0.64%
M3, M4 and V2 to V4    0.59%
M6                     0.70%
=====================  ==========

So the pairs moved from 10.8 um to 9.648 um, a multiple of both the M3 and
the M5 track pitches, and six of them are centred in the core. At 5.4 um the
router had never cleared the via stacks. The tile was rebuilt from synthesis
with ``make tile-views`` (8 threads) on commit ``4f73ec3``, and the ECO stage
of commit ``7ac2710`` then ran on the routed layout.

![Tile routed, run tile_route_4](tile_route_4.png)

Detailed routing converged in 63 minutes::

  violations by iteration: 12411 2535 2391 118 18 2 0
  Total wire length = 184967 um.
  Total number of vias = 307066.

The ECO stage found nothing to swap on the extracted layout::

  ECO before: 0 slew and 0 load violations
  worst slack max 18.9
  worst slack min 18.2

The whole sign-off run, recorded with ``--record`` on commit ``1b8e81a``::

  PASS  ir           3 of 3 items passed, drop/VDD 0.44986 % (at most 0.6), 3.15 mV at clkbuf_3_2_0_clk
  PASS  electrical   14 of 14 items passed, worst slew _4189_/A 0.2935 ns (at most 0.32)
  SIGNOFF PASS nsc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

==========================  ==================  ==================
Figure                      tile_signoff_1      tile_route_4
==========================  ==================  ==================
Setup / hold (ps)           +16.4 / +18.7       +18.3 / +18.2
Slew pins over, SS / FF     20 / 28             0 / 0
VDD / VSS drop              0.698% / --         0.450% / 0.418%
Full-load power             6.04 mW             6.03 mW
Port register skew          10.0 ps             10.9 ps
Insertion at SS, skew       364 ps, 18.8 ps     362 ps, 21.2 ps
Clock pin slew at TT        --                  20.1 ps
Standard cells              25,602              25,620
Utilization                 64%                 64%
SLVT share                  24.6%               24.5%
Wire length                 183,803 um          184,967 um
==========================  ==================  ==================

The slew misses went away with the layout. The flow had already repaired
with 20% margin in run 3, and this run's routing left no net over the limit,
so the ECO had nothing to do. The same ECO on the layout of ``tile_route_2``
had cut the flow's view from 48 slew violations to 15, and the 15 left there
were scan-enable pins behind an SLVT BUFx24, which no swap can speed up.
Nothing in this run went unchecked by sign-off. The project's own checks of
the tile (scan shift, flat timing with the core) are recorded with the core in ``runs/core_signoff_2.rst``.
