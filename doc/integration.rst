Gayal-NSC integration notes
===========================

Gayal-NSC is one neurosynaptic core of the mesh, a hard block of
511.488 x 287.280 um in ASAP7. It runs on ``core_clk`` at 1.1 GHz, takes
spike packets from the router below it, sends fired spikes to the router
above it, and is configured over an AHB-Lite slave on ``fab_clk`` at
500 MHz. Its 256 neurons sit in eight copies of the tile ``nsc_tile``, a
hard block of 55.188 x 108.000 um placed in one row inside the core. The
ports and registers are specified in Gayal-NSC interface.

These notes cover what the chip must provide to the core, what it can rely
on, and what a user of the tile must know. Every figure names the run it
comes from. The core's figures come from its signed-off layout, run
``core_signoff_6``. The tile's come from run ``tile_route_4``, whose layout
the clean rebuild ``rebuild_1`` reproduced figure for figure. A release run
will replace both. The scripts have changed since these runs (the input
slew limit of the views, the tile's hold margin on scan inputs and the
flow's thread count), so the next ``make`` builds new layouts of both
levels, and those have not been measured yet.

Hand-off views
--------------

``make`` builds both levels from a clean checkout and writes the views of
each level into its own folder. ``make tile-views`` and ``make core-views``
build one level. None of the views is committed.

=================  ==============================================  =============================================
View               Tile                                            Core
=================  ==============================================  =============================================
GDS                ``build/nsc_tile/views/nsc_tile.gds``           ``build/nsc_core/views/nsc_core.gds``
LEF                ``build/nsc_tile/views/nsc_tile.lef``           ``build/nsc_core/views/nsc_core.lef``
Liberty, slow      ``build/nsc_tile/views/nsc_tile_slow.lib``      ``build/nsc_core/views/nsc_core_slow.lib``
Liberty, typical   ``build/nsc_tile/views/nsc_tile_typical.lib``   ``build/nsc_core/views/nsc_core_typical.lib``
Liberty, fast      ``build/nsc_tile/views/nsc_tile_fast.lib``      ``build/nsc_core/views/nsc_core_fast.lib``
netlist            ``build/nsc_tile/views/nsc_tile.v``             ``build/nsc_core/views/nsc_core.v``
SPEF, slow         ``build/nsc_tile/views/nsc_tile_slow.spef``     ``build/nsc_core/views/nsc_core_slow.spef``
SPEF, typical      ``build/nsc_tile/views/nsc_tile_typical.spef``  ``build/nsc_core/views/nsc_core_typical.spef``
SPEF, fast         ``build/nsc_tile/views/nsc_tile_fast.spef``     ``build/nsc_core/views/nsc_core_fast.spef``
SDC, ``func``      ``build/nsc_tile/views/nsc_tile_func.sdc``      ``build/nsc_core/views/nsc_core_func.sdc``
SDC, ``shift``     ``build/nsc_tile/views/nsc_tile_shift.sdc``     ``build/nsc_core/views/nsc_core_shift.sdc``
=================  ==============================================  =============================================

The Liberty views time the ``func`` mode. ``slow`` is SS at 0.63 V and
100 C, ``typical`` is TT at 0.70 V and 25 C, and ``fast`` is FF at 0.77 V
and 0 C. Each is written in a session of its own, so that no view takes
another corner's clock to output, and from the functional SDC without its
``set_driving_cell``, which ``write_timing_model`` would otherwise count
into every arc. Each view carries the clock insertion of its level as
``min_clock_tree_path`` and ``max_clock_tree_path`` (see Clocks).

The setup and hold arcs of every input carry the level's own 5% OCV, since
``write_timing_model`` leaves the derates out and a derate at the level
above never reaches a check arc. The clock-to-output arcs carry no derate,
so the level above applies its own. In the fast view they follow the early
analysis, which hold above needs, and in the slow and typical views the
late analysis, which setup needs. At SS the level above therefore times
hold on a path launched inside a level from its late arrival, which lies
after the gates' early arrival by the spread between the two analyses (the
capacitance ranges of the cell pins). On the tile's outputs that spread is
18.9 to 37.8 ps at SS, so the core's hold figure at SS is optimistic by up
to about 36 ps on paths out of the tiles, and flat timing is the check of
those paths.

Every input of every Liberty view now has a ``max_transition`` of 320 ps,
the limit that the cells inside each level are held to. The views of
``tile_route_4`` and ``core_signoff_6`` were written before that change and
have no input slew limit, which left the slew into the tiles unchecked at
the core (see Open at hand-off).

