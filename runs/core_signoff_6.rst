Core with the last round of flavour swaps, run 6
=================================================

This is the core of ``rebuild_1`` carried through its ECO stage, final
stage, views and sign-off. The build started with an empty ``build/`` on
this machine at ``f99850c`` (``runs/rebuild_1.rst``), reached the core's
detailed routing in one session, and was resumed with ``make core-views``
(8 threads) at the ECO stage, which the machine's stop had cut off. Every
stage ran on committed files of ``f99850c``; later commits change only
records and documents. Against ``core_signoff_5`` the flow differs only by
the ECO's last round of swaps.

![Core routed, run core_signoff_6](core_route_6.png)

ECO
---

The first two steps repeated run 5 exactly::

  ECO before: 28 slew and 0 load violations
  [INFO FLW-0944] ECO: 15 drivers swapped for slew and load.
  [INFO FLW-0946] ECO: 71 cells swapped for hold.
  ECO after: 17 slew and 0 load violations
  ECO before: setup 18.955059819770902, hold -5.031530767706214, 17 slew and 0 load violations
  [INFO FLW-0951] ECO: 270 cells added, 18 resized, 540 nets changed.
  violations by iteration: 7288 864 591 19 4 4 0

The ECO's detailed routing took 1 h 56 min here. The last round then read
the extraction of the new wires and found the 3 slew pins that sign-off had
reported on run 5::

  worst slack max 31.3
  worst slack min 6.4
  ECO before: 3 slew and 0 load violations
  [INFO FLW-0944] ECO: 3 drivers swapped for slew and load.
  ECO after: 0 slew and 0 load violations

Sign-off
--------

The whole run (``signoff run signoff/nsc_core.toml --record``, 45 minutes)
ends in SIGNOFF PASS with 30 checks passed; ``frozen``, ``antenna``,
``rebuilt`` and ``record`` do not apply. The run started with the pending
row of the core's slew removed. ``drc`` ran the deck on 302 of the die's
1,508 windows, as sign-off samples them. A second draw of 302 windows
(``--only drc --seed 2``, 47 minutes) passed too, with 433,407 markers in
the 19 rules that stock blocks also break, which sign-off does not judge.
The two draws may overlap, so at least 904 windows were in neither.

==========================  ====================  ===========================
Figure                      core_signoff_5        core_signoff_6
==========================  ====================  ===========================
Setup at SS, func           passed, not read      +33.6 ps
Hold, worst corner          passed, not read      +6.4 ps (FF)
Slew at SS, worst pin       351.2 ps (3 over)     316.0 ps (none over)
Clock pin slew at TT        passed, not read      42.8 ps
Port register skew          passed, not read      26.7 ps (SS)
Insertion at SS, skew       not read              681 ps, 119 ps
Drop, VSS and VDD           passed, not read      1.49%, 1.26%
Power at full load          not read              99.3 mW
Wire length, vias           not read              255,306 um, 199,873
Cells, area                 not read              18,850, 2,609 um2
==========================  ====================  ===========================

The worst setup path runs from the ``spike_out_ready`` port into the
spike-out register, and the worst hold path is a scan input inside the fire
arbiter's buffers. The slowest remaining slew is ``registers/_1322_/A1``,
4 ps under the limit.

The idle and 10% runs (``--only power,ir`` with the ``[vars]`` of each run,
``--out`` of their own) give:

=========================  ===========  =========  =========
Run                        Core power   VSS drop   VDD drop
=========================  ===========  =========  =========
``workload`` (full load)   99.3 mW      1.49%      1.26%
``load10``                 97.9 mW      1.49%      1.25%
``idle``                   97.5 mW      1.49%      1.25%
=========================  ===========  =========  =========

Own checks
----------

The project's own checks ran on this layout, those that need sign-off's
netlists and parasitics on the whole run above:

