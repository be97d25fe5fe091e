Core on the tile of the clean run, run 7
========================================

This is the core of the clean run at ``33802ca`` (``runtime_1.rst``),
carried on in the same clone from global route through detailed routing,
its ECO stage, the final stage and the views, and then signed off with
``--record``. Every stage ran on the committed files of ``33802ca`` at 14
threads, on the tile that the same clone built and recorded. The core's
flow is that of ``core_signoff_6``. What differs is the tile (fewer hold
buffers on its scan inputs, and a 320 ps slew limit on every input of its
views).

![Core routed, run core_signoff_7](core_route_7.png)

Stage times
-----------

The routing ran beside the trials of ``runtime_2.rst`` (up to 8 more
threads) for about half of its time, and the ECO stage beside the SRAM leaf
trial (6, then 4 threads) for about half an hour. Synthesis to global route
ran in the earlier session, beside the tile's second sign-off run.

==========================  ===========  ====================================
Core stage                  Minutes      Note
==========================  ===========  ====================================
Synthesis                   4            after the tile's views
Floorplan                   4
Placement                   14
Tree and scan               18           2,560 hold buffers
Global route                4
Detailed route, fill        100          8 passes, beside trials
ECO, three steps            96           every net routed again, 88 minutes
Final report and GDS        3
Views                       3
Sign-off, whole run         53           drc 48 of it
==========================  ===========  ====================================

Routing
-------

Both routings needed eight passes, and both spent most of their time in the
first three::

  first routing   7862 (31:16)  896 (31:13)  606 (16:33)  20 (10:01)  6  1  1  0
  ECO routing     7756 (21:38)  959 (28:53)  565 (15:47)  23 (9:20)   2  2  0

The first pass's violations were mostly on M2, as on the tile::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0    394      0     77      0     63      0      5
  Metal Spacing        4    208      0    414      0    171      0     24
  Recheck              7   1320      0   1009      0    397      0     57
  Short                0    675     21    156      5    122      2     14
  eolKeepOut           0   1971      0    245      0    224      0     21

ECO
---

The flavour swaps left no slew or load miss and no setup miss, but hold at
+0.3 ps, under the stage's 10 ps margin, so the stage added cells and routed
every net again::

  ECO before: 3 slew and 0 load violations
  worst slack min -8.0
  [INFO FLW-0944] ECO: 3 drivers swapped for slew and load.
  [INFO FLW-0946] ECO: 3 cells swapped for hold.
  ECO before: setup 29.372615568362633, hold 0.32956970617687326, 0 slew and 0 load violations
  [INFO RSZ-0038] Inserted 45 buffers in 51 nets.
  [INFO RSZ-0032] Inserted 25 hold buffers.
  [INFO FLW-0951] ECO: 85 cells added, 0 resized, 170 nets changed.

The worst hold endpoints were scan inputs in the core (``fire_ready[7]``
at +0.3 ps, ``access_rdata[29]`` at +4.2 ps) and a scheduler SRAM address pin
(+9.4 ps). The margin exists because flat timing read core hold about 4 ps
worse than sign-off on ``core_signoff_6``. After the new routing, the last
round of swaps read setup +32.0 ps and hold +7.5 ps, with one slew pin,
which it mended::

  ECO before: 1 slew and 0 load violations
  [INFO FLW-0944] ECO: 1 drivers swapped for slew and load.
  ECO after: 0 slew and 0 load violations

Sign-off
--------

The whole run (``signoff run signoff/nsc_core.toml --record``, 53 minutes,
with the idle and 10% load runs and the own checks beside it) ends in
SIGNOFF PASS with 30 checks passed; ``frozen``, ``antenna``, ``rebuilt``
and ``record`` do not apply::

  SIGNOFF PASS nsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, record

``drc`` ran the deck on 302 of the die's 1,508 windows, as sign-off samples
them; the other windows were not checked in this run.