The other views:

- The three SPEF files of a level are extracted with the same rules,
  because the kit has one extraction model, and they differ only in their
  header.
- The netlist has its scan chains stitched. The core's netlist instantiates
  ``nsc_tile`` and the six SRAM macros as cells, so a flat netlist also
  needs the tile's.
- The tile's LEF has its signal pins on M5 on its south and north edges and
  its supply pins on M6. The core's LEF has its signal pins on M4 on the
  west edge and on M5 on the south and north edges, and gives VDD and VSS
  as its M9 straps.
- The SDC files are the constraints that each level was signed off with.
  Their port delays count from a register clock arrival that the sign-off
  tool measures on the layout (``at_mean_arrival``). A tool that lacks this
  function needs each delay given against the arrivals in Clocks.

``make signoff`` also writes sign-off's results of each level (report,
timing reports, power and drop) to ``build/signoff/nsc_tile`` and
``build/signoff/nsc_core``, the idle and 10% load runs to
``build/signoff_tile_idle``, ``build/signoff_tile_load10``,
``build/signoff_core_idle`` and ``build/signoff_core_load10``, and the table
of all six power runs to ``build/checks/power_table.rst``.

Pins and port timing
--------------------

Every output of the core is driven from a flip-flop, except
``ahb_hreadyout`` and ``ahb_hresp``, which are decoded from flip-flops
through one gate. The router below connects to the south pins and the
router above to the north pins. The AHB interconnect, the clocks, the
resets and the scan controller reach the core from the west. Positions are
those of the LEF of ``core_signoff_6``, measured from the lower left corner.

=====  =============================================  ========================  ============  ==============================
Edge   Ports                                          Layer, span (um)          Clock         External delay in ``func``
=====  =============================================  ========================  ============  ==============================
south  ``spike_in_valid``, ``spike_in_data[15:0]``,   M5, x 81.6 to 189.3       ``core_clk``  410 ps in and out
       ``tick_in``, ``spike_in_ready``
north  ``spike_out_ready``, ``spike_out_valid``,      M5, x 127.9 to 240.2      ``core_clk``  360 ps in and out
       ``spike_out_data[31:0]``
west   ``ahb_*``                                      M4, y 92.8 to 108.6       ``fab_clk``   1,000 ps in, 900 ps out
west   ``core_rst_n``                                 M4, y 98.6                ``core_clk``  272.7 ps, and at most 909 ps
                                                                                              to its synchronizer
west   ``fab_rst_n``                                  M4, y 100.4               ``fab_clk``   600 ps, and at most 2,000 ps
                                                                                              to its synchronizer
west   ``scan_en``, ``scan_in[15:0]``,                M4, y 108.3 to 110.1      ``core_clk``  272.7 ps (30% of the period)
       ``scan_out[15:0]``                             (in), 218.2 to 219.6
                                                      (out)
west   ``scan_in[16]``, ``scan_out[16]``              M4, y 108.3 (in), 80.4    ``fab_clk``   600 ps (30% of the period)
                                                      (out)
west   ``core_clk``, ``fab_clk``                      M4, y 108.5 and 102.4                   clock pins
=====  =============================================  ========================  ============  ==============================

The minimum external delay is 0 ps on every port. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver, and outputs with 5 fF on the links and the
scan outputs and 10 fF on AHB. The reset pins have no hold check, because
each enters a reset synchronizer. In ``shift`` both clocks run at 10 ns,
every port has 3,000 ps in and out (30% of the period) on the clock of its
domain, and each reset pin is bounded to 10 ns.

Each external delay counts from the clock arrival of one register of the
core, the one nearest the mean arrival over the core's own registers. The
tiles and SRAMs are macros at the core and do not count. In
``core_signoff_6`` this register is ``sequencer/window_rdata[21]`` at
681.3 ps at SS and ``sequencer/operation_data[2]`` at 436.2 ps at FF on
``core_clk``, and the ``fab_clk`` reference lies at 79.9 ps at SS and
45.1 ps at FF. The router's registers must therefore be clocked in step
with the core's registers and not with its clock pin. The core's views
carry this as hold times at the pin (the slow view of ``core_signoff_6``
asks 499 to 516 ps of hold on ``spike_in_data``), and the chip's tree must
treat the core's ``core_clk`` pin as a sink with the clock tree path of the
view.

The margins as signed off:

