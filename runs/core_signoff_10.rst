Core ECO on the routing of run 9, run 10
========================================

This is the core of ``core_signoff_9`` taken again from its routed
database (``5_3_fillcell.odb``) through the ECO stage of ``005d493``, in the
same clone, on the tile of record. Only the ECO's scripts changed, so every
stage before it stood. The bench check of ``0964986`` was in the clone for
the sign-off run.

.. image:: core_route_10.png
   :alt: Core routed, run core_signoff_10

Causes
------

Run 9 failed sign-off on two counts, both traced here on its own
extraction at SS, TT and FF.

- Port skew. The port registers of the north spine (``spike_out`` and
  ``fire_arbiter/fire_ready[0]``) all hang on one branch that crosses the
  tile row on a 112 um wire on M5 and then fans out over 171 um of M4 and M5
  to fourteen leaf buffers. On the extracted wires they lay 36 to 41 ps
  after the mean at SS, against 19 ps in the tree stage's placement
  estimate, and 43 to 51 ps after it at FF, where the cells are faster and
  the wires are not. The tree stage balances port registers in that
  estimate and at SS only, so nothing saw either shift.
- Slew. The ECO's last round only swaps flavours, and two drivers over the
  limit were already BUFx2 in SLVT.

::

  port register                     SS (ps)  TT (ps)  FF (ps)   leaf
  fire_arbiter/fire_ready[0]        +40.2    +46.5    +50.8     clkbuf_leaf_14 (BUFx12 SL)
  spike_out/spike_out_data[18]      +41.1    +45.1    +47.2     clkbuf_leaf_16 (BUFx12 L)
  spike_out/spike_out_data[0]       +36.9    +41.1    +43.4     clkbuf_leaf_24 (BUFx12 L)

Fix
---

- ``eco_route.tcl`` reads the port registers' offsets from the mean on the
  extracted wires, at SS and FF together. For a register more than 10 ps
  inside the 45.5 ps limit's edge it speeds up the buffers above it, from
  the leaf upward, to SLVT and then to BUFx16f and BUFx24, keeping each swap
  only if the largest offset falls by 1 ps.
- Its exit test is now sign-off's limits (no slew or load miss, setup and
  hold at 0, port offsets inside the limit), not the repair margins.
- The Makefile repeats the routing round, then extraction and swaps, until
  that test passes, at most three times.

Flow
----

The ECO took 73 minutes with two routings, then the final stage and the
views 4 minutes. Its lines::

  ECO before: setup -13.9 ps, hold -9.9 ps, 51 slew pins; 34 after the swaps
  round 1: FLW-0953 ECO: 88 port registers, at most 49.4 ps from the mean (limit 45.5 ps).
           FLW-0955 ECO: 8 clock buffers sped up; port registers at most 35.4 ps from the mean.
           FLW-0951 ECO: 125 cells added, 12 resized, 248 nets changed.
           routing 7368, 1016, 660, 11, 2, 2, 0 violations
           swaps: 3 slew pins, then 1 (registers/_1266_/A behind BUFx2_ASAP7_75t_SL)
  round 2: FLW-0953 ECO: 88 port registers, at most 36.3 ps from the mean (limit 45.5 ps).
           FLW-0951 ECO: 12 cells added, 1 resized, 24 nets changed.
           routing 7457, 1101, 667, 22, 4, 4, 0 violations
           swaps: 0 slew pins, setup +15.4 ps, hold +9.5 ps
  round 3: FLW-0950 ECO: no cell added, the layout stays as routed.

Round 1 swapped the leaf of ``fire_ready[0]`` to BUFx16f and its four
upper buffers to BUFx12 and then BUFx16f in SLVT. The largest offset held
at 35 to 36 ps through both routings.

Sign-off
--------

The first sign-off run failed only because the two rows of
``signoff/pending`` had nothing left under them::

  FAIL  electrical   13 of 14 items passed, 55 s
        fail pending/slew/*/SS: nothing fails under the pending row nsc_core:electrical:slew/*/SS: remove the row
  FAIL  clocks       16 of 17 items passed, 105 s
        fail pending/port_skew/func/*/core_clk: nothing fails under the pending row nsc_core:clocks:port_skew/func/*/core_clk: remove the row
  SIGNOFF FAIL nsc_core (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt

With the rows removed, the whole run was repeated with ``--record``, which
wrote the figures below to ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       9 of 9 items passed
  SIGNOFF PASS nsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks, the load runs and the power table read the first run's
folder, whose netlists and parasitics are those of the same layout; the
power table was made again once the passing run's folder had taken its
place. Mutant 112 of run 9 is now caught by the bench's read data check,
which leaves mutant 99 (``update_valid`` stuck at 1 in tile 0) as the one
survivor of the control draw.

=====================  ===================  ===================
Figure                 ``core_signoff_9``   This run
=====================  ===================  ===================
Setup at SS            +26.5 ps             +15.4 ps
Hold at SS             +19.3 ps             +16.8 ps
Hold at FF             +1.5 ps              +2.7 ps
Port skew, SS          41.1 ps              23.0 ps
Port skew, TT          46.5 ps              25.5 ps
Port skew, FF          50.8 ps              35.4 ps
Clock pin slew, TT     43.5 ps              43.5 ps
Slew, worst pin        320.7 ps             303.2 ps
Power                  99.4 mW              99.4 mW
Drop (VSS, VDD)        1.49%, 1.26%         1.49%, 1.26%
Cell area              2,629.7 um2          2,632.1 um2
Wire                   256,050 um           256,104 um
Mutants, control       18 of 20             19 of 20
=====================  ===================  ===================

Flat timing and own checks
--------------------------

Flat timing agrees with sign-off at every corner::

  mode   corner check    WNS (ps)       TNS (ps)   into tiles out of tiles
  func   SS  setup        15.4            0.0        113.6        129.9
  func   SS  hold         16.8            0.0         99.1         74.3
  func   FF  hold          2.7            0.0         28.1          9.6
  FLAT_TIMING PASS setup WNS 15.4 ps (func) at SS, hold WNS 2.7 ps (func, FF) (limit 0 ps)

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Floorplan (placed, final)   PASS, 0 items failed on both
SLVT share                  PASS, 25.2% (tile 25.9%, core 18.0%)
Clock levels                PASS, 707.8 ps spread at SS, 474.4 ps at FF
Macro enables               PASS, 12 runs, no miss, no enable pin constant
Scan shift                  PASS, all 19 chains (tile 1,657 and 1,656; core 16 of 1,823 to 1,825 and one of 90)
Power ratio                 PASS, idle 5.02 mW (9.1%), 10% load 13.62 mW (24.8%) of 54.92 mW
Power table                 PASS, idle 9.4%, 10% load 26.2% of 53.01 mW, drop of both levels 1.72% (VDD), 1.91% (VSS) (``power_table_10.rst``)
Flat timing                 PASS (above)
==========================  ==========================================================

The placement is that of run 9, so the gating share (98.2%) stands from
it. The core's scan simulation first ran beside the sign-off runs at a
lower priority and stopped at its own one-hour time-out, which counts as a
failure. Run again alone, it took 48 minutes and passed.
