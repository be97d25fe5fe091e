Gayal-NSC implementation plan
=============================

Gayal-NSC is one neurosynaptic core of 256 axons and 256 neurons, built in
ASAP7 for 1.1 GHz. Spike packets from the mesh router enter on the south edge
and set bits in a 64-tick scheduler ring. Once per tick the sequencer reads
and clears the tick's slot, walks its active axons at one per cycle, and
broadcasts each axon's crossbar row with its 2-bit type to eight tiles of 32
neurons. After the last row every tile sweeps its neurons, and fired neurons
leave on the north edge as 32-bit packets addressed through a target table.
An AHB-Lite slave on the west edge, in its own clock domain, loads the tables
and reads the neurons back.

What is seen at the ports and registers is given in "Gayal-NSC interface".
Where this plan and the interface differ, the interface holds. This plan
fixes how the core is built: its levels, pipeline, memories, clocks,
partitions, floorplan and power.

Levels and names
----------------

The design is hardened at two levels. The tile is a block of its own, placed
eight times, and the core is the top level.

==========  ============  ==========================  ===================
Level       Module        Hardened as                 Planned cells
==========  ============  ==========================  ===================
tile        ``nsc_tile``  block, placed 8 times       22,000
core (top)  ``nsc_core``  top level                   10,000 of its own
==========  ============  ==========================  ===================

The sign-off names are those of the modules. The modes are ``func`` and
``shift``. Clocks in the SDC carry the names of their ports, ``core_clk``
and ``fab_clk``, in both modes.

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``nsc_sched_ram``, ``nsc_crossbar_ram`` and ``nsc_target_ram`` for the
macros, ``nsc_clock_gate`` for the integrated clock gate, and ``nsc_sync``
and ``nsc_reset_sync`` for the synchronizers. The AHB-Lite slave
(``nsc_ahb_slave``) is the only logic on ``fab_clk``. Its partner on the
core side (``nsc_access_port``) hands each access to the register block
(``nsc_registers``).

Data flow and pipeline
----------------------

Data flows from south to north. A tile takes its 32-bit row slice, the
axon type and an op code on its south edge and returns fired neurons and
readback data on its north edge. Edge E\ *n* is the clock edge that ends
cycle *n*, and E0 is the edge at which the scheduler takes the slot
address.

=====  ==================================================  ===========
Edge   Registered                                          Place
=====  ==================================================  ===========
E0     slot read of the four scheduler macros              south spine
E1     256-bit active vector                               south spine
E2     first active axon (find-first-set, bit cleared)     south spine
E3     crossbar read, axon type read from core flops       south spine
E4     256-bit row and 2-bit type at the crossbar's pins   south spine
E5     row slice, type and op code at each south port      tile
E6     per-neuron addend and clock-gate enable             tile
E7     saturating membrane add                             tile
=====  ==================================================  ===========

The budgets that the sequencer depends on follow from this table.

- A slot read reaches its first membrane update in 7 cycles (E0 to E7),
  against the limit of 8.
- A row at the tile's south port updates the membrane in 3 cycles (E5, E6,
  E7), against the limit of 4.
- The walk issues one axon a cycle from E2, so with all 256 axons active the
  last row updates at E7 + 255 = E262.
- The 32 sweep operations follow the last row with no gap, so the last
  neuron is swept at E262 + 32 = E294. A fully loaded tick therefore takes
  295 cycles (E0 to E294) against the bound of 300, a margin of 5 cycles.
- Every row operation updates all 256 neurons, and the rows occupy the 256
  cycles from E7 to E262, so the update rate is
  256 x 256 / 256 = 256 synaptic updates per cycle.

The next tick's prologue (E0 to E4) overlaps the sweep, so with ticks back
to back a tick starts about every 288 cycles. One waiting table access can
hold back the pending tick's slot read by at most 8 cycles (Gayal-NSC
interface, Table accesses and ticks). That stretches the tick period but not
the 295 cycles from slot read to last sweep, which is what the bound
measures.

A fired neuron sets its bit in one of two 32-bit fired vectors in its tile.
Each vector carries the number of the tick that swept it, and the packet's
delivery tick is that number plus the target entry's delay. One vector
fills during a sweep while the other drains at one neuron a cycle. The north
spine holds a three-entry buffer for each tile, which covers the registered
round trip of the credit loop, and returns a credit for every entry it
takes. A round-robin arbiter over the eight buffers reads the target table
at ``{tile, neuron}`` once per cycle, so at most 256 fired neurons drain in
256 cycles, inside the tick period. A sweep waits only when both vectors of
a tile still hold undrained neurons, which happens only when the router
stalls the north link.