=====  ====================  ============================================================  ==================
Level  Check                 Worst                                                         Run
=====  ====================  ============================================================  ==================
core   setup at SS, func     +33.6 ps, ``spike_out_ready`` into ``spike_out_data[6]``      ``core_signoff_6``
core   hold at SS and FF     +20.3 ps and +6.4 ps                                          ``core_signoff_6``
tile   setup at SS, func     +18.3 ps, ``south_neuron[4]`` into its edge register          ``tile_route_4``
tile   hold at SS and FF     +43.2 ps and +18.2 ps                                         ``tile_route_4``
=====  ====================  ============================================================  ==================

The tile's ports all lie on its south and north edges on M5 (LEF of
``tile_route_4``), and all are timed on ``core_clk``:

=====  ==========================================================  ==============  ====================
Edge   Ports                                                       Span, x (um)    External delay
=====  ==========================================================  ==============  ====================
south  ``south_wake``, ``south_op``, ``south_data``,               15.8 to 47.5    500 ps in
       ``south_type``, ``south_neuron``, ``south_field``,
       ``rst``
south  ``scan_en``, ``scan_in[1:0]``                               0.8 to 1.6      500 ps in
north  ``north_fire_valid``, ``north_fire_neuron``,                19.7 to 53.7    500 ps in and out
       ``north_fire_tick``, ``north_fire_ready`` (in),
       ``north_read_valid``, ``north_read_data``,
       ``north_busy``
north  ``scan_out[1:0]``                                           2.1 to 2.5      500 ps out
=====  ==========================================================  ==============  ====================

These are the ``func`` budgets of the tile's SDC and of its sign-off
configuration, with a minimum of 0 ps, a ``BUFx2_ASAP7_75t_R`` driver and
5 fF on every output. In ``shift`` every port has 3,000 ps. The delays
count from the tile's own mean register arrival (362.2 ps at SS and
202.3 ps at FF in ``tile_route_4``). The core launches the south port from
registers at the crossbar's pins up to 300 um away, about 50 ps of clock to
output and 400 ps of buffered wire at SS, so the tile allows 500 ps and
keeps about 382 ps inside for its edge registers. The clock pin
``core_clk`` is on the south edge at x 47.2 um and presents 11.5 fF in the
slow view of ``tile_route_4``. Every input must stay within 320 ps of slew.

Clocks
------

``core_clk`` and ``fab_clk`` enter on the west edge and are asynchronous to
each other. No clock is divided or generated inside the core. The core
builds its own trees from these pins: a balanced tree to the eight tile
clock pins, the core's register tree hung from the node of that tree that
brings the core's registers level with the tiles' registers at SS, and a
small tree on ``fab_clk`` for the 90 registers of the AHB slave and its
reset synchronizer. In ``shift`` both clock ports run at 10 ns.

Arrival at the register clock pins, counted from the level's own clock pin
and taken midway between early and late as sign-off measures it:

=====  ============  ======  =========  ====================  =======  ========  ==================
Level  Clock         Corner  Registers  Arrival, min to max   Mean     Spread    Run
=====  ============  ======  =========  ====================  =======  ========  ==================
core   ``core_clk``  SS      2,669      599.7 to 718.2 ps     681.3    118.5 ps  ``core_signoff_6``
core   ``core_clk``  FF      2,669      389.6 to 469.0 ps     436.2    79.3 ps   ``core_signoff_6``
core   ``fab_clk``   SS      90         77.6 to 82.3 ps       79.9     4.7 ps    ``core_signoff_6``
core   ``fab_clk``   FF      90         42.8 to 47.5 ps       45.1     4.7 ps    ``core_signoff_6``
tile   ``core_clk``  SS      3,313      351.7 to 372.9 ps     362.2    21.2 ps   ``tile_route_4``
tile   ``core_clk``  FF      3,313      193.3 to 213.2 ps     202.3    19.9 ps   ``tile_route_4``
=====  ============  ======  =========  ====================  =======  ========  ==================

The views give the clock tree path of each clock pin (rising edge, min to
max), as written from the layouts of these runs:

=====  ============  ====================  ====================  ==================
View   Clock         slow                  fast                  Run
=====  ============  ====================  ====================  ==================
tile   ``core_clk``  289.6 to 329.8 ps     170.4 to 198.6 ps     ``tile_route_4``
core   ``core_clk``  580.5 to 776.4 ps     380.1 to 501.2 ps     ``core_signoff_6``
core   ``fab_clk``   55.2 to 63.6 ps       33.4 to 40.0 ps       ``core_signoff_6``
=====  ============  ====================  ====================  ==================

