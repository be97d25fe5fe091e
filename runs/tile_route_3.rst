Tile with centred M5 pairs and a slew margin, run 3
===================================================

Run ``tile_signoff_1`` left the tile open on its VDD drop (0.698% against
0.6%, at the east edge) and on slew (20 pins at SS and 28 at FF). This run
rebuilt the tile from synthesis in a separate build folder (8 threads, flow
of commit ``047d3ee``, whose grid comment ``9660f39`` follows) with
two changes:

- The M5 pairs are centred in the core (offset 4.752 um), so that no cell
  lies more than 5.4 um from a pair. Before, the first pair sat 0.3 um from
  the west side and the easternmost cells were 9.5 um from one.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% in every repair, since the flow's
  parasitics give the vias no resistance and read the long nets' slew low.

It routed clean in 98 minutes (violations by iteration 12404 2298 2270 68
11 9 9 0), beside the core's route on the same cores. Only ``slack``, ``electrical``,
``power``, ``ir`` and ``routing`` were run, with ``--only``, on its final
layout::

  PASS  slack        30 of 30 items passed, 87 s
  FAIL  electrical   11 of 13 items passed, 87 s
        fail slew/func/SS: 18 pins over; worst _4778_/C 0.3496 ns (at most 0.32), _4777_/Y 0.3417 ns (at most 0.32)
  PASS  routing      6 of 6 items passed, 139 s
  PASS  power        3 of 3 items passed, 483 s
  FAIL  ir           1 of 2 items passed, 531 s
        fail drop/VDD: 0.617 % (at most 0.6), 4.32 mV at clkbuf_3_4_0_clk (11.826, 77.49)

==========================  ==================  ==================
Figure                      tile_signoff_1      tile_route_3
==========================  ==================  ==================
Setup / hold (ps)           +16.4 / +18.7       +16.7 / +18.5
Slew pins over, SS / FF     20 / 28             18 / 0
VDD drop at full load       0.698% (east edge)  0.617% (clock buffer
                                                at x = 11.8 um)
Full-load power             6.04 mW             6.00 mW
Wire length                 183,803 um          185,230 um
==========================  ==================  ==================

Both misses shrank and neither closed. The worst drop is no longer at an
edge but under a clock buffer between pairs, so the rail itself now sets
it, and a pitch of 10.8 um is too wide for the 0.6% share. The slew margin
cleared FF but not SS, since a 20% margin on estimates without via
resistance is still short on the longest nets. The next attempts are a
denser M5 pitch with the via stacks kept off the M3 tracks that the router
needs, and repair with the vias' resistance set in the flow itself.

The core has not been rebuilt on this tile. Its sign-off (``core_signoff_1``)
rests on the tile of ``tile_route_2``, while ``make`` now builds this one.
