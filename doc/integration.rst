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
comes from. The core's figures come from run ``core_signoff_10`` and the
tile's from run ``clean_1``, which ``rebuild_2`` reproduced figure for
figure, and both layouts are signed off.
Release 1.0 is commit ``f695d9a``, whose one ``make signoff`` from a clean
checkout (run ``release_1``) built both final databases again byte for
byte and passed sign-off at both levels.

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
18.9 to 37.8 ps at SS in ``clean_1``, so the core's hold figure at SS is
optimistic by up to about 36 ps on paths out of the tiles, and flat timing
is the check of those paths.

Every input of every Liberty view has a ``max_transition`` of 320 ps, the
limit that the cells inside each level are held to, so the level above
checks the slew into each block. The views of ``clean_1`` and
``core_signoff_10`` carry it.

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
those of the LEF of ``core_signoff_10``, measured from the lower left corner.

=====  =============================================  ========================  ============  ==============================
Edge   Ports                                          Layer, span (um)          Clock         External delay in ``func``
=====  =============================================  ========================  ============  ==============================
south  ``spike_in_valid``, ``spike_in_data[15:0]``,   M5, x 81.6 to 184.7       ``core_clk``  410 ps in and out
       ``tick_in``, ``spike_in_ready``
north  ``spike_out_ready``, ``spike_out_valid``,      M5, x 166.9 to 239.9      ``core_clk``  360 ps in and out
       ``spike_out_data[31:0]``
west   ``ahb_*``                                      M4, y 97.6 to 108.6       ``fab_clk``   1,000 ps in, 900 ps out
west   ``core_rst_n``                                 M4, y 99.6                ``core_clk``  272.7 ps, and at most 909 ps
                                                                                              to its synchronizer
west   ``fab_rst_n``                                  M4, y 106.7               ``fab_clk``   600 ps, and at most 2,000 ps
                                                                                              to its synchronizer
west   ``scan_en``, ``scan_in[15:0]``,                M4, y 108.4 to 110.1      ``core_clk``  272.7 ps (30% of the period)
       ``scan_out[15:0]``                             (in), 218.2 to 219.7
                                                      (out)
west   ``scan_in[16]``, ``scan_out[16]``              M4, y 108.3 (in), 100.3   ``fab_clk``   600 ps (30% of the period)
                                                      (out)
west   ``core_clk``, ``fab_clk``                      M4, y 108.5 and 103.7                   clock pins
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
``core_signoff_10`` this register is ``access_port/access_address[5]`` at
652.8 ps at SS and ``axon_types/g_word[4].stored[1]`` at 413.4 ps at FF on
``core_clk``, and the ``fab_clk`` reference lies at 90.5 ps at SS and
51.5 ps at FF. The router's registers must therefore be clocked in step
with the core's registers and not with its clock pin. The core's views
carry this as hold times at the pin (the slow view of ``core_signoff_10``
asks 519 to 535 ps of hold on ``spike_in_data``), and the chip's tree must
treat the core's ``core_clk`` pin as a sink with the clock tree path of the
view.

The margins as signed off:

=====  ====================  ======================================================================  ===================
Level  Check                 Worst                                                                   Run
=====  ====================  ======================================================================  ===================
core   setup at SS, func     +15.4 ps, ``sequencer/window_read_tile[1]`` into ``window_rdata[2]``    ``core_signoff_10``
core   hold at SS and FF     +16.8 ps and +2.7 ps                                                    ``core_signoff_10``
tile   setup at SS, func     +12.6 ps, ``south_neuron[0]`` into its edge register                    ``clean_1``
tile   hold at SS and FF     +38.1 ps and +11.6 ps                                                   ``clean_1``
=====  ====================  ======================================================================  ===================

The tile's ports all lie on its south and north edges on M5 (LEF of
``clean_1``), and all are timed on ``core_clk``:

=====  ==========================================================  ==============  ====================
Edge   Ports                                                       Span, x (um)    External delay
=====  ==========================================================  ==============  ====================
south  ``south_wake``, ``south_op``, ``south_data``,               3.8 to 47.5     500 ps in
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
count from the tile's own mean register arrival (360.7 ps at SS and
201.8 ps at FF in ``clean_1``). The core launches the south port from
registers at the crossbar's pins up to 300 um away, about 50 ps of clock to
output and 400 ps of buffered wire at SS, so the tile allows 500 ps and
keeps about 382 ps inside for its edge registers. The clock pin
``core_clk`` is on the south edge at x 47.2 um and presents 11.1 fF in the
slow view of ``clean_1``. Every input must stay within 320 ps of slew.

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