The tick and spike rules are in Gayal-NSC interface, Ticks and Spike
acceptance. A packet is stored only if its delivery tick lies 1 to 32 ticks
after the newest tick whose slot has been read and cleared. Every
``tick_in`` reads and clears its slot, as a processed tick when
``CTRL.ENABLE`` is 1 and as a skipped one otherwise, so no stored spike
waits 64 ticks. The tick number follows ``tick_in`` exactly and is loaded
through ``TICK`` after a core reset. Table accesses that need the crossbar,
the types or the tiles are served in the gap after a tick's last sweep, one
per tick.

The hazards that the pipeline is arranged around are these.

- Row fan-out. The row is registered at the crossbar's west-edge pins (E4)
  and gets the whole next cycle to reach the farthest tile, about 300 um
  away. Nothing else happens in that cycle.
- Type fan-out. Each tile registers the type in several copies, one for
  every four to eight neurons, kept apart in synthesis, so that no net
  drives more than about 80 mux inputs.
- Accumulate loop. Addend and enable are registered at E6, so the E7 cycle
  holds only the 20-bit saturating add and the load mux.
- Membrane clock gates. The enable is registered at E6 and is never a
  combinational function of the row bit.
- Walk loop. Find-first-set over 256 bits and clearing the found bit is a
  one-cycle loop. It is split into four 64-bit groups, each with a
  registered non-empty flag.
- Sweep. The leak add, threshold compare and load in one cycle is the
  tightest path, estimated at about 800 ps with RVT cells. If it does not
  close with LVT cells, the compare moves one cycle later and a full tick
  takes 296 cycles.

Memories
--------

==============  =====================  =====  ============  =========================
Function        Macro                  Count  Size (um)     Port
==============  =====================  =====  ============  =========================
scheduler ring  ``fakeregfile_64x64``  4      8.36 x 28.0   1R1W, bit write mask
crossbar        ``fakeram7_256x256``   1      33.25 x 84.0  1RW, no mask
target table    ``fakeram7_256x32``    1      8.36 x 42.0   1RW, no mask
==============  =====================  =====  ============  =========================

All macro pins are on the left edge on M4, so every macro is placed in N,
FN, S or FS. We write our own behavioural model of each macro, because the
shipped register-file model has other ports and the fakeram models OR new
data into old. Each macro is enabled only in cycles in which it reads or
writes.

Scheduler macro *m* holds axons 64\ *m* to 64\ *m* + 63 of all 64 ticks, and
word *t* is tick slot *t*. A stored spike sets one bit under a one-hot mask.
A slot clear writes zeros under a full mask to all four macros at once.
After a core reset the sequencer clears all 64 slots in 64 cycles before
``spike_in_ready`` rises.

The crossbar has no write mask, so a 256-bit staging register in the core
collects eight AHB words and a command writes the whole row. Row reads
return through the same register. The crossbar and the target table are
never cleared, and software loads them.

Each macro has a single typical Liberty view, which the SDCs derate by 10%
early and late at every corner.
Every timing figure that involves a macro is an estimate until a model with
corners exists.

Clocks
------

Every register is clocked by ``core_clk`` or ``fab_clk``. No clock is
divided or generated inside the core.

============  ==========  ========  ==========  ===================  ====
Clock         Mode        Period    Frequency   Setup uncertainty    Hold
============  ==========  ========  ==========  ===================  ====
``core_clk``  ``func``    909 ps    1.1 GHz     27.3 ps (3%)         8 ps
``fab_clk``   ``func``    2,000 ps  500 MHz     60 ps (3%)           8 ps
both          ``shift``   10 ns     100 MHz     300 ps (3%)          8 ps
============  ==========  ========  ==========  ===================  ====

