Core on the signed-off tile and the dense grid, run 2
=====================================================

The core was rebuilt from synthesis on the views of ``tile_route_4``
(``make core-views``, 8 threads) with the changes that the misses of
``core_signoff_1`` called for:

- the grid of ``runs/core_grid_1.rst`` (H2): 2 um M8 and M9 pairs at
  6.25 um, M7 at 5.4 um and 0.6 um M5 pairs over every SRAM;
- the fire arbiter's pointers and counts in their generate block, so that
  the RTL comparison can pair them;
- in the tree stage, placement's buffers taken off the clock input before
  the core's tree is tapped from the tile tree, registers on branch nets
  moved to leaves, and the 87 registers on port paths brought to within
  14 ps of the mean arrival at SS;
- each chain's tail beside its scan output, with the scan outputs of chains
  0 to 15 on the north spine's west edge, and a buffer of its own at each
  tail;
- 20% slew and load margin in every repair, design repair ahead of timing
  repair in the tree stage, and the ECO stage.

The first attempt, with the scan outputs beside the south spine, ended
global routing with congestion (``runs/core_grid_1.rst``); this run is the
second, on commits ``94a9486`` (flow) and ``fd806c9`` (ECO).

![Core routed, run core_signoff_2](core_route_3.png)

The picture is dominated by the M8 and M9 pairs; the tiles show as their
abstracts.

Stages
------

========================  ==================  ==================
Figure                    tree stage          global route
========================  ==================  ==================
Setup / hold (ps)         +1.4 / +8.9         -8.8 / +9.4
Mean arrival SS / FF      658.9 / 406.4 ps    701.0 / 436.9 ps
Tile clock pins at SS     356.6 to 358.7 ps   385.7 to 390.0 ps
Standard cells            17,889              18,478
========================  ==================  ==================

Global routing needed 4 extra iterations and ended with no overflow.
Detailed routing converged in 38 minutes::

  violations by iteration: 7785 1082 570 16 0
  Total wire length = 265658 um.
  Total number of vias = 198849.

The ECO stage then read the extracted layout::

  ECO before: 38 slew and 0 load violations
  worst slack max 37.8
  worst slack min -13.6
  [INFO FLW-0944] ECO: 36 drivers swapped for slew and load.
  [INFO FLW-0946] ECO: 7 cells swapped for hold.
  ECO after: 9 slew and 0 load violations
  worst slack min -6.5

The 9 slew pins left are driven by SLVT buffers (BUFx2 and BUFx3 in the
register block, BUFx16f at the target table), which no swap speeds up. Its
first version crashed the timer while expanding min path ends, and the hold
step now starts from the report's endpoints.

Sign-off
--------

The whole run on that layout, with the rows of ``signoff/pending`` as they
stood for ``core_signoff_1``, failed only where those rows no longer matched
(``ir``, ``clocks``, ``levels``) and on ``record``; its figures:

=============================  ==================  ==================
Figure                         core_signoff_1      core_signoff_2
=============================  ==================  ==================
Setup at SS, func              -57.3 ps            +37.8 ps
Hold at FF                     -9.1 ps (20 ends)   -5.9 ps (4 ends)
Port register skew             100 ps              21.5 ps
Clock pin slew at TT           169 ps              59.0 ps
Insertion at SS, skew          714 ps, 147 ps      655 ps, 122 ps
Slew pins over 320 ps, SS      91, up to 462 ps    9, up to 376 ps
Drop VSS / VDD                 5.95% / 5.01%       1.49% / 1.26%
Power, full load               99.3 mW             99.2 mW
RTL registers without partner  82                  20
Detailed route                 47 min              38 min
Wire length                    --                  265,658 um
=============================  ==================  ==================

::

  fail hold/func/FF: -0.00588 ns (at least 0), spike_out/spike_out_data[21]$_SDFFE_PP0P_/QN to spike_out/g_queue[1].stored[9]$_DFF_P_/SI; 4 of 6896 endpoints miss
  fail slew/func/SS: 9 pins over; worst target_ram/wire3928/A 0.376 ns (at most 0.32), registers/_1613_/A1 0.3627 ns (at most 0.32)
  fail registers: 12 of 2757 registers' next states differ from the RTL: registers.access_rdata[0], ...
  PASS  drc          3 of 3 items passed, 1831 s

The ``rtl`` check now leaves 20 RTL registers without a partner, the
sequencer's ``south_type`` copies and ``registers.tick_number``, which
synthesis merged into others. The same check passed on the synthesized
netlist, so something between synthesis and the final netlist hides the
merge from it; that is not found yet. The next states of
``registers.access_rdata`` and ``sequencer.pending_slot`` and 14 tile
``south_type`` inputs rest on those registers.

The rows were then brought to this run and the whole run repeated with
``--record`` on commit ``b624c34``::

  SIGNOFF OPEN nsc_core (not signed off): 26 passed; open: equiv, rtl, slack, electrical

Power and drop by run
---------------------

``signoff run signoff/nsc_core.toml --only power,ir`` with the run and window
of each case, on the same layout:

===========  ==================  ==========  ===========  ===========
Run          Window (ns)         Power       Drop on VSS  Drop on VDD
===========  ==================  ==========  ===========  ===========
workload     81,589 to 84,969    99.16 mW    1.49%        1.26%
load10       26,657 to 29,944    97.81 mW    1.49%        1.25%
idle         12,567 to 15,297    97.39 mW    1.48%        1.25%
===========  ==================  ==========  ===========  ===========

Each tile counts with the 6.03 mW of its own full-load run and each SRAM
with its Liberty and the specification's figure, so the core's figure hardly
moves between runs. The drop is worst at the scheduler macros in every run.

Own checks on this layout
-------------------------

=====================  ======================================================
Check                  Result
=====================  ======================================================
``check-scan``         PASS: tile chains of 1,657 and 1,656 flops, core
                       chains 0 to 15 of 1,823 to 1,825 flops and chain 16
                       of 90, each shifted in Icarus
``check-power-ratio``  PASS: idle 4.72 mW = 8.6% (limit 15%), load10
                       13.32 mW = 24.4% (limit 30%), full load 54.62 mW
``check-flat-timing``  FAIL: setup -7.4 ps at SS into the tiles (func),
                       hold -5.9 ps at FF (func); shift +6,237 ps setup,
                       +5.6 ps hold at FF
``check-clock-levels`` PASS: registers of both levels arrive over 690 ps at
                       SS and 468 ps at FF; tile utilization 63.1%
``check-slvt``         PASS: 24.0% of the whole core (tile 24.5%, core
                       17.9%)
``check-macro-enable`` PASS: 12 runs, no enable outside a read or write, no
                       enable pin constant
``check-gating``       PASS: 98.2% of 29,260 flops behind a clock gate
``check-reset-x``      PASS
=====================  ======================================================

The clock-levels check shows the tile pins of tiles 0 to 3 at 383 to 389 ps
and those of tiles 4 to 7 at 349 to 354 ps at SS after routing, against a
spread of 4 ps at global route. Taking placement's buffers off the clock
input cut the drift between the halves from 110 to about 35 ps; what is
left comes from routing and is not yet traced.
