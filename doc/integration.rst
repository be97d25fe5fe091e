Gayal-NSC integration notes
===========================

Gayal-NSC is one neurosynaptic core of the mesh, a hard block of
511.5 x 287.3 um in ASAP7 as the floorplan script derived it in run
core_place_1. It runs on ``core_clk`` at 1.1 GHz, takes spike
packets from the router below it, sends fired spikes to the router above it,
and is configured over an AHB-Lite slave on ``fab_clk`` at 500 MHz. These
notes cover what the chip must provide and what it can rely on. The ports
and registers are specified in Gayal-NSC interface. The outline may still move
with the clock tree and routing, and the power figures wait for the power
runs.

Pin edges
---------

Every output is driven from a flip-flop, except ``ahb_hreadyout`` and
``ahb_hresp``, which are decoded from flip-flops. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver, and outputs with 5 fF on the links and 10 fF
on AHB.

=========  ============================================  ================  ============================
Edge       Ports                                         Clock             External delay
=========  ============================================  ================  ============================
south      ``spike_in_valid``, ``spike_in_ready``,       ``core_clk``      410 ps, in both directions
           ``spike_in_data[15:0]``, ``tick_in``
north      ``spike_out_valid``, ``spike_out_ready``,     ``core_clk``      360 ps, in both directions
           ``spike_out_data[31:0]``
west       ``ahb_*``                                     ``fab_clk``       1,000 ps in, 900 ps out
west       ``core_clk``, ``core_rst_n``, ``fab_clk``,    none              resets are asynchronous
           ``fab_rst_n``
west       ``scan_en``, ``scan_in[16:0]``,               test clock        3,000 ps (30% of 10 ns)
           ``scan_out[16:0]``
=========  ============================================  ================  ============================

The router below connects to the south pins and the router above to the
north pins. The AHB interconnect, the clocks, the resets and the scan
controller reach the core from the west.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` enter on the west edge and are asynchronous to
each other. The core builds its own clock trees from these pins. In shift
mode both clock ports run at 10 ns.

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the core, so either may be asserted and released at any
time. Each reset must be held low for at least 32 ``core_clk`` cycles and at
least 16 ``fab_clk`` cycles, with both clocks running (Gayal-NSC interface,
Resets). A shorter reset is not supported, because it does not clear the
clock gates or give the other domain time to withdraw its half of the AHB
crossing.

- ``core_rst_n`` alone clears the neurons, types, counters, ``CTRL``, tick
  state and fired vectors, and loses the packets inside the core. The
  crossbar and the target table keep their contents. An AHB access that was
  waiting completes with ERROR, and the tick number must be loaded again.
- ``fab_rst_n`` alone resets the AHB slave. Ticks, spikes and packets go on
  undisturbed.
- Both together do both.

After a core reset ``spike_in_ready`` stays low while the 64 scheduler
slots are cleared, 64 cycles plus the reset synchronizer.

Tick network
------------

The chip's tick network runs beside the mesh and drives ``tick_in`` on the
south edge. A tick is a one-cycle pulse on ``core_clk``, and pulses must be
at least 16 ``core_clk`` cycles apart. Every core on the mesh must see the
same sequence of ticks, because delivery ticks are numbered modulo 64 and
compared with the core's own tick number.

A processed tick takes at most 300 cycles from its slot read to its last
sweep update, and a waiting table access can hold back the next slot read
by up to 8 cycles. A ``tick_in`` that arrives while a tick is still pending
skips the pending tick, which is counted in ``SKIP_TICKS``. The tick number
keeps following ``tick_in`` in every case.

Bring-up
--------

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
``fab_clk`` cycles), plus the crossing. The bus master and any watchdog on
the fabric must allow for that many wait states.

Supply and bumps
----------------

The core has no supply pins on its edges. Supply enters from a bump array
at 50 um pitch over the whole core, with VDD and VSS alternating in a
checkerboard. Each bump lands on the core's M9 straps, and M8 and M9 carry
only the supply mesh. Over the outline of run core_place_1 the floorplan
script places 60 bumps, and it places them again from the final outline.

The core's IR budget is 3% at 1.25 times full-load power, from the bumps to
the cells. The drop in the package up to the bumps is outside it. We give
the tile 0.6% and the core 1.8% at the workload's own power. In run
``core_signoff_4`` the core's drop at full load (99.3 mW) is 1.49% on VSS and
1.26% on VDD, and the tile's own is 0.450% (``tile_route_4``). The SRAM power
in that analysis is what their Liberty states plus the specification's
figures (9 mW crossbar, 1.5 mW for each of four scheduler macros, 1 mW
target table), 7.5 mW for each scheduler macro in all, so it is an
estimate. M8 and M9 carry 2 um pairs at 6.25 um, and each pad covers two
straps of its own net.

Scan
----

There are 17 scan chains on the west edge, each of one clock domain and at
most 2,000 flops. Chains 0 to 15 run on ``core_clk``, two through each tile,
and chain 16 runs on ``fab_clk``. The scan inputs and ``scan_out[16]`` lie
beside the south spine, and ``scan_out[15:0]`` beside the north spine, where
the chains end after leaving the tiles on their north edges. In shift mode ``scan_en`` is held at 1 and
both clock ports run at 10 ns, so one load takes at most 2,000 cycles
(20 us). Every clock gate has its test enable on ``scan_en``.

Hand-off views
--------------

``make`` builds every view of both levels from a clean checkout into
``build/nsc_tile/views`` and ``build/nsc_core/views``, and none of them is
committed. The Liberty and SPEF files are written one corner to a session
(``slow``, ``typical``, ``fast``), so that no view takes another corner's
clock to output, and from an SDC without its driving cell, which
``write_timing_model`` would otherwise count into every arc. The tile's
views also carry its clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``core_clk``, which the core's tree is balanced
against.

=============  =============  =================================================
View           Level          Contents
=============  =============  =================================================
GDS            tile, core     final layout
LEF            tile, core     abstract with pins on their edges, supply on M9
                              at the core
Liberty        tile, core     port timing in ``func`` at the slow, typical
                              and fast corners
netlist        tile, core     final Verilog netlist with scan stitched
SPEF           tile, core     parasitics extracted from the final layout
SDC            tile, core     constraints for ``func`` and ``shift``
power and IR   tile, core     results for the idle, 10% and full-load runs
=============  =============  =================================================

Timing inside the views that involves the SRAM macros rests on their single
typical model and is an estimate.