``fab_clk`` is asynchronous to ``core_clk``. OCV is 5% early and late on
cells and nets. A register-to-register path on ``core_clk`` has
909 - 27.3 = 882 ps before the flop's setup time and the derate. Against
that, our estimates are about 310 ps for the crossbar read (an
estimate, since it rests on the macro's typical model), about 400 ps for
the row wire to the farthest tile, about 690 ps for the walk loop and about
800 ps for the sweep.

Port budgets
------------

Each link budget applies to both directions of its link. The ready that
returns to the router gets the same 410 ps as the data coming in. Inputs
are driven by ``BUFx2_ASAP7_75t_R``, and outputs see 5 fF on the links and
10 fF on AHB. The last column is what is left inside the core, the period
less the external delay and the setup uncertainty.

==================  ======  ========================  ==============================
Group               Edge    External delay            Left inside
==================  ======  ========================  ==============================
spike in, tick      south   410 ps in and out         909 - 410 - 27.3 = 471.7 ps
spike out           north   360 ps out and in         909 - 360 - 27.3 = 521.7 ps
AHB inputs          west    1,000 ps                  2,000 - 1,000 - 60 = 940 ps
AHB outputs         west    900 ps                    2,000 - 900 - 60 = 1,040 ps
scan, all in shift  west    3,000 ps (30% of 10 ns)   10,000 - 3,000 - 300 = 6,700 ps
==================  ======  ========================  ==============================

The external delays count from the clock arrival of the register nearest
the mean over the level's own registers. The tiles and SRAMs are macros at
the core, so their registers do not count there. The timing views of both
levels hold every input to 320 ps of slew, the limit of the cells inside,
so that the core's repair and timing see the nets that enter a tile.

Every output of ``nsc_core`` comes from a flip-flop, except ``ahb_hreadyout``
and ``ahb_hresp``, which are decoded from the slave's response register
through one gate. Every tile input and output is registered inside the tile
at its edge. The reset pins are asynchronous and enter through reset
synchronizers.

Clock gating
------------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind ``nsc_clock_gate``, with
its test enable on ``scan_en``. We plan these gates.

- Each tile has a root gate on ``core_clk``. It opens on ``south_wake``, at
  least two cycles ahead of the first operation, and stays open while any
  operation, fired neuron, output or credit is outstanding, so that no
  credit arrives at a stopped clock.
- Behind the root gate, each neuron's membrane and addend have their own
  gate, enabled from E6.
- Configuration registers in the tiles are gated by their write strobes.
- In the core, the active vector, the row, the staging register and the
  type registers are gated.

The AHB slave and the access port have no gates. They hold 88 and 86 flops,
under 1% of the design's flops, so the target of 90% gated flops is not
affected. We estimate the gated share at about 97%.

Clock trees
-----------

Each tile builds its own tree behind its root gate, with ``BUFx12`` buffers
and M5 wire values, and publishes its insertion delay in its timing views
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``).

The core's tree builder would put the tiles, the SRAMs and every clock gate
on one macro tree and delay the gates by the tiles' insertion, which put the
core's flops near 1 ns in a trial. The core's flow therefore takes the tile
and SRAM clock pins off the net before its tree is built and puts them back
afterwards:

- The SRAM clock pins go on the nearest leaf of the ungated register tree,
  so the macros are clocked with the flops around them.
- The tiles get a balanced binary tree of ``BUFx12`` buffers just south of
  the tile row, at the midpoints of each pair, each four and all eight tile
  clock pins, fed by a trunk with a repeater every 100 um from the clock
  port on the west edge.
- The core's own tree then hangs from the node of the tile tree that leaves
  the core's flops closest to the tiles' flops, which is the tile pins'
  arrival plus the tiles' insertion at SS. Delay buffers make up the rest
  to within 12 ps. The two levels share the clock path up to that node, so
  OCV acts only on what follows it.

The balance is set at SS. At FF the tiles' insertion shrinks by a different
ratio than the core's tree, and hold repair covers the difference.

After the tree, every register more than 50 um from its leaf driver goes
on the nearest leaf of its own clock domain, with a ``BUFx4`` of its own
beside it if that leaf is still more than 20 um away. A register on a port
path more than 40 um from its leaf driver is moved beside the driver
instead, because port budgets count from the mean clock arrival and a long
leaf wire makes the register late once routed.

Reset
-----

Both resets are active low and asynchronous at the pins. Each goes through
``nsc_reset_sync`` into its own domain, so assertion and release are both
seen two edges late at the synchronizer, where the AHB-Lite slave and the
core's access port take them. Every other unit of the ``core_clk`` domain
registers the core reset once more and sees it three edges late; the core
registers it once more in front of each tile, and the tile registers it
again, so the tile's logic sees it four edges late. Flip-flops have
synchronous resets only, because no ASAP7 scan flop has an asynchronous
one.

