Gayal-NSC interface
===================

Gayal-NSC is one neurosynaptic core with 256 axons and 256 neurons. Spike
packets arrive on the south link, wait in a 64-tick scheduler ring, and are
integrated into the neurons once per tick. Neurons that fire leave as 32-bit
packets on the north link, addressed through a target table. An AHB-Lite slave
in its own clock domain loads every table and reads the neurons back.

This note gives what is seen at the ports and registers of ``nsc_core``, and
the tile port that the core drives. The numbers and rules that verification
needs are given here once.

Ports of nsc_core
-----------------

=====================  =====  ======  =====  ======================================
Port                   Dir    Width   Edge   Meaning
=====================  =====  ======  =====  ======================================
``core_clk``           in     1       west   core clock, 1.1 GHz
``core_rst_n``         in     1       west   core reset, active low, asynchronous
``fab_clk``            in     1       west   fabric clock, 500 MHz, asynchronous
``fab_rst_n``          in     1       west   fabric reset, active low, asynchronous
``spike_in_valid``     in     1       south  spike packet offered
``spike_in_ready``     out    1       south  spike packet taken when both are high
``spike_in_data``      in     16      south  spike packet
``tick_in``            in     1       south  one-cycle tick pulse on ``core_clk``
``spike_out_valid``    out    1       north  spike packet offered
``spike_out_ready``    in     1       north  spike packet taken when both are high
``spike_out_data``     out    32      north  spike packet
``ahb_hsel``           in     1       west   AHB-Lite slave select
``ahb_haddr``          in     16      west   byte address
``ahb_htrans``         in     2       west   transfer type
``ahb_hwrite``         in     1       west   write
``ahb_hsize``          in     3       west   transfer size
``ahb_hwdata``         in     32      west   write data
``ahb_hready``         in     1       west   bus ready (HREADY)
``ahb_hreadyout``      out    1       west   slave ready
``ahb_hrdata``         out    32      west   read data
``ahb_hresp``          out    1       west   response, 1 is ERROR
``scan_en``            in     1       west   scan enable, 0 in functional mode
``scan_in``            in     17      west   scan chain inputs
``scan_out``           out    17      west   scan chain outputs
=====================  =====  ======  =====  ======================================

Every output is driven from a flip-flop, except ``ahb_hreadyout`` and
``ahb_hresp``, which may be decoded from flip-flops in the fabric domain.
``spike_in_*``, ``tick_in`` and ``spike_out_*`` are synchronous to
``core_clk``. The ``ahb_*`` ports are synchronous to ``fab_clk``.

Scan chains 0 to 15 hold ``core_clk`` flops, two chains for each tile
(tile ``t`` carries chains ``2t`` and ``2t+1``). Chain 16 holds the
``fab_clk`` flops. In the RTL the scan outputs are tied low and the chains
are stitched after synthesis.

Spike packets
-------------

Spike-in packet (``spike_in_data``):

=======  =====  =========================================================
Bits     Name   Meaning
=======  =====  =========================================================
7:0      axon   axon index, 0 to 255
13:8     tick   delivery tick, modulo 64
15:14    --     ignored
=======  =====  =========================================================

Spike-out packet (``spike_out_data``):

=======  =====  =========================================================
Bits     Name   Meaning
=======  =====  =========================================================
7:0      axon   axon index at the destination, from the target entry
13:8     tick   delivery tick: the tick that swept the neuron plus the
                entry's delay, modulo 64
15:14    --     zero
23:16    dx     destination offset in x, from the target entry
31:24    dy     destination offset in y, from the target entry
=======  =====  =========================================================

Bits 15:0 of an outgoing packet are a spike-in packet for the destination
core. The mesh router uses ``dx`` and ``dy``.

Both links follow valid/ready. A packet is transferred on a rising edge of
``core_clk`` where valid and ready are both high. ``spike_out_valid`` stays
high and ``spike_out_data`` stays stable until the packet is taken.

Ticks
-----

The core keeps a 6-bit tick number ``N``. After a core reset ``N`` is 0 and
no tick number has been loaded. Every ``tick_in`` pulse sets ``N`` to
``N + 1`` modulo 64, or to the loaded value (see ``TICK``), and starts the
tick numbered ``N``. Pulses of ``tick_in`` must be at least 16 ``core_clk``
cycles apart.

Each tick has a slot in the scheduler ring, slot ``N``. Handling a tick
begins by reading and clearing its slot. The reference tick ``R`` is the
newest tick whose slot has been read and cleared. A tick is handled in one
of three ways:

