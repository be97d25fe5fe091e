Runs
====

Each row is a flow run that decided something. Slack is setup at SS in the
functional mode with placement parasitics and ideal clocks, unless the stage
says otherwise. Hold is the worst at FF before the clock tree, so it is not
yet repaired. Records of the runs follow the table.

================  =======  ==========  =======  ======  =========  ========  =====  ============  =======
Run               Commit   Stage       WNS ps   TNS ps  Hold ps    Overflow  DRC    Area um2      Cells
================  =======  ==========  =======  ======  =========  ========  =====  ============  =======
tile_place_1      c269663  3_place     +172.3   0       -0.1       not run   not    3,218 (57%)   22,658
                                                                             run
core_place_1      c269663  3_place     +60.3    0       -9.6       not run   not    54,270 (39%)  15,712
                                                                             run
tile_grt_1        bcc812a  5_1_grt     +0.2     0       +19.9      0         not    3,668 (65%)   26,887
                                                                             run
core_cts_1        6badb89  5_1_grt     -59.2    -238.1  +9.1       0         not    54,598 (39%)  18,794
                                                                             run
tile_route_2      d3f098c  5_1_grt     +1.2     0       +20.0      0         not    3,576 (64%)   25,602
                                                                             run
tile_signoff_1    999b664  6_final     +16.4    0       +18.7      0         0      3,541 (64%)   25,602
core_signoff_1    003c27d  6_final     -57.3    -94.4   -9.1       0         0      2,604 (39%)   18,977
tile_route_3      047d3ee  6_final     +16.7    0       +18.5      0         not    --            --
                                                                             run
tile_route_4      1b8e81a  6_final     +18.3    0       +18.2      0         0      3,543 (64%)   25,620
core_signoff_2    b624c34  6_final     +37.8    0       -5.9       0         0      2,578 (39%)   18,478
core_grt_2        eb3a6cf  5_1_grt     -44.5    -212.5  -119.1     0         not    --            19,754
                                                                             run
core_signoff_3    b24bb09  6_final     -166.5   -216.3  +4.8       0         0      2,591 (39%)   18,613
core_signoff_4    80520a6  6_final     -71.3    -71.3   -52.7      0         0      2,601 (39%)   18,616
core_signoff_5    2b04d17  5_1_grt     +4.7     0       +9.8       0         not    --            18,580
                                                                             run
rebuild_1         f99850c  6_final     +18.3    0       +18.2      0         0      3,543 (64%)   25,620
core_signoff_6    f99850c  6_final     +33.6    0       +6.4       0         0      2,609 (39%)   18,850
clean_1           33802ca  6_final     +12.6    0       +11.6      0         0      3,447 (62%)   24,312
tile_dens_1       33802ca  5_1_grt     +3.4     0       +15.0      0         not    3,490 (62%)   --
                                                                             run
core_leaf_1       33802ca  5_1_grt     +2.0     0       +10.0      0         not    --            --
                                                                             run
core_signoff_7    33802ca  6_final     +32.0    0       +8.7       0         0      2,681 (39%)   19,892
rebuild_2         8c7bc89  6_final     +12.6    0       +11.6      0         0      3,447 (62%)   24,312
core_signoff_8    c2fa18d  6_final     +15.8    0       +2.8       0         0      2,682 (39%)   19,855
core_signoff_9    59e8cdd  6_final     +26.5    0       +1.5       0         0      2,630 (39%)   19,023
core_signoff_10   0964986  6_final     +15.4    0       +2.7       0         0      2,632 (39%)   19,030
release_1_tile    f695d9a  6_final     +12.6    0       +11.6      0         0      3,447 (62%)   24,312
release_1_core    f695d9a  6_final     +15.4    0       +2.7       0         0      2,632 (39%)   19,030
================  =======  ==========  =======  ======  =========  ========  =====  ============  =======

Records:

- ``tile_sizing.rst``: the neuron count chosen at first synthesis.
- ``tile_place_1.rst``: the tile synthesized, floorplanned and placed.
- ``core_place_1.rst``: the core placed with eight tile abstracts.
- ``tile_grt_1.rst``: the tile's scan chains, clock tree and global route;
  from this row on, slack is with propagated clocks and hold is repaired.
- ``mutants_1.rst``: the first mutant runs and the bench changes that
  followed.