A synchronous reset needs a clock edge, so every clock gate's enable is ORed
with its domain's reset, the tile root gate included. No port accepts a
transfer while the logic behind it is in reset.

The minimum reset lengths are given in Gayal-NSC interface, Resets, as 32
``core_clk`` and 16 ``fab_clk`` cycles. They are derived as follows.

- In the core, the synchronizer (2 edges), the reset register in front of
  the tile and the tile's own (1 edge each), the gate latch and one gated
  edge need at least 5 cycles.
- When the core enters reset, the fabric side sees it after the reset
  synchronizer and the ``core_reset`` flop (at most 3.6 ns) and its own
  two-flop synchronizer (at most two fabric periods, 4 ns). It drops its
  request one fabric edge later, about 10 ns after the pin falls. A
  32-cycle core reset lasts 29 ns, so the request is low well before the
  core's own synchronizer is released.
- When the fabric enters reset, its request falls at the first reset edge.
  The core sees the fall within three core edges (2.7 ns) and drops its
  acknowledge, which must be low before the fabric's acknowledge
  synchronizer is released. A 16-cycle fabric reset lasts 32 ns.

Register crossing
-----------------

AHB accesses cross into the core domain through a four-phase handshake with
two-flop synchronizers and held data.

1. The slave raises ``request`` with address, direction and write data held
   in registers. Write data is taken in the data phase.
2. The access port captures them when its synchronized request rises, and
   serves the access through ``nsc_registers``.
3. The port holds the read data and raises ``acknowledge``.
4. The slave captures the read data when its synchronized acknowledge rises,
   completes the data phase and drops ``request``.
5. The port drops ``acknowledge`` when its synchronized request falls. The
   slave starts a new request only while its synchronized acknowledge is
   low.

Each capture is enabled from a synchronizer in the receiving domain, so the
data paths are qualified crossings and need only a bounded delay.

The held registers (request address, direction and write data, the port's
capture registers and its read data) have no reset and are loaded only by
their own enables. A reset on one side therefore never changes data that
the other side may be capturing while its synchronized request or
acknowledge is still high.

An access that waits for the gap between ticks can wait about one tick, so
the port watches its synchronized request for the whole access. If the
request falls first, because a fabric reset withdrew it, the access is
dropped at once and is never acknowledged. A fabric reset therefore never
lets a stale acknowledge complete the next access. While the core is in
reset, as seen through a synchronizer of the port's ``core_reset`` flag, the
slave answers every access with ERROR, including the one that was waiting
when the reset came. The outcome of an interrupted access is given in
Gayal-NSC interface, Resets.

Scan
----

The design has full scan with muxed scan flops (``SDFHx1``). There are 17
chains, and each holds one clock domain and at most 2,000 flops, so no
chain needs a lockup latch.

=========  ============  =================================================
Chains     Clock         Contents
=========  ============  =================================================
0 to 15    ``core_clk``  tile *t* carries chains 2\ *t* and 2\ *t* + 1, and
                         core-level ``core_clk`` flops join these chains
16         ``fab_clk``   the AHB slave and its reset synchronizer
=========  ============  =================================================

A tile holds about 3,200 scan flops, or 1,600 on each of its chains. That
leaves 16 x 400 = 6,400 places for core-level ``core_clk`` flops. Chain 16
holds about 90 flops. The longest chain shifts in 2,000 x 10 ns = 20 us. In
shift mode ``scan_en`` is 1 and both clock ports run at 10 ns. Each tile
stitches its own two chains, and the core stitches its flops after
placement. The RTL ties the scan outputs low.

The core's ``core_clk`` flops are shared by position into sixteen parts of
equal count, one for each tile half. On each chain the south-spine flops
come before the tile and the north-spine flops after it. Within every chain
the flops of one gated clock net are kept together, because neighbours on
different gated branches differ in insertion and need hold buffers on their
scan inputs. Each synchronizer's first stage is followed by its own second
stage, so no chain ends on a first stage.

Floorplan
---------

The core is a rectangle. Eight tiles stand in one row, all in N
orientation. Below them the south spine holds the crossbar at its centre,
the four scheduler macros near the spike-in pins, the sequencer, the type
flops and the row registers. Above them the north spine holds the target
table, the fire arbiter and the spike-out logic. The AHB slave and the
crossing sit at the west end of the south spine, beside the AHB pins.

The first sizes are estimates from the planned cell counts.

