Core after the second ECO round, run 4
======================================

This is the routed layout of ``runs/core_signoff_3.rst`` with the second
metal-level ECO round (``80520a6``) in place of the first. The stage was
rerun from the extraction (``make core-views``, 8 threads).

![Core routed, run core_signoff_4](core_route_4.png)

ECO
---

The round reads placement estimates under the extraction, so that a net
that repair creates gets a wire, moves each buffer or inverter that drives a
pin over the limits up three sizes, gives a register more than 60 um from its
clock driver a buffer halfway, and repairs setup to a 20 ps margin::

  ECO before: setup -91.8, hold -0.0, 9 slew and 0 load violations
  [INFO FLW-0952] ECO: 9 drivers of pins over the slew or load limit upsized.
  [INFO FLW-0953] ECO: 4 far clock pins given a buffer of their own.
  [INFO RSZ-0034] Found 129 slew violations.
  [INFO RSZ-0038] Inserted 41 buffers in 104 nets.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 156 hold buffers.
  [INFO FLW-0951] ECO: 208 cells added, 38 resized, 416 nets changed.
  violations by iteration: 7156 1018 680 44 1 1 0

Before routing, the flow's view of the repaired layout was setup -14.3 ps
and hold +10.0 ps.

Sign-off
--------

The whole run, recorded with ``--record``, with the pending rows of this
run, ends in SIGNOFF OPEN with 27 checks passed; ``slack``, ``clocks`` and
``electrical`` are open. ``rtl`` and ``equiv`` pass, as do ``drc``, ``lvs``,
``routing``, ``grid`` and ``ir``.

=========================  ================  ==================  =================
Figure                     core_signoff_2    ECO round 1         ECO round 2
=========================  ================  ==================  =================
Setup at SS, func          +37.8 ps          -166.5 ps (2 ends)  -71.3 ps (1 end)
Hold at FF                 -5.9 ps (4 ends)  +4.8 ps             -52.7 ps (2 ends)
Slew pins over 320 ps, SS  9, up to 376 ps   28, up to 416.7 ps  8, up to 353.7 ps
Clock pin slew at TT       59.0 ps           150.8 ps            46.8 ps
Port register skew         21.5 ps           41.6 ps             55.2 ps
Insertion at SS, skew      655 ps, 122 ps    670 ps, 140 ps      670 ps, 147 ps
Drop, VSS and VDD          1.49%, 1.26%      1.49%, 1.26%        1.49%, 1.26%
Power at full load         99.2 mW           99.3 mW             99.3 mW
``rtl``, ``equiv``         open, tool row    pass, pass          pass, pass
=========================  ================  ==================  =================

Port register skew is the worst corner's, FF here; at SS it is 51.8 ps.
The idle and 10% runs (``--only power,ir`` with the ``[vars]`` of each run)
give 97.6 mW and 98.0 mW, with 1.49% on VSS and 1.25% on VDD in both.

The setup miss is the same clock gate enable as before, the OR of the eight
tiles' ``north_read_valid`` into ``sequencer/read_back_gate``, whose clock
arrives about 250 ps ahead of the tiles' flops. In ``core_signoff_2`` the
same path met timing by 97 ps in flat timing, with the OR tree's wires short.
Here placement spread it. The ECO's repair took it from -91.8 to -14.3 ps in
the flow's estimate and stopped (RSZ-0062), and sign-off reads -71.3 ps on
the routed result. Registering the OR ahead of the gate, or placing the gate and
its OR tree at the middle of the tile row, would remove the miss, and the
first is an RTL change.

The hold miss was made by the ECO. The two registers of
``sequencer/window_rdata`` that the tree builder had left 113 um from their
leaf driver now have a buffer halfway, which closed their clock slew (150.8
to under 60 ps) but delayed their clock, and the hold repair, with the new
clock wires estimated, did not see the whole shift at their scan inputs.

The port register skew miss is ``fire_arbiter/fire_ready[0]``, which
placement put 75 um west of its leaf driver, with no other ungated leaf
within 80 um. The tree stage had it at 28.8 ps from the mean, with its leaf
driver as an SLVT BUFx16f. After routing it is 51.8 ps.

Own checks
----------

The project's own checks ran on this layout with the scripts of
``80520a6``, those that need sign-off's netlists and parasitics on the whole
run below:

==========================  ======================================  =======
Check                       Result                                  Verdict
==========================  ======================================  =======
``check_scan.py``, core     16 chains of 1,823 to 1,825, one of 90  PASS
``check_slvt.py``           24.0% of the whole core (core 18.0%)    PASS
``check_gating.py``         98.2% of 29,260 flops                   PASS
``check_macro_enable.py``   12 runs, no miss, no constant enable    PASS
``check_clock_levels.tcl``  spread 729.9 ps at SS, 453.0 ps at FF   PASS
``check_power_ratio.py``    idle 8.8%, 10% load 24.7% of 54.82 mW   PASS
``flat_timing.sh``          setup -70.9 ps, hold -52.7 ps (func)    FAIL
==========================  ======================================  =======

Flat timing fails on the core's own two misses, and no other path misses.
Paths into the tiles meet setup by 126.4 ps and hold by 21.3 ps, against
-7.4 ps of setup in ``core_signoff_2``, because the tile clock pins now lie
within 8.8 ps of each other at SS (391.4 to 400.2 ps).

The gating check reads the placed database of this run, which the ECO does
not change in flops. The scan check read the netlist of the ECO's routed
database (``5_route.odb``), to which the final stage adds only fill.

Not done
--------

No third ECO round was run, and the misses above stand in
``signoff/pending``. ``make signoff`` from a clean checkout ran through the
tile (SIGNOFF PASS, ``6_final.odb`` equal byte for byte to this build's),
and was stopped in the core's ECO stage when the ECO script changed.