==========================  ======================================  =======
Check                       Result                                  Verdict
==========================  ======================================  =======
``check_scan.py``, tile     2 chains of 1,657 and 1,656             PASS
``check_scan.py``, core     16 chains of 1,822 to 1,825, one of 90  PASS
``check_reset_x.sh``        no control output unknown after reset   PASS
``check_slvt.py``           24.0% of the whole core (core 18.8%)    PASS
``check_gating.py``         98.2%, 28,729 of 29,263 flops           PASS
``check_macro_enable.py``   12 runs, no miss, no constant enable    PASS
``check_clock_levels.tcl``  spread 743.3 ps at SS, 485.6 ps at FF   PASS
``check_power_ratio.py``    idle 8.8%, 10% load 24.5% of 54.72 mW   PASS
``flat_timing.sh``          setup +6.3 ps (SS), hold +2.5 ps (FF)   PASS
==========================  ======================================  =======

Flat timing reads both netlists with each tile's own parasitics::

  mode   corner check    WNS (ps)       TNS (ps)   into tiles out of tiles
  func   SS  setup         6.3            0.0         11.1        120.3
  func   SS  hold         20.3            0.0         70.8         39.5
  func   FF  hold          2.5            0.0          6.1          2.5
  shift  SS  setup      6229.4            0.0       9188.1         none
  shift  SS  hold         30.1            0.0        113.4         none
  shift  FF  hold         10.4            0.0         31.8         none

The worst setup path flat is the one that sign-off reports worst, from the
``spike_out_ready`` port into ``spike_out/spike_out_data[6]``, at +6.3 ps
flat against +33.6 ps in sign-off. It lies in the core's own logic and
starts at an input, whose delay the SDC references to the mean clock
arrival of the design's registers. Flat, those registers include the
tiles', whose clock arrives later (750.3 ps mean at SS over all registers,
against 704.3 ps over the core's own in the clock levels check), so the
reference and every input's arrival move later. That is the likely cause of
the 27 ps; it was reasoned from the SDC and the arrivals, not confirmed on
the flat path report. The shift runs list 48,817 unconstrained endpoints, with
``scan_en`` held at 1, and the script does not judge that count; sign-off's
``constrained`` check passed in both modes.

The power ratios price the standard cells alone at TT, from the bench's
windows on the gate-level netlists of the core and the eight tiles. The
macro column is printed and left out of the shares::

  idle       2730 ns  sequential 0.755  combinational 0.761  clock 3.310  macros 30.380  standard cells 4.820 mW
  load10     3287 ns  sequential 2.650  combinational 2.220  clock 8.580  macros 30.380  standard cells 13.420 mW
  workload   3380 ns  sequential 13.300  combinational 17.600  clock 23.900  macros 30.380  standard cells 54.720 mW
  POWER_RATIO PASS idle 4.820 mW = 8.8% (limit 15%), load10 13.420 mW = 24.5% (limit 30%), full load 54.720 mW, standard cells at TT

The tile clock pins lie within 13.6 ps of each other at SS (397.6 to
411.2 ps), and each tile's registers 334 to 361 ps behind its pin.

Flat figures reviewed
---------------------