- Tile cells. 3,200 scan flops of 0.36 um2 take 1,152 um2, and 19,000 other
  cells of 0.09 um2 take 1,710 um2, about 2,900 um2 in all.
- Tile outline. At 58% utilization that needs 2,862 / 0.58 = 4,934 um2. A
  1:2 tile (width to height) of that area is 49.7 um wide, so a tile is
  about 50 x 100 um.
- Row. Eight tiles and seven channels of 8 um give 8 x 50 + 7 x 8 = 456 um.
  Channels are at most 10 um and hold no cells, which would give 470 um.
- Height. The south spine must clear the crossbar's 84 um and the north
  spine the target table's 42 um. With clearance for the macros' pin
  buffers they take about 100 um and 60 um, and with the 100 um tile row
  the core is about 260 um high.
- Outline. The core is about 470 x 260 um, or 0.12 mm2. The tiles take
  40,000 um2 of it and the macros 4,080 um2, so the spines are sized by the
  macros and not by their cells.

These figures are estimates. The floorplan script derives the tile size,
the core outline, the macro and pin placement and the bump map from the
synthesized tile area and these rules. In runs tile_place_1 and
core_place_1 it gave these figures, which replace the estimates:

===========================  ====================  ======================
Figure                       Estimate              Floorplan script
===========================  ====================  ======================
Tile cells after scan swap   2,900 um2             3,256.7 um2
Tile die                     50 x 100 um           55.188 x 108.000 um
Tile channels                8 um                  8.748 um
Core die                     470 x 260 um          511.488 x 287.280 um
Bumps                        45                    60
===========================  ====================  ======================

The tile came out larger than the estimate because synthesis gave 23,477
cells (the estimate assumed 22,200). The core is taller because the
script leaves 10.8 um of clearance at each macro for hold buffers on the
macros' pins.

Layers and power grid
---------------------

======================  ==================================  ================================
Use                     Tile                                Core
======================  ==================================  ================================
signal routing          M1 to M6                            M1 to M7
supply                  M1 rails, M2, straps on M5 and M6,  mesh on M7 to M9 over the whole
                        pins on M6                          core, M8 and M9 for supply only
======================  ==================================  ================================

The nets that join the two spines cross the tile row in the channels,
where no cell can repeat them. The core's global routing closes M2 and M3
in each channel and 2 um into the tiles on either side, so these crossings
take M5 or M7. Run ``core_signoff_4`` read up to 354 ps of slew at the end
of 110 to 140 um of M3 behind ``BUFx16f`` drivers.

Supply enters from a bump array at 50 um pitch over the whole core, with
VDD and VSS alternating in a checkerboard. Over the 511.5 x 287.3 um core
of run core_place_1 the script places 60 bumps. For IR analysis each bump feeds the M9 straps under its landing pad
as points. Run ``core_grid_1`` showed that one 1.6 um M9 strap a bump held
half of the core's drop, so M8 and M9 carry 2 um pairs at 6.25 um, two of
each net under every pad, and wide M5 pairs cover the SRAMs.

IR drop
-------

The limit is 3% per rail at 1.25 times full-load power. Static drop scales
with current, so at the workload's own power the limit is 3 / 1.25 = 2.4%.
The drops of the two levels add, so we share it out.

======  =========================  ================================
Level   Share at workload power    At the nominal 0.7 V
======  =========================  ================================
tile    0.6%                       4.2 mV
core    1.8%                       12.6 mV
total   2.4%                       16.8 mV
======  =========================  ================================

The power of the macro models hardly changes with the activity (30.4 mW
for the six at TT in run ``core_signoff_10``). The IR analysis adds 9 mW for
the crossbar, 1.5 mW for each scheduler macro and 1 mW for the target
table, 16 mW in all, to that fixed figure. Each tile counts with the power
of its own sign-off run over the same window. IR results that include the
macros are estimates.

Power targets
-------------

The targets are measured on standard-cell power with the bench's own
activity.

====================================================  ==========================
Target                                                Limit
====================================================  ==========================
idle (clock running, no spikes, no tick pending)      at most 15% of full load
10% of axons active, one tick every 300 cycles        at most 30% of full load
SLVT cells                                            at most 28% of cells
flops behind a clock gate                             at least 90%
====================================================  ==========================

Full load means all 256 axons active, a random crossbar and ticks back to
back. Each macro is enabled only in cycles in which it reads or writes.