- It is processed when ``CTRL.ENABLE`` is 1 at its slot read. Its active
  axons are integrated, its neurons are swept, and fired neurons send
  packets.
- It is skipped when ``CTRL.ENABLE`` is 0 at its slot read. Its slot is
  read and cleared without integration, and its spikes are counted in
  ``SKIP_SPIKES`` and the tick in ``SKIP_TICKS``.
- It is skipped when a further ``tick_in`` arrives while it is still
  pending (waiting for the tick in progress). It is counted in the same way.

At most one tick is in progress and at most one is pending. A ``tick_in``
that finds a tick in progress is pending whatever ENABLE is. A pending tick
starts so that its first row follows the last sweep operation of the tick in
progress, so its slot read comes a few cycles before that sweep ends. A
waiting table access goes first (see Table accesses and ticks).

Spike acceptance
----------------

A spike packet for delivery tick ``d`` is accepted and stored if a tick
number has been loaded since the last core reset and ``(d - R) mod 64`` lies
in 1 to 32. Any other packet is dropped and counted in ``DROP_COUNT``: it is
late, out of range, or arrived before the tick number was loaded. A dropped
packet is still taken from the link.

A stored spike sets the bit of its axon in slot ``d``. Two packets for one
axon and tick set the bit once. The spike is integrated when tick ``d`` is
processed, or counted in ``SKIP_SPIKES`` when tick ``d`` is skipped.

``spike_in_ready`` is low during a core reset, during the clear of all 64
slots that follows it (64 cycles, plus the reset synchronizer), and for up to
four cycles around each slot read. Every packet taken before such a read is
either in that slot's word when it is read, or dropped and counted. No stored
spike is ever lost or delivered 64 ticks late.

Neurons
-------

Neuron ``n`` (0 to 255) lives in tile ``n / 32`` as local neuron ``n mod 32``.
It has these fields:

==========  ======  ======  ============================================
Field       Width   Kind    Meaning
==========  ======  ======  ============================================
WEIGHT0..3  9       signed  weight added for an active axon of type 0..3
LEAK        9       signed  added at the sweep
THRESHOLD   20      signed  the neuron fires when the swept sum reaches it
MEMBRANE    20      signed  membrane potential, read only
==========  ======  ======  ============================================

All arithmetic saturates to the 20-bit signed range, -524288 to 524287.
``sat(x)`` below is ``x`` clamped to that range.

A processed tick runs in two phases.

1. Integration. The active axons of the slot are taken in ascending axon
   order. For active axon ``a`` with type ``t`` and crossbar row ``C[a]``,
   every neuron ``n`` with bit ``C[a][n]`` set does
   ``MEMBRANE = sat(MEMBRANE + WEIGHTt)``. The order matters because each
   step saturates.
2. Sweep. Every neuron computes ``s = sat(MEMBRANE + LEAK)``. If
   ``s >= THRESHOLD`` the neuron fires and ``MEMBRANE`` becomes 0,
   otherwise ``MEMBRANE`` becomes ``s``.

A fired neuron ``n`` of tick ``T`` reads target entry ``n``. If the entry's
ENABLE bit is set, one packet leaves with tick ``(T + DELAY) mod 64``.
Packets of one tile leave in ascending neuron order, and all packets of a
tick ``T`` from one tile leave before any of its packets from tick ``T+1``.
The order between tiles is free.

With ticks back to back, the fired neurons of tick ``T`` drain while tick
``T+1`` starts. A packet with a delay of 1 that reaches a receiving core
after that core has read slot ``T+1`` is late and is dropped there, and under
full load most of them do. A delay of 2 is the smallest that is always
delivered under full load, as long as ``tick_in`` comes no faster than a
fully loaded tick (288 cycles apart). A delay of 0 is never delivered.

Each tile holds two fired vectors. A sweep needs a vector that has drained.
At most seven fired neurons of a tile have left its vectors without having
reached ``spike_out_data``. Three of them are held between the tile's
output register and its three-entry buffer in the north spine, which the
tile's three credits bound, one in the drain register ahead of the target
table, and three in the table read and the skid buffer behind a stalled
``spike_out_data``. When the north link stalls long enough for both vectors
of a tile to hold undrained neurons, the next sweep waits. Ticks that arrive meanwhile are
pending or skipped as above, and the tick number keeps following
``tick_in``.

Throughput
----------

With all 256 axons active, a processed tick takes at most 300 cycles from
its slot read to its last sweep update, and integrates one row of 256
neurons in every cycle from its first row update to its last. The core
measures both figures in ``TICK_CYCLES``, ``ROW_OPS`` and ``ROW_CYCLES``.
The synaptic update rate of a tick is ``256 * ROW_OPS / ROW_CYCLES``.

