Both levels from an empty build, mended sequencer and views, run 8
==================================================================

This machine came up with an empty ``build/``, so both levels were built
again in one clone at 14 threads. The tile was built from ``8c7bc89``,
whose tile inputs are those of every later commit here, and the core from
``c2fa18d``, which mends the sequencer's slot read during the post-reset
clear, writes the views with each level's own OCV and runs the core's
floorplan check in ``make signoff``. The views were written again with the
new script before the core started. The core's sign-off run failed on its
clock check, and the own checks found unused scheduler reads, so this run
ends in the fixes of ``59e8cdd`` (``core_signoff_9.rst``).

.. image:: core_route_8.png
   :alt: Core routed, run core_signoff_8

Stage times
-----------

This machine routes about 2.5 times as fast as the one of
``runtime_2.rst``, with the same results at the same thread count: the
tile's routing passes gave 12,545, 2,428, 2,190, 166, 5, 5 and 0
violations, as in the clean run at ``33802ca``. From ``scripts/stage_times.py``:

==========================  =======  ===================================
Stage                       Minutes  Note
==========================  =======  ===================================
Tile, synthesis to final    57       routing 46
Tile views                  2        written again with the new script
Tile sign-off               12       beside the core's flow
Core, synthesis to GRT      17       tree stage 2.5
Core routing                31       7 passes, 8,155 violations first
Core ECO                    38       every net routed again
Core final and views        5
Core sign-off               24       drc 22 of it
==========================  =======  ===================================

The last sign-off result came 3 hours 5 minutes after the tile's start, so
a clean ``make signoff`` now fits well inside the specification's five
hours on this machine.

The tile
--------

The tile came out as the tile of record figure for figure (setup +12.6 ps,
hold +11.6 ps at FF, 6.02 mW, drop 0.457%), and its whole sign-off run
passed with its record::

  SIGNOFF PASS nsc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Views
-----

``write_timing_model`` sets the derates aside, and writes every
clock-to-output arc from the late analysis. The new view writer measures
each input's setup and hold margins with the derates in force and, in the
fast view, moves the clock-to-output tables to the early analysis. Against
the views written by the old script from the same database:

=================  ===========================  ===============================
View               Setup and hold arcs (ps)     Clock-to-output tables (ps)
=================  ===========================  ===============================
Tile, fast         +12.3 to +16.0               -16.8 to -9.3 (96 tables)
Tile, typical      +15.7 to +20.7               unchanged
Tile, slow         +21.8 to +29.3               unchanged
Core, fast         180 arcs measured again      -13.4 to -5.6 (166 tables)
=================  ===========================  ===============================

The core's own hand-off views had the same loss, 5.6 to 13.4 ps on its
``core_clk`` outputs at FF. At SS the tile's outputs spread by 18.9 to
37.8 ps between the early and the late analysis, which the slow view
keeps out of hold at the core (see Gayal-NSC integration notes, Views).

The core
--------

The tree stage put in 1,329 hold buffers (2,560 in ``core_signoff_7``).
Global route gave setup +9.4 ps and hold +9.5 ps with no overflow. After
routing, the flavour swaps left 15 slew pins and hold at -5.8 ps, so the
ECO added 286 cells and routed every net again (8,583 violations first,
then 1,032, 714, 20, 1, 1 and 0). Its last round left setup +15.8 ps and
hold +5.3 ps.

