Release 1.0, one make signoff from a clean checkout, run release_1
==================================================================

We ran ``make signoff`` once, from a fresh clone of ``f695d9a`` with an
empty ``build/``, at the flow's pinned 14 threads on this machine's 15
cores. It built both levels to GDS and their views, ran sign-off on both
levels, the idle and 10% load runs, the power table and every own check,
and exited with status 0 after 3 hours 56 minutes. Nothing failed and
nothing was restarted. This commit is release 1.0.

.. image:: core_route_10.png
   :alt: Core routed, run release_1 (the same picture as core_signoff_10)

The picture that ``make core-route-picture`` draws from this run's final
database is the same file, byte for byte, as the one of
``core_signoff_10`` above, so it is not committed twice.

Same layouts as the runs of record
----------------------------------

The tile of ``clean_1`` and the core of ``core_signoff_10`` were each made
in several ``make`` runs, the core by restarting its ECO stage on an older
routing. This run made both again in one invocation, and they came out the
same:

====================================  ==========================================
File                                  Against ``clean_1`` and ``core_signoff_10``
====================================  ==========================================
tile and core ``6_final.odb``         the same, byte for byte
core ``5_3_fillcell.odb`` (routed)    the same, byte for byte
tile views (Liberty fast, LEF)        the same, byte for byte
tile and core ``6_final.gds``         same size; only the date fields of the
                                      library and structure records differ
====================================  ==========================================

The routing passes gave the same violation counts as before: the tile
12,545, 2,428, 2,190, 166, 5, 5, 0; the core 7,353, 802, 536, 26, 5, 5,
0; the ECO's two routings 7,368 to 0 and 7,457 to 0, and its third round
found nothing to mend::

  [INFO FLW-0953] ECO: 88 port registers, at most 49.4 ps from the mean (limit 45.5 ps).
  [INFO FLW-0955] ECO: 8 clock buffers sped up; port registers at most 35.4 ps from the mean.
  [INFO FLW-0951] ECO: 125 cells added, 12 resized, 248 nets changed.
  [INFO FLW-0953] ECO: 88 port registers, at most 36.3 ps from the mean (limit 45.5 ps).
  [INFO FLW-0951] ECO: 12 cells added, 1 resized, 24 nets changed.
  [INFO FLW-0953] ECO: 88 port registers, at most 35.4 ps from the mean (limit 45.5 ps).
  [INFO FLW-0950] ECO: no cell added, the layout stays as routed.

Stage times
-----------

From ``scripts/stage_times.py`` on this run's ``build/``:

==========================  =======  ===========================================
Stage                       Minutes  Note
==========================  =======  ===========================================
Tile, synthesis to final    55       routing 44
Tile views                  2
Tile sign-off               13       beside the core's flow, with the load runs
Core, synthesis to GRT      14
Core routing                35
Core ECO                    78       two routings and three rounds of swaps
Core final and views        4
Core sign-off               24       beside the load runs and the scan shift
Core scan shift             51       the last job to end
==========================  =======  ===========================================

The last sign-off result came 3 hours 35 minutes after the start, and the
core's scan shift simulation ended 21 minutes later. Three sign-off runs
with ``--release`` (the tile and the core of the runs of record, and this
run's tile) ran beside the flow at ``nice -n 19``, so the times are a
little longer than on an idle machine.

Results
-------

::

  SIGNOFF PASS nsc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS nsc_core: 31 passed; not applicable: frozen, antenna, rebuilt
  FLAT_TIMING PASS setup WNS 15.4 ps (func) at SS, hold WNS 2.7 ps (func, FF) (limit 0 ps)
  SLVT_SHARE PASS 25.2% of the whole core, tile 25.9%, core 18.0% (limit 28%)
  MACRO_ENABLE PASS 12 runs, 0 failures, 0 of 10 macro enable pins constant in the netlist
  CLOCK_LEVELS PASS arrival spread over all registers 707.8 ps at SS, 474.4 ps at FF, tile utilization 61.4% (planned 58%, no bound)
  POWER_RATIO PASS idle 5.020 mW = 9.1% (limit 15%), load10 13.620 mW = 24.8% (limit 30%), full load 54.920 mW, standard cells at TT
  POWER_TABLE PASS idle 9.4%, load10 26.2% of 53.01 mW (whole core), full-load drop tile+core VDD 1.720%, VSS 1.913%
  PASS gating: 28729 of 29264 flops behind a clock gate, 98.2%, limit 90%
  PASS check_floorplan core: 0 items failed        (placed and final)
  RESET_X PASS: no control output unknown after reset, spike_in_ready high after the slot clear
  SCAN PASS                                         (tile, and core with all 17 chains)

Sign-off's ``record`` check held both levels' figures to the recorded
ones within 2% (22 items at the tile, 23 at the core). The figures are
those of the runs of record:

=====================  ===================  ===================
Figure                 Tile                 Core
=====================  ===================  ===================
Setup at SS            +12.6 ps             +15.4 ps
Hold at SS             +38.1 ps             +16.8 ps
Hold at FF             +11.6 ps             +2.7 ps
Power, full load       6.02 mW              99.4 mW
Drop (worst rail)      0.457%               1.49%
Cells                  24,312               19,030
Cell area              3,447.2 um2          2,632.1 um2
Router violations      0                    0
Mutants, control       20 of 20             19 of 20
=====================  ===================  ===================

Release bars
------------

``signoff run --release`` passed on this run's build at both levels::

  SIGNOFF PASS nsc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS nsc_core: 31 passed; not applicable: frozen, antenna, rebuilt

The core's release run took 27 minutes on its own after ``make signoff``
had ended. The same bars had passed before on the tile and core of
``clean_1`` and ``core_signoff_10``.

What this run did not change
----------------------------

The open items of the README stand as they were. Core mutant 99 still
survives the core's draw, sign-off's hold at SS on paths out of the tiles
is still optimistic (flat timing passes them), the core's output ports
still have no SDC slew limit, and the ECO's first round still prints a
bogus setup figure after ``STA-1010``.