Latencies fixed for the sequencer: a row at a tile's south port updates the
membrane within 4 cycles, and a slot read reaches the first membrane update
within 8 cycles.

AHB-Lite slave
--------------

The slave takes word transfers (``ahb_hsize`` 2) at word-aligned addresses.
A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high on a rising edge of ``fab_clk``. Its data phase holds
``ahb_hreadyout`` low until the access has been done in the core clock
domain, then completes with OKAY. Reads return the word in ``ahb_hrdata``
in the cycle that ``ahb_hreadyout`` is high. ``ahb_hrdata`` then holds that
word until the next read completes with OKAY. Writes, ERROR responses and
IDLE or BUSY transfers leave it unchanged, and a fabric reset clears it to 0
once the reset synchronizer has acted.

The slave answers with the two-cycle ERROR response (``ahb_hresp`` high,
``ahb_hreadyout`` low then high) and has no effect when:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the map below, or is marked reserved;
- the core is in reset as seen in the fabric domain, which holds until up
  to 8 ``fab_clk`` cycles after ``core_rst_n`` rises;
- the fabric domain itself is still in reset. A transfer gets ERROR at the
  first two ``fab_clk`` edges after ``fab_rst_n`` rises, either at the
  third, and is served from the fourth.

Writes to read-only registers are ignored and complete with OKAY.
``ahb_htrans`` IDLE and BUSY transfers complete at once with OKAY and no
effect.

Register map
------------

========  ============  ====  ================================================
Address   Name          Kind  Contents
========  ============  ====  ================================================
0x0000    CTRL          rw    [0] ENABLE; reset 0
0x0004    STATUS        ro    [0] READY: slot clear after reset done;
                              [1] ACTIVE: a tick is in progress;
                              [2] PENDING: a tick is waiting for its slot
                              read;
                              [3] LOADED: a tick number has been loaded
0x0008    TICK          rw    read: [5:0] ``N``, [8] load waiting;
                              write: [5:0] the number for the next
                              ``tick_in`` that finds ENABLE 0
0x0010    DROP_COUNT    rc    packets dropped
0x0014    SKIP_TICKS    rc    ticks skipped
0x0018    SKIP_SPIKES   rc    stored spikes of skipped ticks
0x001C    TICK_CYCLES   rc    worst cycles from slot read to last sweep
                              update, both included, over processed ticks
0x0020    ROW_OPS       ro    row operations of the last processed tick
0x0024    ROW_CYCLES    ro    cycles from the first to the last row update
                              of the last processed tick, both included;
                              0 for a tick with no active axon
0x0040    XBAR_CMD      rw    write: [7:0] row, [8] 1 writes the staging
                              register into the row, 0 reads the row into
                              the staging register; read: last written
0x0060 +  XBAR_STAGE    rw    staging word ``k`` (0 to 7) holds bits
4k                            ``32k`` to ``32k+31`` of a row, one per neuron
0x0080 +  AXON_TYPE     rw    word ``i`` (0 to 15) holds the 2-bit types of
4i                            axons ``16i`` to ``16i+15``, axon ``16i+j`` in
                              bits ``[2j+1:2j]``; reset 0
0x0400 +  TARGET        rw    target entry of neuron ``n`` (0 to 255)
4n
0x2000 +  NEURON        rw    field ``f`` of neuron ``n``: 0 to 3 WEIGHT0..3,
32n + 4f                      4 LEAK, 5 THRESHOLD, 6 MEMBRANE (read only),
                              7 reserved; fields reset to 0
========  ============  ====  ================================================

Counters marked ``rc`` are 32 bits, wrap, and are cleared by any write. A
clear wins over an increment in the same cycle, so that event is not
counted.
``TICK_CYCLES`` keeps the largest value since it was cleared. Signed fields
read back sign-extended to 32 bits, and a write takes the low bits of the
word. Unused register bits read 0. The crossbar rows and target entries are
not cleared by any reset. Neuron fields, axon types, counters, ``ROW_OPS``,
``ROW_CYCLES``, ``XBAR_CMD``, ``CTRL`` and the staging register are cleared
by a core reset. A tick's figure enters ``TICK_CYCLES`` when its sweep
starts, and ``ROW_OPS`` and ``ROW_CYCLES`` take a tick's figures when its
walk ends.

Target entry:

=======  ======  ====================================================
Bits     Name    Meaning
=======  ======  ====================================================
7:0      AXON    axon index at the destination
12:8     DELAY   ticks from the sweep to delivery, 1 to 31
14:13    --      reserved, write 0
15       ENABLE  1 sends a packet when the neuron fires
23:16    DX      destination offset in x
31:24    DY      destination offset in y
=======  ======  ====================================================