=====  ============  ======  =========  ====================  =======  ========  ===================
Level  Clock         Corner  Registers  Arrival, min to max   Mean     Spread    Run
=====  ============  ======  =========  ====================  =======  ========  ===================
core   ``core_clk``  SS      2,670      573.9 to 703.9 ps     653.5    129.9 ps  ``core_signoff_10``
core   ``core_clk``  FF      2,670      364.4 to 457.2 ps     413.4    92.8 ps   ``core_signoff_10``
core   ``fab_clk``   SS      90         86.9 to 92.2 ps       90.5     5.4 ps    ``core_signoff_10``
core   ``fab_clk``   FF      90         48.1 to 53.3 ps       51.5     5.2 ps    ``core_signoff_10``
tile   ``core_clk``  SS      3,313      350.1 to 374.9 ps     360.7    24.8 ps   ``clean_1``
tile   ``core_clk``  FF      3,313      192.5 to 213.1 ps     201.8    20.6 ps   ``clean_1``
=====  ============  ======  =========  ====================  =======  ========  ===================

The views give the clock tree path of each clock pin (rising edge, min to
max), as written from the layouts of these runs:

=====  ============  ====================  ====================  ===================
View   Clock         slow                  fast                  Run
=====  ============  ====================  ====================  ===================
tile   ``core_clk``  288.8 to 333.7 ps     169.6 to 199.9 ps     ``clean_1``
core   ``core_clk``  554.7 to 751.8 ps     355.1 to 495.9 ps     ``core_signoff_10``
core   ``fab_clk``   57.7 to 67.0 ps       36.4 to 43.7 ps       ``core_signoff_10``
=====  ============  ====================  ====================  ===================

The core's tree stage balanced its registers against the tile pins'
arrival plus 311.3 ps, the middle of the tile's slow range (run
``core_signoff_9``, whose routing ``core_signoff_10`` takes through the
ECO). ``make check-clock-levels`` on ``core_signoff_10`` reads both levels
as gates:

- The eight tile clock pins lie within 26.0 ps of each other at SS, from
  365.4 to 391.4 ps, and each tile's registers lie 334 to 366 ps behind
  its pin.
- The arrival over every register of both levels, the ``fab_clk``
  registers included, spreads over 707.8 ps at SS and 474.4 ps at FF.

Port register skew is 23.0 ps at SS in ``core_signoff_10`` and 10.4 ps in
``clean_1``, against 5% of the period (45 ps). Clock pin slew at TT is at
most 43.5 ps in the core and 23.4 ps in the tile, against 60 ps.