- ``core_cts_1.rst``: the core's clock tree across levels and its global
  route, on the tile's global-route views (a trial).
- ``tile_route_2.rst``: the tile routed to GDS with its M5 pairs at 10.8 um
  and its chains ordered by clock group.
- ``tile_signoff_1.rst``: the tile's whole sign-off runs; from this row on,
  slack and hold are sign-off's, with extracted parasitics.
- ``mutants_2.rst``: the complemented loads that catch every stored neuron
  bit, and later the tile's own bench with its root gate assertion, which
  catches both tile survivors.
- ``core_signoff_1.rst``: the core routed on the tile of ``tile_route_2``,
  its two whole sign-off runs and the own checks on it.
- ``tile_route_3.rst``: the tile with centred M5 pairs and a slew margin,
  judged with ``--only`` on slack, slew, power, drop and routing.
- ``tile_route_4.rst``: the tile with six M5 pairs at 9.648 um and the
  ECO stage; its whole sign-off run passes.
- ``core_grid_1.rst``: the core's grid against the drop, candidates drawn
  on the layout of ``core_signoff_1`` (a trial).
- ``core_signoff_2.rst``: the core on the signed-off tile and the dense grid,
  its whole sign-off runs and the own checks on it.
- ``core_signoff_3.rst``: the tree stage whose port register loop diverged
  (``core_grt_2``, stopped at detailed routing), then the core on the
  sequencer without merged registers, with a port register loop that no
  longer loads upper nets, and the first round of the metal-level ECO.
- ``core_signoff_4.rst``: the second ECO round, its whole sign-off run and
  the own checks on it.
- ``core_signoff_5.rst``: the tile channels closed on M2 and M3, far
  registers handled in the tree stage, and the readback gate opened from the
  sequencer's state; its sign-off run was cut off, with 3 slew pins seen
  open (the row gives global route, the last stage whose figures were read
  in full).
- ``rebuild_1.rst``: a clean rebuild on a replaced machine; the tile (the
  row) came out as ``tile_route_4`` figure for figure and passed its whole
  sign-off run again, and the core matched ``core_signoff_5`` up to global
  routing.
- ``core_signoff_6.rst``: the core of that rebuild through the ECO's last
  round of swaps, signed off (SIGNOFF PASS), with the own checks on it.
  Its record also holds the later review of its flat figures and the idle
  and 10% load runs made again with each tile at its own run's power.
- ``runtime_1.rst``: where a clean build's time goes, the tile's hold
  margin on scan inputs, three trials that were dropped (global-route layer
  adjustments, sparse M1 to M2 vias, an incremental ECO routing), and the
  clean ``make signoff`` run that followed; ``clean_1`` is the tile of that
  run, which holds the tile's record.
- ``runtime_2.rst``: the routing of only the changed nets in the core's
  ECO, an even tile placement (``tile_dens_1``) and SRAM clock leaves chosen
  by arrival (``core_leaf_1``), each a trial that was dropped; where the
  router's time goes; the cause of the core's extra hold buffers; and what a
  clean run takes at present.
- ``core_signoff_7.rst``: the core of the clean run, built on ``clean_1``
  to the end and signed off (SIGNOFF PASS), with the own checks on it.
- ``core_signoff_8.rst``: both levels from an empty build on a faster
  machine; the tile (``rebuild_2``) came out as ``clean_1`` and passed, and
  the core, on the mended sequencer and the views with each level's own
  OCV, failed sign-off's port skew and clock pin slew and the own macro
  enable check, whose causes it gives.
- ``core_signoff_9.rst``: the core on the fixes of run 8; port skew at TT
  and FF and two slew pins fail sign-off, and flat timing agrees with
  sign-off at every corner.
- ``core_signoff_10.rst``: the routing of run 9 through the ECO that
  balances the port registers on the extracted wires and routes again until
  nothing is over sign-off's limits; signed off (SIGNOFF PASS), with the own
  checks on it.
- ``release_1.rst``: release 1.0, one ``make signoff`` from a clean
  checkout of ``f695d9a`` in 3 hours 56 minutes; both levels SIGNOFF PASS,
  every own check passes, and both final databases are those of
  ``clean_1`` and ``core_signoff_10``, byte for byte.

The core's area is its standard cells alone; its utilization of 39% counts
the tiles and SRAMs too. Its TNS adds sign-off's totals over the failing
register and output endpoints of the functional mode at SS.