Loading the tick number
-----------------------

A write to ``TICK`` arms a load with the written number. The next
``tick_in`` that finds ``CTRL.ENABLE`` at 0 sets ``N`` to that number in
place of ``N + 1``, reads and clears slot ``N`` as a skipped tick, marks the
tick number as loaded, and disarms the load. The load's tick is skipped even
if ENABLE is 1 again at its slot read. While ENABLE is 1 an armed load
waits. A second write before the load takes effect replaces the number.
Write ``TICK`` only while LOADED is 0. A load while LOADED is 1 leaves the
stored spikes in their slots. After a core reset every spike packet is dropped until a load has
taken effect, so a core that was reset alone never stores spikes against a
tick number that differs from the mesh.

The bring-up order is: load the tables, write ``TICK`` with the mesh's
next tick number, wait for that ``tick_in``, then set ``CTRL.ENABLE``.

Table accesses and ticks
------------------------

Accesses to ``XBAR_CMD`` (the row access itself), ``AXON_TYPE`` and
``NEURON`` use the crossbar, the types or the tiles, which a tick in
progress uses in every cycle. Such an access waits until no tick is in
progress, or, while a tick is pending, until the tick in progress has issued
its last sweep. At most one waiting access is served between two ticks, and
the pending tick's slot read is held back until it has been served (at most
8 cycles). An access therefore waits at most about one tick, 300
``core_clk`` cycles, plus the crossing, even under full load with ticks back
to back. A sweep that waits for a stalled north link holds a waiting access
for as long. Each access served that way delays the pending tick by up to 8
cycles, so with ``tick_in`` as fast as fully loaded ticks a steady stream of
such accesses can make the core fall behind, and a later tick is then
skipped as a pending one. ``XBAR_STAGE``, ``TARGET`` and the registers do not wait for a gap.

A ``TARGET`` access takes the target table for one cycle and the fire drain
waits that cycle. No packet is lost or reordered, and which of the two goes
first is free.

Accesses are done one at a time, in order. An access to ``XBAR_STAGE``
always completes before a later ``XBAR_CMD`` starts.

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken into
its own domain through a reset synchronizer. ``core_rst_n`` resets
everything clocked by ``core_clk``, the tiles included. ``fab_rst_n``
resets the AHB-Lite slave and the fabric half of the crossing.

Each reset must be held low for at least 32 ``core_clk`` cycles and at
least 16 ``fab_clk`` cycles, with both clocks running. That covers the
synchronizer, the tile reset registers, the clock-gate latch and a gated
edge in the core, and the time for the other domain to see the reset and
withdraw its half of the crossing.

==================  ==========================================================
Event               Result
==================  ==========================================================
``core_rst_n`` low  Neurons, axon types, counters, ``CTRL``, tick state,
alone               fired vectors and staging are cleared. Packets in the
                    tiles and the north spine are lost. ``spike_in_ready``
                    and ``spike_out_valid`` are low from the fifth
                    ``core_clk`` edge after ``core_rst_n`` falls, or the
                    sixth when it falls close to an edge, and a packet
                    taken before then is lost with the reset. After reset
                    the scheduler is cleared (64 cycles) before
                    ``spike_in_ready`` rises. A ``tick_in`` during the clear
                    is handled as any other, and its slot reads empty. A
                    ``tick_in`` at the first three ``core_clk`` edges after
                    ``core_rst_n`` rises, or the fourth when it rises close
                    to an edge, is ignored. The crossbar and the target
                    table keep their contents. An AHB access that is
                    waiting completes with ERROR, and may
                    or may not have taken effect. An access that completes
                    before the reset reaches the fabric domain completes
                    normally. Accesses that start while the core is in
                    reset, as seen in the fabric domain, get ERROR.
``fab_rst_n`` low   The AHB-Lite slave and the fabric half of the crossing
alone               are reset. Ticks, spikes and packets go on undisturbed.
                    An access that was in progress may or may not have
                    taken effect, and never takes effect later. A cut
                    ``XBAR_CMD`` write can show its command in
                    ``XBAR_CMD`` without its row access. Its
                    response is not given, and the same holds for a
                    transfer that starts in the two ``fab_clk`` cycles
                    before the reset synchronizer has acted. Later
                    transfers during the reset get ERROR.
Both low            Both of the above.
==================  ==========================================================

During a reset the slave drives ``ahb_hresp`` low and ``ahb_hreadyout``
high, except for the ERROR response to a transfer that starts then.