==========================  ====================  ====================
Figure                      ``core_signoff_6``    ``core_signoff_7``
==========================  ====================  ====================
Setup at SS, func           +33.6 ps              +32.0 ps
Hold at SS                  +20.3 ps              +16.3 ps
Hold at FF                  +6.4 ps               +8.7 ps
Slew, worst pin             316.0 ps              303.0 ps (none over)
Clock pin slew at TT        42.8 ps               43.8 ps
Port register skew (SS)     26.7 ps               23.8 ps
Insertion at SS, skew       681 ps, 119 ps        667 ps, 118 ps
Drop, VSS and VDD           1.49%, 1.26%          1.49%, 1.26%
Power at full load          99.3 mW               99.3 mW
Standard-cell area          2,608.9 um2           2,680.7 um2
Placed cells                18,850                19,892
Wire length                 255,306 um            257,903 um
Mutants, control mutants    100%, 95%             100%, 95%
==========================  ====================  ====================

The tiles under both cores passed their own whole runs, so ``levels``
passes. The recorded core figures in ``runs/signoff.csv`` are now this
run's.

Own checks
----------

The own checks ran in the same clone on this pair, beside the sign-off run
once its timing was written. The core's scan flush (an Icarus simulation of
the whole final netlist, about an hour on ``core_signoff_6``) was started at
05:59 and had not ended when this record was written, so its verdict is not
here; its netlist trace found the 17 chains at their expected lengths. The
four-state reset simulation runs on the RTL and passed in ``make test``.

==========================  ===========================================================  =======
Check                       Result                                                       Verdict
==========================  ===========================================================  =======
``check_slvt.py``           25.1% of the whole core (tile 25.9%, core 17.8%)             PASS
``check_macro_enable.py``   12 runs, no miss, no enable pin constant                     PASS
``flat_timing.sh``          setup +32.0 ps (SS), hold +0.2 ps (FF), 1 pin over 320 ps    FAIL
``check_clock_levels.tcl``  spread 709.3 ps (SS), 455.3 ps (FF), tile utilization 61.4%  PASS
``check_power_ratio.py``    idle 8.8%, 10% load 24.7% of 54.72 mW                        PASS
``check_gating.py``         28,729 of 29,263 flops behind a gate, 98.2%                  PASS
``power_table.py``          idle 9.2%, 10% load 26.0%, drop of both levels 1.911%        PASS
``check_scan.py``, tile     chains of 1,657 and 1,656 flops shift                        PASS
``check_scan.py``, core     17 chains traced, shift simulation not finished              not run
==========================  ===========================================================  =======

Flat timing found none of the 97 pins inside the tiles that it found over
320 ps on ``core_signoff_6``, since the tile's views now give every input a
320 ps limit that the core's repair sees. It found one port instead::

  FLAT func SS setup wns 32.0 tns 0.0 into_tiles 117.6 out_of_tiles 152.0
  FLAT func SS hold wns 16.3 tns 0.0 into_tiles 80.0 out_of_tiles 40.7
  FLAT func SS slew_violations 1 worst 333.10 at scan_out[11]
  FLAT func FF hold wns 0.2 tns 0.0 into_tiles 9.8 out_of_tiles 0.2
  FLAT_TIMING FAIL setup WNS 32.0 ps (func) at SS, hold WNS 0.2 ps (func, FF) (limit 0 ps)

Sign-off's slew check read no pin over the limit (worst 303.0 ps at
``registers/_1329_/A1``), and why it does not report the port was not
found. Flat hold at FF is +0.2 ps on paths out of the tiles, against +8.7 ps
in sign-off, so the flat margin is small. Both stay open in
``signoff/pending`` under ``flat_timing``.

The power table (``runs/power_table_7.rst``) is the first made from the six
runs of one pair of layouts: the tile's full-load, idle and 10% load runs of
the clean run, and the core's three runs here, each taking its tiles' power
from the tile's run of the same window.