The core's tree stage balanced its registers against the tile pins'
arrival plus 309.7 ps, the middle of the tile's slow range (run
``core_signoff_5``, which ``core_signoff_6`` repeats up to global routing).
``make check-clock-levels`` on ``core_signoff_6`` reads both levels as
gates:

- The eight tile clock pins lie within 13.6 ps of each other at SS, from
  397.6 to 411.2 ps, and each tile's registers lie 334 to 361 ps behind
  its pin.
- The arrival over every register of both levels, the ``fab_clk``
  registers included, spreads over 743.3 ps at SS and 485.6 ps at FF.

Port register skew is 26.7 ps at SS in ``core_signoff_6`` and 10.9 ps in
``tile_route_4``, against 5% of the period (45 ps). Clock pin slew at TT is
at most 42.8 ps in the core and 20.1 ps in the tile, against 60 ps.

The balance between the levels is set at SS. At FF the tiles' insertion
shrinks by another ratio than the core's tree, and hold repair covers the
difference. Hold at FF is the core's smallest margin, +6.4 ps in sign-off
inside the fire arbiter and +2.5 ps in flat timing from a tile into it, and
both are limited by clock skew (Gayal-NSC design review, Review of the
signed-off layouts).

Resets and bring-up
-------------------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the core, so either may be asserted and released at
any time, and the two need no order between them. Each reset must be held
low for at least 32 ``core_clk`` cycles and at least 16 ``fab_clk`` cycles,
with both clocks running (Gayal-NSC interface, Resets). A shorter reset is
not supported, because it does not clear the clock gates or give the other
domain time to withdraw its half of the AHB crossing.

- ``core_rst_n`` alone clears the neurons, types, counters, ``CTRL``, tick
  state and fired vectors, and loses the packets inside the core. The
  crossbar and the target table keep their contents. An AHB access that was
  waiting completes with ERROR, and the tick number must be loaded again.
- ``fab_rst_n`` alone resets the AHB slave. Ticks, spikes and packets go on
  undisturbed.
- Both together do both.

After a core reset ``spike_in_ready`` stays low while the 64 scheduler
slots are cleared, 64 cycles plus the reset synchronizer, and the slave
answers ERROR until up to 8 ``fab_clk`` cycles after ``core_rst_n`` rises.
After a fabric reset the slave answers ERROR at the first two ``fab_clk``
edges after ``fab_rst_n`` rises, either at the third, and serves transfers
from the fourth.

After every core reset the tick number has to be loaded before the core
stores any spike. Until then every spike packet is taken from the link,
dropped and counted in ``DROP_COUNT``. The order is:

1. Load the crossbar, the axon types, the target table and the neurons.
2. Write ``TICK`` with the mesh's next tick number.
3. Wait for that ``tick_in``. It finds ``CTRL.ENABLE`` at 0, so it sets the
   tick number and reads and clears its slot as a skipped tick.
4. Set ``CTRL.ENABLE``.

A core that was reset alone must repeat steps 2 to 4 to rejoin the mesh.
Its crossbar and target table are still loaded.

Tick network
------------

The chip's tick network runs beside the mesh and drives ``tick_in`` on the
south edge. A tick is a one-cycle pulse on ``core_clk``, and pulses must be
at least 16 ``core_clk`` cycles apart. Every core on the mesh must see the
same sequence of ticks, because delivery ticks are numbered modulo 64 and
compared with the core's own tick number.

