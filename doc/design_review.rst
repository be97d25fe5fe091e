Gayal-NSC design review
=======================

The plan was reviewed before design work began, by reading it against the
requirements for failures in normal operation, at limits, on errors and on
mode changes, and by recomputing its budgets. Every finding below comes with
its failing case, and the plan was fixed for each. A second review of the
fixed plan found six more cases, and each is fixed in Gayal-NSC interface.

The last column names the run or test that covers each case. Every bench
run named there passes in sign-off's ``bench`` and ``gatesim`` checks, on
the RTL and on the final netlist, in the signed-off runs ``core_signoff_10``
at the core and ``clean_1`` at the tile. For each case of the second
review a patch in ``tests/faults/`` plants the failure in a copy of the
design, and sign-off's ``faults`` check of ``core_signoff_10`` saw the bench
fail on every one of them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 31 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Packets are stamped with the tick that is current when they drain.
       With ticks back to back, tick *T* + 1 starts at about E288 of *T*
       while up to 256 fired neurons of *T* drain until about E551. One
       tick's packets are then split between *T* + *d* and *T* + 1 + *d*,
       depending on arbitration.
     - high
     - Each fired vector carries the tick that swept it, and the packet is
       stamped with that tick plus the delay. With ticks back to back a
       delay of 1 arrives late and 2 is the smallest delivered (Gayal-NSC
       interface, Neurons).
     - bench run workload, passes
   * - 2
     - Synchronous resets sit behind closed clock gates. No operations are
       sent during a core reset, so the root, membrane, addend and
       configuration gates stay closed and their flops see no reset edge.
       Membranes keep a partial sum after a reset in mid-tick and are
       unknown after power-up, so ``north_fire_valid`` and
       ``spike_out_valid`` are unknown.
     - high
     - Every clock gate's enable is ORed with its domain's reset, the tile
       root gate included. The minimum reset length covers the
       synchronizer, the tile reset register, the gate latch and one gated
       edge.
     - bench run resets, passes; the four-state reset simulation
       (``make check-reset-x``, ``scripts/check_reset_x.sh``) finds no
       control output unknown after reset on the RTL. It runs in CI and
       with the own checks of core_signoff_10, and the planted fault
       ``spike_out_valid_reset`` fails it
   * - 3
     - ``north_fire`` uses valid/ready with a registered ready. The tile
       sees ready a cycle late, so a tile that requests alone has its index
       granted twice, and a ready that falls after a grant loses the next
       index.
     - medium
     - The tile sends on credits. A three-entry buffer for each tile in
       the north spine covers the registered round trip and returns one
       credit for each entry taken.
     - bench run fire_credit, passes
   * - 4
     - A spike accepted in the cycle before its slot read is lost without
       being counted. Its masked write lands beside the read, the read
       returns the old word and the clear erases the bit.
     - medium
     - ``spike_in_ready`` is low from as many cycles before each slot read
       as the spike-in path has registers, through the clear.
     - bench run tick_edge, passes
   * - 5
     - The update rate measured from the first to the last membrane update,
       sweep included, gives 228 or 114 on the planned workload, not 256.
     - medium
     - The rate is row operations times 256 over the cycles from the first
       to the last row update of a fully loaded tick (E7 to E262).
     - bench run workload, passes
   * - 6
     - Late packets are checked only against the tick in progress. A
       packet for *T* + 2 held back by the router arrives after *T* + 3 has
       started and is written into slot *T* + 2 modulo 64, to be integrated
       63 ticks late.
     - medium
     - Only delivery ticks 1 to 32 ahead are stored, and all others are
       dropped and counted. Target delays are 1 to 31. The second review
       moved the reference of this window (row 3 below).
     - bench run window, passes
   * - 7
     - A tick is dropped when one is already pending. With the router
       stalled for three tick periods the core's tick number falls one
       behind the mesh until reset, so every packet it sends or receives is
       one tick off.
     - medium
     - The tick number follows ``tick_in`` exactly. A ``tick_in`` that
       finds a tick pending skips the pending one, whose slot is read and
       cleared without integration and counted.
     - bench run backpressure, passes
   * - 8
     - A fabric reset alone while an access waits for the tick gap. The
       core finishes the old read about 300 cycles later and acknowledges
       it while the first access after the reset is requesting, so that
       write completes with OKAY and never takes effect.
     - medium
     - The access port watches its synchronized request for the whole
       access and drops the access without acknowledge when the request
       falls. An interrupted access may or may not take effect (Gayal-NSC
       interface, Resets).
     - bench run fabric_reset, passes
   * - 9
     - A tile of 46 x 93 um at 58% holds 2,480 um2 of cells, or 0.113 um2
       for each of 22,000 cells. Its 3,200 scan flops and 19,000 other
       cells need about 2,860 um2.
     - medium
     - Tiles are planned at about 50 x 100 um and the core at about
       470 x 260 um. The floorplan script derives tile size, outline and
       bump map from the synthesized area.
     - run tile_place_1: 3,256.7 um2 of cells after the scan swap, a die of
       55.188 x 108.000 um, 57% utilization after placement; run
       tile_route_4: 3,543 um2 of cells in that die after the tree, repair
       and routing (64%)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 31 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A credit returned after a tile's root clock gate has closed is lost.
       The tile never regains it and the core hangs.
     - medium-high
     - The root gate stays open while any credit is out, as well as while
       an operation, fired neuron or output is outstanding.
     - bench run fire_credit, passes; fault ``credit_gate`` fails it, and
       fails the tile's own bench run root_gate (Mutants, run 4, Tile bench
       and the root gate)
   * - 2
     - With ticks back to back there is no gap between ticks, so an AHB
       access to the crossbar, the types or the neurons can wait forever
       and the bus hangs.
     - medium-high
     - At most one waiting access is served after each tick's last sweep,
       and the pending tick's slot read is held back until it has been
       served. The wait is bounded by about one tick, plus any time that a
       sweep waits for a stalled north link (Gayal-NSC interface, Table
       accesses and ticks).
     - bench run access_gap, passes; fault ``access_gap`` fails it
   * - 3
     - The acceptance window lets spikes into a slot that has already been
       read, because the tick was skipped or its slot was read while the
       previous sweep still ran. Those spikes are integrated 64 ticks late.
     - medium
     - The window counts from R, the newest tick whose slot has been read
       and cleared (Gayal-NSC interface, Spike acceptance).
     - bench run window, passes; fault ``skipped_reference`` fails it
   * - 4
     - Spikes accepted while the core is disabled stay in their slots and
       are integrated 64 ticks late.
     - medium
     - Every ``tick_in`` with ``CTRL.ENABLE`` at 0 reads and clears its
       slot as a skipped tick.
     - bench run disabled, passes; fault ``disabled_slot`` fails it
   * - 5
     - A reset on one side of the AHB crossing changes the held address or
       data while the other side still sees a valid request or
       acknowledge, and captures the changed value.
     - medium
     - The held address, write-data and read-data registers have no reset
       and hold their value in reset. The minimum reset length covers the
       other side's withdrawal (Gayal-NSC interface, Resets).
     - bench runs resets and fabric_reset, pass; fault
       ``held_address_reset`` fails fabric_reset
   * - 6
     - After a core reset alone the core's tick number starts at 0 and no
       longer matches the mesh.
     - medium
     - ``TICK`` is loadable and takes effect at the next ``tick_in`` that
       finds ``CTRL.ENABLE`` at 0. Until it has been loaded every spike is
       dropped and counted (Gayal-NSC interface, Loading the tick number).
     - bench run tick_load, passes; fault ``unloaded_window`` fails it