The whole sign-off run, against the records of ``core_signoff_7``::

  FAIL  clocks       11 of 16 items passed, 141 s
        fail port_skew/func/SS/core_clk: 0.11283 ns (at most 0.04545), fire_arbiter/fire_ready[0]$_SDFF_PP0_/CLK at 0.8148, mean 0.7019; 2 of 85 port registers over
        fail slew/func/TT: 60.456 ps (at most 60), sequencer/window_rdata[4]$_SDFF_PP0_/CLK; 2 of 2760 pins over
        fail port_skew/func/TT/core_clk: 0.10949 ns (at most 0.04545), fire_arbiter/fire_ready[0]$_SDFF_PP0_/CLK at 0.6457, mean 0.5362; 37 of 85 port registers over
        fail port_skew/func/FF/core_clk: 0.10856 ns (at most 0.04545), fire_arbiter/fire_ready[0]$_SDFF_PP0_/CLK at 0.5485, mean 0.44; 38 of 85 port registers over
  SIGNOFF FAIL nsc_core (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, rebuilt

The record check passed (setup +15.8 ps against +32.0, hold +2.8 ps
against +8.7, both within 2% of the period).

=====================  ===================  ======================
Figure                 ``core_signoff_7``   This run
=====================  ===================  ======================
Setup at SS            +32.0 ps             +15.8 ps
Hold at FF             +8.7 ps              +2.8 ps
Hold at SS             +16.3 ps             +21.1 ps
Port skew (SS)         23.8 ps              112.8 ps (fails)
Clock pin slew at TT   43.8 ps              60.5 ps (fails)
Power                  99.3 mW              99.4 mW
Drop (VSS)             1.49%                1.49%
Cell area              2,680.7 um2          2,681.6 um2
Wire                   257,903 um           257,644 um
=====================  ===================  ======================

Flat timing, hierarchy and hold
-------------------------------

Flat timing (every tile as gates with its own parasitics) and sign-off (the
tiles as their views) now agree::

  mode   corner check    WNS (ps)       TNS (ps)   into tiles out of tiles
  func   SS  setup        15.8            0.0         57.3         29.9
  func   SS  hold         21.1            0.0         96.9         51.3
  func   FF  hold          2.8            0.0         26.2          8.4

Sign-off read setup +15.8 ps at SS, hold +21.1 ps at SS and +2.8 ps at FF.
On ``core_signoff_7`` the two had read +8.7 against +0.2 ps at FF, the
views' late clock-to-output arcs showing the tile-launched paths about 10
ps better than the gates. The check failed only on slew, at 7 pins at SS
(worst 433.4 ps at the ``scan_out[8]`` port), which sign-off's own slew
check (worst 317.7 ps) does not report.

Causes of the failures
----------------------

- Port skew. ``fire_arbiter/fire_ready[0]`` sits 120 um west of the other
  seven ``fire_ready`` registers, on ``clkbuf_leaf_16``, which hangs behind
  two buffers that the tree stage's net repair put on a long net from
  ``clkbuf_2_3_1`` (``wire4045`` and ``max_length4044``). The tree stage's
  steps for late port registers (a better leaf within 20 um, then faster
  drivers) left it 85 ps from the mean in their estimate, and 113 ps once
  routed. The many registers over at TT and FF are the same spread at a
  tighter mean.
- Clock pin slew at TT. The ``window_rdata`` registers of the sequencer's
  read-back clock hang on one net of its gated tree
  (``clknet_2_1_0_sequencer/read_back_clk``), 68.1 ps at SS. The flow times
  only SS and FF.
- Macro enables (own check). The mend still enabled the scheduler macros
  for a read during the clear whose data it then dropped, 3 reads a macro in
  the ``resets`` run and 2 in ``reset_clear``.

The fixes, in ``59e8cdd``: the read enable waits for the clear as well; the
tree stage moves a port register that is still over 40 ps from the mean
beside the leaf driver of its domain nearest the mean (on this placement,
``fire_ready[0]`` beside ``clknet_leaf_5``'s driver, 1.8 ps from it); and
the ECO moves the driver of any register clock pin over 60 ps at SS to a
faster flavour (on this routed database, 68.1 to 64.5 ps at SS).

Own checks on this pair
-----------------------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Floorplan (placed, final)   PASS, 0 items failed on both
Gating                      PASS, 98.2% (28,729 of 29,264)
SLVT share                  PASS, 25.1% (tile 25.9%, core 17.8%)
Clock levels                PASS, 766.7 ps spread at SS, 523.5 ps at FF
Reset four-state            PASS
Scan shift, both levels     PASS, 2 tile chains and 17 core chains (16 of 1,822 to 1,825 flops, one of 90)
Macro enables               FAIL, unused scheduler reads (above)
Power ratio                 PASS, idle 4.92 mW (9.0%), 10% load 13.52 mW (24.6%) of 54.92 mW
Flat timing                 FAIL, 7 pins over 320 ps (above)
==========================  ==========================================================

``make signoff`` left out the checks that wait on a passing core sign-off
(flat timing, clock levels, SLVT, macro enables, power ratio and the power
table), so they were run by hand on the same outputs. The power table
stopped at the core's failed report, as it must.

One log line was not explained: the ECO's first round printed setup at
-1319.4 ps after its setup swaps, next to ``STA-1010`` (no common period
between ``core_clk`` and ``fab_clk``), while the next step read +3.9 ps on
the database that it wrote.
