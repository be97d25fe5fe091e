Core on the fixes of run 8, run 9
=================================

This is the core built from ``59e8cdd`` on the tile of ``core_signoff_8``
(the tile of record), in a clone whose tile stages were carried over from
that run. The commit adds to the sequencer's mend that a slot read during
the post-reset clear leaves the macros idle, moves a port register that the
tree stage leaves over 40 ps from the mean beside the leaf nearest the mean,
and swaps the driver of any register clock pin over 60 ps at SS to a faster
flavour in the ECO. The RTL change moved the placement, so this core is not
the core of run 8 with three fixes on it.

.. image:: core_route_9.png
   :alt: Core routed, run core_signoff_9

Flow
----

The tile's ECO stage ran again, since its script changed, and swapped no
clock driver, so its database and views stayed as they were. The core's
stages took about as long as in run 8: synthesis to global route 16
minutes, routing 35, the ECO 39 with every net routed again, final stage
and views 4, and the sign-off run 27. A CI run went beside the ECO. The
core's whole flow and sign-off took two hours. Their figures::

  FLW-0936 Port registers round 0: 29.7 ps from the mean at most; 16 moved, 3 delayed.
  RSZ-0032 Inserted 902 hold buffers.                 (tree stage; 1,329 in run 8)
  global route: setup +2.1 ps, hold +9.7 ps, no overflow
  routing: 7353, 802, 536, 26, 5, 5, 0 violations
  ECO before: setup -13.9 ps, hold -9.9 ps, 51 slew pins; 34 after the swaps
  FLW-0951 ECO: 130 cells added, 7 resized, 258 nets changed.
  ECO routing: 7452, 999, 596, 11, 3, 3, 0 violations
  last round: setup +26.5 ps, hold +7.8 ps, 2 slew pins left on BUFx2_ASAP7_75t_SL drivers

The new tree-stage step did not act here, because no port register was
over 40 ps from the mean in the stage's estimate, and the ECO found no
register clock pin over 60 ps at SS. The core's fast view moved 166
clock-to-output tables by -13.6 to -4.3 ps.

Sign-off
--------

::

  FAIL  electrical   11 of 13 items passed, 57 s
        fail slew/func/SS: 2 pins over; worst registers/_1266_/A 0.3207 ns (at most 0.32), registers/_1285_/A1 0.3206 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed, 121 s
        fail port_skew/func/TT/core_clk: 0.046537 ns (at most 0.04545), fire_arbiter/fire_ready[0]$_SDFF_PP0_/CLK at 0.5495, mean 0.503; 1 of 86 port registers over
        fail port_skew/func/FF/core_clk: 0.050772 ns (at most 0.04545), fire_arbiter/fire_ready[0]$_SDFF_PP0_/CLK at 0.4651, mean 0.4143; 17 of 86 port registers over

::

  SIGNOFF FAIL nsc_core (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt

Everything else passed, the record check too. The tile's sign-off run in
the same clone passed again (29 passed).

=====================  ===================  ===================  ===================
Figure                 ``core_signoff_7``   ``core_signoff_8``   This run
=====================  ===================  ===================  ===================
Setup at SS            +32.0 ps             +15.8 ps             +26.5 ps
Hold at FF             +8.7 ps              +2.8 ps              +1.5 ps
Hold at SS             +16.3 ps             +21.1 ps             +19.3 ps
Port skew, SS          23.8 ps              112.8 ps             41.1 ps
Port skew, FF          passed               108.6 ps             50.8 ps
Clock pin slew, TT     43.8 ps              60.5 ps              43.5 ps
Slew, worst pin        303.0 ps             317.7 ps             320.7 ps
Power                  99.3 mW              99.4 mW              99.4 mW
Drop (VSS)             1.49%                1.49%                1.49%
Cell area              2,680.7 um2          2,681.6 um2          2,629.7 um2
Wire                   257,903 um           257,644 um           256,050 um
Mutants, control       19 of 20             19 of 20             18 of 20
=====================  ===================  ===================  ===================

The new survivor, mutant 112, holds ``ahb_slave.request_write`` at 0 in the
logic of ``ahb_hrdata``. It was not looked into.

Causes
------

- Slew. The ECO's last round left the same two pins that it reported
  (``registers/place3084`` and ``place3159``, BUFx2 in the SLVT flavour
  already), 0.7 and 0.6 ps over 320 ps. The last round can only swap
  flavours, and a miss after it has no further repair.
- Port skew. The tree stage balances the port registers at SS in its own
  estimate, to within 15 ps of the mean where it can. At SS the routed
  ``fire_ready[0]`` lies within the window, but at TT and FF it and 16
  other port registers lie over 45 ps from the mean. Why the spread grows
  at the faster corners was not traced. The clock pin slew at TT passed.

Flat timing and own checks
--------------------------

Flat timing again agrees with sign-off at every corner::

  mode   corner check    WNS (ps)       TNS (ps)   into tiles out of tiles
  func   SS  setup        26.5            0.0         99.2        129.1
  func   SS  hold         19.3            0.0        111.9         76.8
  func   FF  hold          1.5            0.0         32.8         11.2

It fails only on the same two slew pins as sign-off (320.72 ps at
``registers/_1266_/A``). The ``scan_out`` ports of run 8 are under the
limit on this routing.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Floorplan (placed, final)   PASS, 0 items failed on both
Gating                      PASS, 98.2% (28,729 of 29,264)
SLVT share                  PASS, 25.2% (tile 25.9%, core 18.0%)
Clock levels                PASS, 723.1 ps spread at SS, 488.1 ps at FF
Macro enables               PASS, 12 runs, no miss, no enable pin constant
Power ratio                 PASS, idle 4.92 mW (9.0%), 10% load 13.62 mW (24.8%) of 54.82 mW
Reset four-state            PASS
Flat timing                 FAIL, 2 pins over 320 ps (above)
==========================  ==========================================================

The core's scan shift simulation on this run had not finished when this
was written (it passed on run 8, whose chains are stitched by the same
scripts), and the power table stops at the failed core report. The load
runs of the core were still running.