Requests that meet
------------------

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Spike for slot ``d`` and the slot      Accepted before ``spike_in_ready``
read of ``d``                          falls: integrated in tick ``d``.
                                       After the read: ``R`` is ``d``, so the
                                       packet is late, dropped and counted.
Packets naming ``R``, ``R-1``,         ``R`` and ``R-1`` are dropped;
``R+1``, ``R+32``, ``R+33``            ``R+1`` and ``R+32`` are stored;
                                       ``R+33`` is dropped.
Spike for a tick that was skipped      The skip's read sets ``R``, so the
                                       packet is dropped.
Spike while ENABLE is 0                Stored if in the window; its tick's
                                       ``tick_in`` reads and clears it as a
                                       skipped tick.
``tick_in`` with a tick pending        The pending tick is skipped, and the
                                       new one is pending.
``tick_in`` with ENABLE 0              The slot is read, cleared and
                                       counted as a skipped tick.
AHB and fire drain on the target       One access per cycle. The order is
table                                  free. Nothing is lost.
AHB and a tick on crossbar, types      The access waits for the gap. With
or tiles                               ticks back to back, one access is
                                       served per tick.
Sweep and two undrained vectors        The sweep waits for a vector.
Two spikes for one axon and tick       One bit, one integration.
Register read and a change of that     The value before or after the change.
register (``STATUS``, ``TICK``, a
counter)
Table access and a ``tick_in`` that    The access goes wholly before or
reach the core close together          wholly after that tick, and which is
                                       free.
=====================================  =======================================

Tile port
---------

Each ``nsc_tile`` holds 32 neurons. Every input and output is registered
inside the tile at its edge. The south port carries one operation a cycle:

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``core_clk``           in     1       core clock
``rst``                in     1       synchronous reset, active high, registered
                                      in the core
``scan_en``            in     1       scan enable, also the clock gates' test enable
``scan_in``            in     2       scan chain inputs
``scan_out``           out    2       scan chain outputs
``south_wake``         in     1       opens the tile's root clock gate
``south_op``           in     3       0 NOP, 1 ROW, 2 SWEEP, 3 WRITE, 4 READ
``south_data``         in     32      ROW: row slice, bit ``j`` for neuron ``j``;
                                      WRITE: field value; SWEEP: [5:0] tick
``south_type``         in     2       ROW: axon type
``south_neuron``       in     5       SWEEP, WRITE, READ: local neuron
``south_field``        in     3       WRITE, READ: field number as in ``NEURON``
``north_fire_valid``   out    1       a fired neuron is sent
``north_fire_neuron``  out    5       its local index
``north_fire_tick``    out    6       the tick that swept it
``north_fire_ready``   in     1       one credit returned in each cycle it is high
``north_read_valid``   out    1       READ result
``north_read_data``    out    32      READ result, sign-extended
``north_busy``         out    1       the next sweep has no drained vector
=====================  =====  ======  ==============================================

The rules of the tile port:

- ``south_wake`` is high from at least two cycles before the first
  operation until the last operation has been sent.
- A sweep is 32 SWEEP operations in consecutive cycles, for neurons 0 to 31
  in order, all with the same tick. It is sent only after ``north_busy``
  has been low in a cycle at least 8 cycles after the end of the previous
  sweep, so that ``north_busy`` has caught up.
- The tile starts with three credits and sends a fired neuron only while it
  holds one. The core returns one credit for each entry it takes from its
  three-entry buffer for the tile.
- A READ offered in cycle *n* answers with one ``north_read_valid`` pulse
  in cycle *n* + 2. A READ fewer than 4 cycles after a ROW, SWEEP or WRITE
  of the same neuron returns the value before or after it. A READ of field
  7 returns a free value.
- ``rst`` is registered at the edge like every input, so the tile takes no
  operation while ``rst`` is high or in the cycle after it falls. The tile
  takes a ``rst`` pulse of at least 2 cycles, since its fields are written
  with zero in the second, and the core holds it for at least 31 cycles.
- A WRITE to field 6 (MEMBRANE) or field 7 has no effect, as at the
  ``NEURON`` registers.
- The tile's root clock gate stays open while any operation, fired neuron,
  output or credit is outstanding, so that no credit arrives at a stopped
  clock.
- The root gate is closed in every cycle where ``rst``, ``south_wake`` and
  ``north_fire_ready`` were low in the cycle before, no operation was taken
  in the four cycles before, every fired neuron has been sent with all
  three credits back, and ``north_fire_valid``, ``north_read_valid`` and
  ``north_busy`` are low.