Corners
-------

Setup is signed off at SS, 0.63 V, 100 C with 5% OCV. Hold is signed off at
both SS and FF. Both modes are timed at each corner. The macros have only a
typical view, so their derated timing is an estimate at every corner.

Verification
------------

The testbench is written from Gayal-NSC interface against the Python
reference model. Its runs are named after what they exercise.

================  ==============================================================
Run               Exercises
================  ==============================================================
``workload``      full load, gives the power activity and the throughput figures
``idle``          clock running, no spikes, no tick
``load10``        26 axons active, one tick every 300 cycles
``fire_credit``   one tile firing, ``spike_out_ready`` at random
``tick_edge``     packets for the next slot in every cycle around a tick start
``window``        packets at the edges of the acceptance window
``backpressure``  the north link held off across several ticks
``resets``        each reset alone and both, at the minimum length
``fabric_reset``  a fabric reset during a waiting access
``access_gap``    table accesses with ticks back to back
``disabled``      spikes and ticks with ``CTRL.ENABLE`` at 0
``tick_load``     tick number load after a core reset alone
``reset_clear``   ticks during the slot clear after a core reset alone
================  ==============================================================

The sign-off command takes at most twelve runs, so ``tick_load`` and
``reset_clear`` run one after the other in one simulation
(``+test=tick_load,reset_clear``), each from its own reset.

The tile has a bench of its own with one run, ``root_gate``. It drives
``nsc_tile`` at its ports, checks every answer against a model of the 32
neurons, and asserts that the root clock gate is closed in every cycle in
which nothing is outstanding, which the core's bench can't see.

The workload prints ``FIGURE tick_cycles`` (the worst cycles from slot read
to last sweep update) and ``FIGURE synaptic_updates_per_cycle`` (row
operations times 256 over the cycles from first to last row update). Our
own scripts measure what sign-off does not: idle and 10% power as shares of
full load, the SLVT share, the gated share, utilization, skew and insertion
delay across levels, scan shift through every chain, flat timing across the
hierarchy and a four-state reset simulation.

The results are kept in the runs' records and the README, not here.

RTL freeze
----------

The RTL is frozen at commit ``962b602``. The tile's layout of record is
built from it, and the core's from it with the four changes below. A later
RTL change needs a reason from a report, a review or a failing test.

Four changes have been made since. The first two leave the function as it
was, and the third leaves the value read back unchanged. The sign-off's
comparison of the core's netlist with its RTL left 82 registers of the fire
arbiter without a partner (run ``core_signoff_1``), because synthesis names
the bits of an unpacked array (``count [8]``) in the other index order, and
the bits of one tile then met the name of another. The arbiter's pointers and
counts now live in the generate block of each tile. With that change the same
check passes on the synthesized netlist, and the bench passes.

The second comes from the same check on run ``core_signoff_2``. Synthesis had
merged registers that always hold the same value, so 20 of the RTL's registers
had no partner in the final netlist: the eight tile copies of the axon type
(``south_type``) and the tick number, which the pending tick's slot
(``pending_slot``) repeated bit for bit. The sequencer now keeps one type
register for all tiles and reads the pending slot from the tick number. The
bench, coverage, mutants and the planted faults pass on the changed RTL.

The third comes from the slack check of run ``core_signoff_4``. The clock gate
of the readback register (``read_back_gate``) was enabled by the OR of all
eight tiles' ``north_read_valid``, and the same flags selected the answer
among the tiles' read data. A tile's outputs leave its flops a whole tile
insertion (about 360 ps at SS) after the core's flops are clocked, so the
enable missed setup by 71.3 ps and the data met by 4.6 ps. The sequencer now
latches the tile of a neuron read at issue, as it latches the kind, takes the
answer from that tile's data, and opens the gate from its own state while it
waits for the answer. The tiles' flags only set ``read_back_valid``. The value
held in ``window_rdata`` when an access completes is unchanged. The bench
passes on the changed RTL.

The fourth comes from a failing test. A ``tick_in`` during the scheduler
clear that follows a core reset read its slot while the clear had not yet
reached it, so a load into a slot that held spikes from before the reset
counted them in ``SKIP_SPIKES``, and a processed tick integrated them. A
slot read before the clear is done now leaves the macros idle and counts
its data as empty, and the tick keeps its timing. The bench run
``reset_clear`` fails without the change and passes with it, and the macro
enable check passes on it.