The flat and sign-off reports of the ``spike_out_ready`` path were later put
side by side. Sign-off's own timing script, rerun into a scratch folder,
reproduced its reports byte for byte. Every item on the path agreed to
0.1 ps except the register that the input delay counts from::

  sign-off  725.2 ^ sequencer/window_rdata[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
            360.0 1085.2 v input external delay       33.6   slack (MET)
  flat      752.6 ^ g_tile[4].tile/g_neuron[21].neuron/sweeping$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            360.0 1112.6 v input external delay        6.3   slack (MET)

Sign-off takes the mean arrival over the core's own 2,669 registers, since
the tiles and SRAMs are macros there. The flat script took it over all
29,179 registers and so judged a spike-out budget 27.4 ps tighter than the
signed-off one. Sign-off's figure is right. The flat script now holds the
clock pins inside the tiles and on the SRAMs at 0 while the SDC is read,
checks that its reference registers are sign-off's, and gives +33.6 ps on
that path (``bd8bb4a``).

The 48,817 unconstrained endpoints in shift were tile SI pins (26,484),
tile D pins (19,832), core SI pins (2,245) and the crossbar SRAM's
``wd_in`` (256), all behind clock gates. The kit's ICG Liberty disables the
gate's rising arc once ``scan_en`` holds it open, so no gated register saw
a clock. Sign-off times with mended copies of those libraries, and the flat
script now reads them. The count is 0 in both modes and corners, and the
script fails on any unconstrained endpoint (a scratch shift SDC without the
core's port delays gave 65 and ``FLAT_TIMING FAIL``).

The corrected script also judges the slew limit at every pin. On this
layout it fails::

  func   SS  setup        11.1            0.0         11.1        120.3
  func   FF  hold          2.5            0.0          6.1          2.5
  func SS: 97 pins over the slew limit, worst 791.53 at g_tile[0].tile/hold3160/A
  FLAT_TIMING FAIL setup WNS 11.1 ps (func) at SS, hold WNS 2.5 ps (func, FF) (limit 0 ps)

The 97 pins are inside the tiles, behind tile inputs that long core nets
drive. Sign-off's own timing shows the same slews at the tile pins, but the
tile's views had no input slew limit, so no check judged them. The views now
carry 320 ps on every input (``33802ca``), and the next core layout's repair
sees them. The flat setup of +11.1 ps is into ``g_tile[7].tile/port_selected[28]``,
behind one of these nets, where sign-off gives +107.5 ps because the view's
setup value can't see a 412 ps transition at the pin.

Core hold at FF is limited by clock skew in both analyses:

- Sign-off, +6.4 ps: ``fire_arbiter/g_buffer[7].g_entry[0].stored[6]`` to
  ``g_entry[1].stored[2]/SI``. The capture clock is 48.8 ps late after
  CRPR, and three hold buffers (39.6 of the path's 67.7 ps) cover it.
- Flat, +2.5 ps: ``g_tile[3].tile/north_fire_neuron[4]`` to
  ``fire_arbiter/g_buffer[3].g_entry[1].stored[4]/D``. The tile register's
  clock is 45.4 ps early after CRPR at FF, since the trees were balanced at
  SS, and the 60 ps path has no hold buffer.

Flat timing gives +6.4 ps on sign-off's worst path too. Sign-off gives
+12.8 ps on the flat worst path, since the tile's fast view has a clock to
output 10.2 ps later than the gates. That difference was read from the
numbers and not traced in the view writer.

Tile power by run
-----------------

Sign-off takes a hardened block's power from a sign-off report of that
block. Every core run found the tile's full-load report, so each tile
counted at 6.03 mW at idle and at 10% load too. The tile macro now names
its report (``report = "$tile_report"``, ``655c719``), and each core run
passes the tile's run of the same window. The tile's run must include
``lvs``, since sign-off takes a block's power only from a run that has read
its GDS (a run without it counted the tiles at 0 mW, with only a note).
Both core runs were made again on this layout with ``--only power,ir``:

=========  =================  ==========  ==========  ==========
Run        Tiles counted at   Power       VSS drop    VDD drop
=========  =================  ==========  ==========  ==========
idle       0.2367 mW each     51.16 mW    1.4741%     1.2436%
load10     1.298 mW each      60.07 mW    1.4776%     1.2471%
=========  =================  ==========  ==========  ==========

They gave 97.50 and 97.93 mW before. The drop hardly moves, because its
worst point is beside a scheduler SRAM, whose power is a fixed estimate.

Not done
--------

``make signoff`` did not run as one invocation. Its stages ran from an
empty ``build/`` at ``f99850c`` in three ``make`` runs over two sessions,
the last of them resumed at the ECO stage after the machine's stop.
