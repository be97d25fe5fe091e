Core routed and signed off, run 1
=================================

The core was rebuilt from synthesis on the tile views of run
``tile_route_2`` (written with the vias' resistance) and taken through its
clock tree, routing, GDS and views with ``make core-views`` (8 threads) on
commit ``841d6c4``'s flow with the views script of ``999b664``. The whole
``signoff run signoff/nsc_core.toml --record`` then took 30 minutes, 28 of
them in the DRC deck.

![Core routed, run core_signoff_1](core_route_2.png)

The tiles appear as their abstracts in the picture.

Clock tree and routing
----------------------

The balance step hung the core's tree from the tile tree's centre buffer::

  [INFO FLW-0934] The core's tree starts from tile_clock__clock, 236.8 ps after the port.
  [INFO FLW-0933] Core flops 733.4 ps, tile pins 393.5 ps, tile insertion 314.3 ps: gap 25.6 ps.

Every chain now ends on a north-spine flop at the west end. Detailed routing
converged in 7 iterations and 47 minutes::

  violations by iteration: 8213 1097 713 33 4 4 0
  [INFO DRT-0267] cpu time = 04:49:14, elapsed time = 00:47:07, memory = 15904.75 (MB), peak = 18805.52 (MB)

==========================  ===============  ===============  ===============
Figure                      Tree             Global route     Sign-off
==========================  ===============  ===============  ===============
WNS at SS (ps)              -0.5             -48.8            -57.3
                                             (scan_out[14])   (scan_out[15])
Hold (ps)                   +9.2             +1.8             -9.1 at FF
Mean arrival SS / FF (ps)   730 / 484        842 / 582        --
Standard cells              17,873           18,977           --
Overflow                    --               0                --
Router violations, DRC      --               --               0, 0
Wire length                 --               --               267,824 um
==========================  ===============  ===============  ===============

Sign-off
--------

::

  SIGNOFF FAIL nsc_core (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, ir, slack, clocks, electrical; open: levels

Passed, among others: bench and gatesim on the final netlist, coverage,
mutants (the two survivors are those of ``mutants_2``), faults (7 of 7),
routing, DRC (128,887 markers in 18 rules that stock blocks break too, not
judged), LVS traced to the cells' and macros' pins, grid and placement.

The misses, each now a row in ``signoff/pending``:

- ``structure``: ``spike_out_data[15:14]`` constant and
  ``spike_in_data[15:14]`` and ``ahb_htrans[0]`` unread, as the interface
  specifies. They are now listed under ``[[allow]]``.
- ``crossings``: the AHB handshake's 86 crossings had no ``[[crossing]]``
  entry. Synchroniser, qualified and reset entries now cover them, and
  ``--only structure,crossings`` passes.
- ``equiv:macros``: the sixteen tile scan inputs differ from the
  synthesized netlist, since the layout feeds them from core flops.
  ``[[inserted]]`` names only ports (``g_tile*/scan_in*`` was refused as
  matching no port), so this is listed as the tool's limit. The scan shift
  check covers these inputs.
- ``rtl``: 82 registers of the RTL, the fire arbiter's counts among them,
  have no partner in the netlist, so 262 next states and the tiles'
  ``south_type`` inputs stay unproved. The cause is not found yet. The
  final netlist equals the synthesized one in ``equiv``, and every bench run
  passes on it in ``gatesim``.
- ``slack``: setup -8.9 ps from ``g_tile[0].tile/north_read_valid`` to
  ``sequencer/window_rdata[6]``, -57.3 ps from the west-end flop
  ``sequencer/window_rdata[2]`` to ``scan_out[15]`` in the functional mode,
  so the west-end flop did not shorten that port path enough, and hold
  -9.1 ps at FF on 20 scan inputs in the crossbar.
- ``clocks``: port register skew up to 100 ps against 45 ps, with
  ``fire_arbiter/fire_ready[0]`` at 803 ps against a mean of 714 ps at SS,
  and clock slew 169 ps against 60 ps on 10 clock pins at TT.
- ``electrical``: 91 pins at SS up to 462 ps against the 320 ps slew limit,
  the same cause as the tile's (the flow's extraction and estimates give the
  vias no resistance).
- ``ir``: at first the bump map's source points lay beside the M9 straps,
  because pdngen centres the first strap of each pair on the offset and that
  strap is VSS. With the points moved onto the straps (``--only power,ir``)::

    fail drop/VSS: 5.9504 % (at most 1.8), 41.7 mV at g_sched[1].sched_ram/macro (126.868, 29.04)
    fail drop/VDD: 5.0109 % (at most 1.8), 35.1 mV at g_sched[3].sched_ram/macro (169.636, 29.04)

  at 99.3 mW, of which the tiles (6.04 mW each, from the tile's own run) and
  the SRAMs (by their Liberty and the specification's figures, so an
  estimate) take 94.7 mW. The worst points are the scheduler macros, whose
  supply pins on M4 reach the grid only through the M5 straps over them.
- ``levels``: the tile's run is OPEN.

Not done yet: a core built with a slew margin, a grid over the scheduler
macros that holds the drop, and an ECO stage for the last misses.

Run 2, recorded
---------------

With the crossings and unused pins listed, the bump sources on the straps
and every remaining miss in ``signoff/pending``, the whole run was repeated
with ``--record`` on commit ``003c27d``::

  SIGNOFF OPEN nsc_core (not signed off): 23 passed; open: equiv, rtl, ir, slack, clocks, electrical, levels

Coverage of the core's RTL is 99.3% of lines and 98.8% of branches, and the
draws caught 30 of 30 and 18 of 20 mutants.

Own checks on this layout
-------------------------

=====================  ======================================================
Check                  Result
=====================  ======================================================
``check-power-ratio``  PASS: idle 4.82 mW = 8.8% (limit 15%), load10
                       13.52 mW = 24.7% (limit 30%), full load 54.82 mW,
                       standard cells of the core and all eight tiles at TT,
                       from a gate-level run of the bench's windows
``check-flat-timing``  FAIL: setup -60.7 ps at SS (func), hold -33.3 ps at FF
                       (func, ``spike_out/tail[0]`` from its port), shift
                       +6,106 ps setup and -3.3 ps hold at FF
``check-clock-levels`` PASS: registers of both levels arrive over 765 ps at
                       SS and 577 ps at FF (fab_clk's registers included);
                       tile utilization 63.1%
``check-slvt``         PASS: 24.0% of the whole core
``check-macro-enable`` PASS: 12 runs, no enable outside a read or write, no
                       enable pin constant
=====================  ======================================================

The flat run counts port budgets from the mean arrival over both levels'
registers, unlike either level's own sign-off, which is why its hold misses
on ``spike_out`` port inputs do not appear at the core. The clock-levels
check also shows that after routing the tile pins of tiles 0 to 3 arrive at
about 460 ps and those of tiles 4 to 7 at about 350 ps at SS, so the two
halves of the tile tree drifted 110 ps apart between the tree step and the
final layout. Their registers arrive at 810 and 700 ps against the core's
mean of 738 ps. This is the first thing to mend in the next core run, with
the port register skew.

Power and drop by run
---------------------

``signoff run signoff/nsc_core.toml --only power,ir`` with the run and
window of each case (``-D load_run``, ``load_start``, ``load_end``), on the
layout of run 2:

===========  ==================  ==========  ===========  ===========
Run          Window (ns)         Power       Drop on VSS  Drop on VDD
===========  ==================  ==========  ===========  ===========
workload     81,589 to 84,969    99.34 mW    5.95%        5.01%
load10       26,657 to 29,944    98.01 mW    5.93%        4.98%
idle         12,567 to 15,297    97.58 mW    5.93%        4.97%
===========  ==================  ==========  ===========  ===========

At the core, each tile counts with the 6.04 mW of its own full-load run and
each SRAM with its Liberty and the specification's figure, whatever the
window, so these three differ only by the core's own cells. The shares of
the power targets come from ``check-power-ratio`` above, which prices every
standard cell of both levels in each window.
