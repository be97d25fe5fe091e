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
================  =======  ==========  =======  ======  =========  ========  =====  ============  =======

Records:

- ``tile_sizing.rst``: the neuron count chosen at first synthesis.
- ``tile_place_1.rst``: the tile synthesized, floorplanned and placed.
- ``core_place_1.rst``: the core placed with eight tile abstracts.
- ``tile_grt_1.rst``: the tile's scan chains, clock tree and global route;
  from this row on, slack is with propagated clocks and hold is repaired.
- ``mutants_1.rst``: the first mutant runs and the bench changes that
  followed.