Checked without a fault
-----------------------

The reviews also recomputed these and found them sound. The runs have
since measured most of them.

- A full tick of 295 cycles (limit 300), measured by the bench's workload
  run in ``core_signoff_10``. The latencies of 7 cycles from slot read to
  membrane (limit 8) and 3 from the south port (limit 4) are not measured
  on their own and show only through that figure.
- The crossbar read path at about 310 ps of 882 ps (an estimate from the
  macro's typical model), the row wire to the farthest tile at about
  400 ps, the walk loop at about 690 ps and the sweep's add, compare and
  load at about 800 ps. Sign-off's ``slack`` check closes every one of
  them at SS. The core's worst path runs inside the sequencer, from
  ``window_read_tile[1]`` into ``window_rdata[2]`` (+15.4 ps in
  ``core_signoff_10``), and the tile's is a port path (+12.6 ps in
  ``clean_1``).
- The port budgets, checked by sign-off's ``slack`` check at both levels
  and by ``make check-flat-timing`` across them.
- The IR split of 0.6% for the tile and 1.8% for the core (2.4% at the
  workload's power), against a drop of 0.457% in ``clean_1`` and
  1.49% in ``core_signoff_10``.
- A gated share of about 97%, against 98.2% from ``make check-gating`` on
  the placement of ``core_signoff_9``, which ``core_signoff_10`` keeps.
- A fire drain of at most 256 cycles a tick with two fired vectors, run by
  the bench's workload and backpressure runs, and scan shift with every
  gate's test enable on ``scan_en``, run through every chain of both final
  netlists by ``make check-scan`` on ``core_signoff_10``.

Review of the signed-off layouts
--------------------------------

A review of what has landed, on the signed-off layouts of
``core_signoff_6`` and ``tile_route_4``, found four more cases. Each is
answered below with the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 40 26

   * - Row
     - Finding
     - Cause and answer
     - Covered by
   * - 1
     - Flat and hierarchical setup disagreed on the path from
       ``spike_out_ready`` into ``spike_out/spike_out_data[6]``: +6.3 ps
       flat against +33.6 ps in sign-off (``core_signoff_6``).
     - The port delays count from the register nearest the mean clock
       arrival. The flat script took that mean over 29,179 registers, the
       tiles' included, and so picked a tile register clocked 27.4 ps
       later. Sign-off takes it over the core's own 2,669 registers, since
       the tiles and SRAMs are macros there. Sign-off's figure is right.
       The flat script now leaves the tiles' and SRAMs' clock pins out of
       the mean, fails if its reference differs from sign-off's, and gives
       +33.6 ps on that path.
     - ``make check-flat-timing`` on ``core_signoff_6``
   * - 2
     - Flat timing in ``shift`` listed 48,817 unconstrained endpoints (tile
       scan inputs 26,484, tile data inputs 19,832, core scan inputs 2,245,
       the crossbar SRAM's ``wd_in`` 256) and did not judge them.
     - The kit's Liberty of the clock gate disables the rising arc once
       ``scan_en`` holds the gate open, so no gated register saw a clock
       edge in ``shift``. Sign-off mends this in its own copies of the
       sequential libraries, and its ``constrained`` check passed in both
       modes. The flat script now reads those mended copies and fails on any
       unconstrained endpoint. It finds 0 in both modes, and was seen to
       fail with 65 on a scratch SDC without port delays.
     - ``make check-flat-timing`` on ``core_signoff_6``
   * - 3
     - Three mutants survived the signed-off draws because they change
       nothing at the core's ports: core mutant 100 (``update_valid`` stuck
       at 1 in tile 0, which holds the root clock gate open), tile mutant
       15 (a write to field 7 reaches WEIGHT3 of neuron 15) and tile mutant
       104 (the tile reset dropped from ``port_write``).
     - The tile has a bench of its own that drives it at its own ports,
       where it can send what the core never sends, and asserts that the
       root gate is closed in every cycle where nothing is outstanding. It
       catches tile mutants 15 and 104 (the tile draw now 30 of 30 and 20
       of 20) and ``update_valid`` held at 1 in a patched copy. Core mutant
       100 still survives the core draw (as mutant 99 from
       ``core_signoff_9`` on), because the core's bench may only see the
       core's ports.
     - tile bench run root_gate (Mutants, run 4, Tile bench and the root
       gate); the core mutant open
   * - 4
     - Core hold at FF is small in both analyses. Sign-off gives +6.4 ps
       from ``fire_arbiter/g_buffer[7].g_entry[0].stored[6]`` to
       ``g_entry[1].stored[2]/SI``, and flat timing +2.5 ps from
       ``g_tile[3].tile/north_fire_neuron[4]`` to
       ``fire_arbiter/g_buffer[3].g_entry[1].stored[4]/D``.
     - Both are limited by clock skew. In sign-off the capture clock is
       48.8 ps late after CRPR, and the path already holds three hold
       buffers. Flat, the tile register's clock is 45.4 ps early after CRPR
       at FF, because the two levels' trees are balanced at SS (Gayal-NSC
       implementation plan, Clock trees). Both pass, with little margin.
     - sign-off's ``slack`` check at FF on ``core_signoff_6``; ``make
       check-flat-timing``