A processed tick takes at most 300 cycles from its slot read to its last
sweep update (295 in the bench's workload run in ``core_signoff_6``), and a
waiting table access can hold back the next slot read by up to 8 cycles. A
``tick_in`` that arrives while a tick is still pending skips the pending
tick, which is counted in ``SKIP_TICKS``. The tick number keeps following
``tick_in`` in every case.

Spike timing
------------

A target entry's delay is 1 to 31 ticks, and an outgoing packet carries the
tick that swept the neuron plus that delay. With ticks back to back, the
fired neurons of tick *T* drain while tick *T* + 1 starts. A packet with a
delay of 1 that reaches the receiving core after it has read slot *T* + 1
is late and is dropped there, and under full load most of them do.
Software should program delays of 2 or more, which are always delivered as
long as ``tick_in`` comes no faster than a fully loaded tick (288 cycles).
A delay of 0 is never delivered.

A core stores a packet only if its delivery tick lies 1 to 32 ticks after
the newest tick whose slot has been read and cleared. Everything else is
dropped and counted. For the router this means that a packet must arrive
before the receiving core reads the packet's slot. A packet held up in the
mesh past its delivery tick is lost, and shows up only in the receiver's
``DROP_COUNT``.

``spike_in_ready`` can be low for up to four cycles around each slot read.
``spike_out_valid`` holds its packet until the router takes it. If the
north link stalls long enough that both fired vectors of a tile hold
undrained neurons, the next sweep waits, and ticks that arrive meanwhile
are pending or skipped as above.

AHB-Lite
--------

The slave takes word transfers only (``ahb_hsize`` 2 at word-aligned
addresses). Other sizes, unaligned or unmapped addresses, and transfers
while either domain is in reset get the two-cycle ERROR response.

Every transfer inserts wait states while the access crosses into the core
and back. An access to the crossbar command, the axon types or the neurons
also waits for the gap after a tick's last sweep. Under full load that is
at most about one tick, 300 ``core_clk`` cycles (273 ns, about 137
``fab_clk`` cycles), plus the crossing. A north-link stall that makes a
sweep wait adds its own length. The bus master and any watchdog on the
fabric must allow for that many wait states.

Scan
----

There are 17 scan chains, and chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. Each chain holds one clock domain, so none has a lockup
latch. Chains 0 to 15 run on ``core_clk``, and tile *t* carries chains
2\ *t* and 2\ *t* + 1 with the core's own ``core_clk`` registers before
and after it. Chain 16 runs on ``fab_clk`` through the AHB slave. The
figures below are from ``make check-scan`` on the final netlists of
``core_signoff_6`` and ``tile_route_4``, which shifts a random pattern
through every chain. Some stages take their flop's inverted output, and
on a chain marked inverted ``scan_out`` shows the complement of what was
shifted in.

=====  ============  ==========  ======  ==========
Chain  Clock         Through     Flops   Output
=====  ============  ==========  ======  ==========
0      ``core_clk``  tile 0      1,825   inverted
1      ``core_clk``  tile 0      1,823   inverted
2      ``core_clk``  tile 1      1,824   true
3      ``core_clk``  tile 1      1,822   true
4      ``core_clk``  tile 2      1,824   true
5      ``core_clk``  tile 2      1,823   inverted
6      ``core_clk``  tile 3      1,823   inverted
7      ``core_clk``  tile 3      1,823   inverted
8      ``core_clk``  tile 4      1,824   true
9      ``core_clk``  tile 4      1,822   true
10     ``core_clk``  tile 5      1,824   true
11     ``core_clk``  tile 5      1,823   inverted
12     ``core_clk``  tile 6      1,823   inverted
13     ``core_clk``  tile 6      1,823   inverted
14     ``core_clk``  tile 7      1,824   true
15     ``core_clk``  tile 7      1,823   inverted
16     ``fab_clk``   AHB slave   90      true
=====  ============  ==========  ======  ==========

Inside each tile, chain 0 holds 1,657 flops with an inverted output and
chain 1 holds 1,656 with a true one (``tile_route_4``).

The scan inputs lie beside the south spine, ``scan_out[16]`` below them,
and ``scan_out[15:0]`` beside the north spine, where the chains end after
leaving the tiles on their north edges. In ``shift`` ``scan_en`` is held at
1 and both clock ports run at 10 ns, so one load of the longest chain takes
1,825 cycles (18.25 us). Every clock gate has its test enable on
``scan_en``. The AHB crossing keeps its functional paths in ``shift``,
bounded to one shift period in each direction, since the tester may run
the two clocks apart. In ``func`` ``scan_en`` must be held at 0.

Supply and bumps
----------------

The core has no supply pins on its edges. Supply enters from 60 bumps at
50 um pitch over the whole core, 10 columns by 6 rows, with VDD and VSS
alternating in a checkerboard (30 of each). Each pad lands on two M9
straps of its own net, so VDD pads are centred at x = 29.18 + 50\ *i* um
and VSS pads at x = 32.31 + 50\ *i* um, for columns *i* = 0 to 9, in rows
at y = 18.64 + 50\ *j* um for *j* = 0 to 5. The pad at column 0, row 0 is
VDD, and a pad is VDD where *i* + *j* is even. The floorplan script writes
these points to ``signoff/nsc_core_bumps.toml``, which sign-off's drop
analysis reads, and the core's floorplan step fails when the committed
copy differs from the one it writes.

The core's grid has M1 and M2 rails, M5 and M6 straps in the spines, an
M7 mesh over the whole core that takes each tile's M6 supply pins where it
crosses them, and M8 and M9 for supply only, in 2 um pairs at 6.25 um
under the bumps. Wide M5 pairs cover every SRAM. The tile has M1 and M2
rails, six M5 pairs at 9.648 um and M6 straps, which are its supply pins.

The IR budget is 3% at 1.25 times full-load power, from the bumps to the
cells, and the drop in the package up to the bumps is outside it. We give
the tile 0.6% and the core 1.8% at the workload's own power.

=====  ==================  ===================  ========  ========
Level  Run                 Full-load power      VDD drop  VSS drop
=====  ==================  ===================  ========  ========
tile   ``tile_route_4``    6.03 mW              0.450%    0.418%
core   ``core_signoff_6``  99.3 mW, tiles in    1.26%     1.49%
=====  ==================  ===================  ========  ========

Power
-----

Sign-off prices power at TT over the fully loaded ticks of the bench's
workload run (81,589 to 84,969 ns). The core's 99.3 mW in
``core_signoff_6`` is made up as follows:

==================  ========  ===========================================================
Part                Power     Basis
==================  ========  ===========================================================
eight tiles         48.2 mW   6.03 mW each, the tile's own sign-off (``tile_route_4``)
six SRAM macros     46.4 mW   30.4 mW from their Liberty models and the specification's
                              16 mW, a fixed estimate
core's own cells    4.6 mW    sign-off at TT
==================  ========  ===========================================================

Core power at idle and at 10% load takes each tile's power from the
tile's own run of the same window (``make signoff-load``). On the tile of
record the tile draws 0.236 mW at idle and 1.30 mW at 10% load, and on
``core_signoff_10`` the core draws 51.3 mW at idle and 60.2 mW at 10% load
with its tiles and SRAMs (``runs/power_table_10.rst``).

The power targets are judged on standard cells alone. ``make
check-power-ratio`` on ``core_signoff_6`` prices the gate-level netlists of
the core and the eight tiles at TT over the bench's three windows and
gives 54.72 mW at full load, 13.42 mW at 10% load (24.5%) and 4.82 mW at
idle (8.8%).

Figures on the SRAM models
--------------------------

The six SRAM macros (``fakeregfile_64x64``, ``fakeram7_256x256`` and
``fakeram7_256x32``) have one typical Liberty model each. These figures
rest on it:

- Timing. The SDCs of both modes derate the SRAM cells by 10% early and
  late at every corner in place of the missing corners, so every path to or
  from an SRAM pin is an estimate. In ``core_signoff_6`` the worst of them
  are +89.3 ps of setup at SS from a scheduler macro's read data, +91.1 ps
  of setup at SS into a scheduler macro's write data, and +7.4 ps of hold
  at FF into the crossbar's write data (``wd_in[255]``), next to the core's
  worst hold of +6.4 ps.
- Power. Each macro counts with the power of its Liberty model (30.4 mW for
  the six at TT, which hardly changes between windows) plus the
  specification's 9 mW for the crossbar, 1.5 mW for each scheduler macro
  and 1 mW for the target table. This fixed 46.4 mW is part of every core power figure and of the
  core's drop in ``core_signoff_6``.

The standard-cell shares of the power targets leave the macros out and do
not rest on the models.

Open at hand-off
----------------

- Slew into the tiles. Sign-off reads each tile through its view, and the
  views of ``tile_route_4`` had no slew limit on their inputs, so neither
  the core's repair nor sign-off saw the nets into the tiles. Read as
  gates, ``core_signoff_6`` has 97 pins inside the tiles over 320 ps at SS,
  the worst at 791.5 ps on the input buffer behind ``g_tile[0]``
  ``south_data[12]``. The views now carry the limit, and this stays open
  until the next core layout. Until then ``make check-flat-timing`` fails
  on ``core_signoff_6`` for these pins.
- Hold at FF. The core holds with +6.4 ps in sign-off and +2.5 ps in flat
  timing, both limited by clock skew (see Clocks).
- Power at idle and 10% load. The core's figures with each tile's own
  window have not been run on ``core_signoff_6``.
- ``make signoff`` has not run as one invocation from a clean checkout.
  The signed-off layouts come from an empty ``build/`` at ``f99850c``,
  built in several ``make`` runs over two sessions.