The balance between the levels is set at SS. At FF the tiles' insertion
shrinks by another ratio than the core's tree, and hold repair covers the
difference. Hold at FF is the core's smallest margin, +2.7 ps in
``core_signoff_10``, from ``spike_out_ready`` into ``spike_out/count[1]`` in
sign-off and in flat timing alike. It is limited by clock skew, since in
sign-off the port register's late clock arrives 73.1 ps after the
reference register's early one.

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
sweep update (295 in the bench's workload run in ``core_signoff_10``), and a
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
``core_signoff_10`` and ``clean_1``, which shifts a random pattern
through every chain. Some stages take their flop's inverted output, and
on a chain marked inverted ``scan_out`` shows the complement of what was
shifted in.

=====  ============  ==========  ======  ==========
Chain  Clock         Through     Flops   Output
=====  ============  ==========  ======  ==========
0      ``core_clk``  tile 0      1,825   inverted
1      ``core_clk``  tile 0      1,823   inverted
2      ``core_clk``  tile 1      1,824   true
3      ``core_clk``  tile 1      1,823   inverted
4      ``core_clk``  tile 2      1,823   inverted
5      ``core_clk``  tile 2      1,823   inverted
6      ``core_clk``  tile 3      1,824   true
7      ``core_clk``  tile 3      1,823   inverted
8      ``core_clk``  tile 4      1,823   inverted
9      ``core_clk``  tile 4      1,823   inverted
10     ``core_clk``  tile 5      1,824   true
11     ``core_clk``  tile 5      1,823   inverted
12     ``core_clk``  tile 6      1,823   inverted
13     ``core_clk``  tile 6      1,823   inverted
14     ``core_clk``  tile 7      1,824   true
15     ``core_clk``  tile 7      1,823   inverted
16     ``fab_clk``   AHB slave   90      true
=====  ============  ==========  ======  ==========

Inside each tile, chain 0 holds 1,657 flops with an inverted output and
chain 1 holds 1,656 with a true one (``clean_1``).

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

=====  ===================  ===================  ========  ========
Level  Run                  Full-load power      VDD drop  VSS drop
=====  ===================  ===================  ========  ========
tile   ``clean_1``          6.02 mW              0.457%    0.420%
core   ``core_signoff_10``  99.4 mW, tiles in    1.26%     1.49%
=====  ===================  ===================  ========  ========

Power
-----

Sign-off prices power at TT over the fully loaded ticks of the bench's
workload run (81,589 to 84,969 ns). The core's 99.4 mW in
``core_signoff_10`` is made up as follows:

==================  ========  ===========================================================
Part                Power     Basis
==================  ========  ===========================================================
eight tiles         48.2 mW   6.02 mW each, the tile's own sign-off (``clean_1``)
six SRAM macros     46.4 mW   30.4 mW from their Liberty models and the specification's
                              16 mW, a fixed estimate
core's own cells    4.8 mW    sign-off at TT
==================  ========  ===========================================================

Core power at idle and at 10% load takes each tile's power from the
tile's own run of the same window (``make signoff-load``). On ``clean_1``
the tile draws 0.236 mW at idle and 1.30 mW at 10% load, and on
``core_signoff_10`` the core draws 51.3 mW at idle and 60.2 mW at 10% load
with its tiles and SRAMs (``make power-table``).

The power targets are judged on standard cells alone. ``make
check-power-ratio`` on ``core_signoff_10`` prices the gate-level netlists of
the core and the eight tiles at TT over the bench's three windows and
gives 54.92 mW at full load, 13.62 mW at 10% load (24.8%) and 5.02 mW at
idle (9.1%).

Figures on the SRAM models
--------------------------

The six SRAM macros (``fakeregfile_64x64``, ``fakeram7_256x256`` and
``fakeram7_256x32``) have one typical Liberty model each. These figures
rest on it:

- Timing. The SDCs of both modes derate the SRAM cells by 10% early and
  late at every corner in place of the missing corners, so every path to or
  from an SRAM pin is an estimate. In ``core_signoff_10`` the worst of them
  are +83.3 ps of setup at SS from a scheduler macro's read data, +79.9 ps
  of setup at SS into the target table macro's address, and +12.3 ps of
  hold at FF into a scheduler macro's read enable (``ren_in``), next to the
  core's worst hold of +2.7 ps.
- Power. Each macro counts with the power of its Liberty model (30.4 mW for
  the six at TT, which hardly changes between windows) plus the
  specification's 9 mW for the crossbar, 1.5 mW for each scheduler macro
  and 1 mW for the target table. This fixed 46.4 mW is part of every core power figure and of the
  core's drop in ``core_signoff_10``.

The standard-cell shares of the power targets leave the macros out and do
not rest on the models.

Open at hand-off
----------------

- Port register balance. The tree stage balances the port registers in
  its placement estimate and at SS only. The ECO mends the registers that
  routing makes late and leaves the early ones, of which none is more than
  23.0 ps early in ``core_signoff_10``.
- Slew at the output ports. The core's SDC sets no slew limit on its
  output ports. Flat timing holds them to 320 ps, and none is over in
  ``core_signoff_10``.
- Hold at SS out of the tiles. The slow views time hold on paths launched
  inside a tile from the late clock-to-output arrival, 18.9 to 37.8 ps
  after the early one in ``clean_1`` (see Hand-off views). Sign-off's hold
  at SS is therefore optimistic on paths out of the tiles, and flat timing
  is the check of them.
- Scan simulation time. The core's scan shift simulation takes about 48
  minutes on ``core_signoff_10``.
- A surviving mutant. The core mutant that holds ``update_valid`` at 1 in
  tile 0 survives the core's draw (mutant 99 in ``core_signoff_10``),
  because all it changes is when the tile's root clock gate opens, which
  the core's ports do not show. The tile's own bench catches it.
- The ECO's first setup figure. The ECO's first round prints a setup
  figure far below the real one beside ``STA-1010`` (-812.7 ps in
  ``core_signoff_10``), and the next step reads the database at the real
  figure. The cause has not been found.
