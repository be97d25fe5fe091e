Mutants, run 4
==============

Run 4 used the RTL of commit ``6ea6250``, which is the RTL of run 3, with the
bench, the generator and the stimulus of the working copy on top of it. The
draw is the one of run 3, since no RTL changed.

Cause
-----

Run 3 left two survivors that were real gaps in the bench: bit 6 of WEIGHT0
of tile 0 neuron 19 and bit 1 of LEAK of tile 6 neuron 17, both stuck at 0.
Every neuron field was written once per run with a random value, so about
half of the stored bits never held a 1 and about half never held a 0. The
readback of all seven fields of all 256 neurons could only see the bits that
the random value had set.

A single write cannot give one stored bit both values, so every field must be
written twice. We kept the second write and cut the cost of seeing it:

- The workload loads each weight and leak first as the bitwise complement of
  its final value. One tick with all 256 axons active then runs at thresholds
  that no neuron reaches. The generator checks that every neuron takes each
  of its four weights at least once in that tick, so any single stuck bit of a
  weight or leak moves its membrane, and the 256 membranes are read.
- The final values are then written over them and the workload runs as
  before, ending with the full readback.
- After the readback the thresholds are written as their complements and
  read again.
- Neurons whose complement sum would reach their threshold get the highest
  threshold for that tick and their own threshold back afterwards. These
  were one random neuron and the 16 saturating neurons whose threshold is
  -100.

The generator now records, for every stored bit of every neuron, whether a
readback or a membrane has shown it at 0 and at 1, and it stops if any bit is
missing either value. The bench learned one event flag, which inverts the
values of a generated series.

Results
-------

Scores and time of the bench's twelve runs, before and after. Wall times
were taken on a machine loaded by place-and-route, so simulated time is the
figure to compare. The sum is over the twelve runs' logs, and sign-off's own
figure is given for each run of its ``bench`` check. The times before are
those of the bench at ``6ea6250``, measured the same day.

=========================  ===============  ===================
Item                       Run 3            Run 4
=========================  ===============  ===================
Core, all                  28 of 30         30 of 30
Core, control              18 of 20         18 of 20
Tile, all                  28 of 30         29 of 30
Tile, control              19 of 20         19 of 20
Workload accesses          4,199            6,277
Workload simulated time    104 us           149 us
All runs, simulated time   352 us           397 us
All runs, summed wall      51.5 s           59.3 s
Sign-off's bench time      38.4 s           38.8 s and 43.6 s
=========================  ===============  ===================

Both former survivors are now caught by the workload run::

  25,all,caught,test=workload,"rtl/nsc_neuron.sv:39: g_tile[0].tile.g_neuron[19].neuron.g_weight[0].value[6] stuck at 0
  27,all,caught,test=workload,"rtl/nsc_neuron.sv:58: g_tile[6].tile.g_neuron[17].neuron.leak[1] stuck at 0

Survivors
---------

Core draw:

- ``update_valid`` stuck at 1 in tile 0. It feeds only the root clock gate's
  enable, so the gate stays open and only power changes.
- ``!request_write`` stuck at 0 in the slave's read-data load, so
  ``ahb_hrdata`` also loads on write completions. The interface specifies
  ``ahb_hrdata`` only in the cycle that a read completes.

Tile draw:

- ``field[2]`` stuck at 0 in the weight 3 write enable of neuron 15. It
  changes only a write to field 7, which the slave refuses with ERROR.
- The tile reset dropped from ``port_write``. The core's sequencer sends NOP
  from the cycle its own reset register rises, which is the cycle the tile's
  reset register rises, so the reset branch is redundant there.

The survivor of run 3 with ``rst`` stuck at 1 in the addend's gate enable was
set aside by sign-off this time, as a change of power alone, and redrawn.
None of the four survivors is a gap in the bench.

Coverage
--------

Sign-off's ``coverage`` check on the core with this bench reached 99.3% of
lines (814 of 820) and 98.8% of branches (343 of 347), the same figures as
before. The lines and branches not reached are in the sequencer and one
case item of the tile.

Open
----

- The bench is slower. The extra 2,078 accesses add 45 us of simulated time
  (13%), and we found no idle time that could be cut without weakening a
  check. Sign-off's guide of 40 s was already exceeded before this run.
- The flag that marks the lowest threshold (``threshold_minimum``) is not a
  field and is not covered neuron by neuron. Stuck at 0, it shows only in a
  neuron whose threshold is the lowest value while its sum saturates
  downward.
- The planted faults of ``signoff/nsc_core.toml`` still fail as they
  should: sign-off's ``faults`` check passed 7 of 7 with this bench.

Tile bench and the root gate
----------------------------

The survivors of the signed-off draws (core 100, tile 15 and 104) change
nothing that the core's ports show, and the core's bench sees only those
ports. Sign-off does not let it reach inside the design, and it already
has the twelve runs allowed, so it can't watch a tile's root clock gate.
The tile now has a bench of its own, ``tb/nsc_tile_tb.sv``, declared as
an ``[[extra_bench]]`` of ``signoff/nsc_tile.toml`` with one run,
``test=root_gate``. It drives ``nsc_tile`` at its own ports, where it can
send what the core never sends, and checks every answer against a model of
the 32 neurons.

The gate must stay open while an operation, fired neuron, output or credit
is outstanding (Gayal-NSC interface, Tile port), and its enable is ORed
with the reset (Gayal-NSC implementation plan, Reset). The bench takes the
converse as its rule. The gate must be closed in every cycle that meets all
of these conditions:

- ``rst``, ``south_wake`` and ``north_fire_ready`` were low in the cycle
  before, since every input is registered at the tile's edge.
- No operation was taken in the four cycles before, the interface's bound
  from a row at the port to its membrane update.
- Every fired neuron has been sent and all three credits are back.
- ``north_fire_valid``, ``north_read_valid`` and ``north_busy`` are low.

The gate is not a port, so the bench looks at it through one. In every
such cycle it offers a READ with ``south_wake`` low, which the tile port
rules never let a driver send. A closed gate never registers it, and an
answer two cycles later fails the assertion ``root_gate_closed``. The run
probes 67 idle cycles, after each reset, each readback and each drain of
fired neurons.

Two more cases lie outside what the core sends:

- A WRITE is offered in every cycle of a reset and in the cycle after
  ``rst`` falls. The tile registers ``rst`` at its edge like every other
  input, so it is still in reset in that cycle and must refuse the WRITE.
  The next cycle is idle and is probed.
- Every neuron gets a WRITE to field 6 (MEMBRANE, read only) and to field 7
  (reserved, carrying the complement of WEIGHT3), and all seven fields are
  then read back. The slave ignores writes to read-only registers and gives
  a reserved address no effect. The tile port carries the field numbers of
  ``NEURON``, so we hold it to the same rule.

The rest of the run loads and reads back every field, runs four ticks of
rows and sweeps, returns credits at random and then holds them until both
fired vectors are full, and resets the tile with credits and fired neurons
out. It simulates 1.25 us in 0.02 s.

Results
~~~~~~~

The tile's draw was run again with ``--only coverage,mutants`` on three
cores. It is the draw of the signed-off run, since no RTL changed.

========================  ==========  ======================================
Item                      Before      With the tile bench
========================  ==========  ======================================
Tile mutant 15            survived    caught, ``nsc_tile_tb.test=root_gate``
Tile mutant 104           survived    caught, ``nsc_tile_tb.test=root_gate``
Tile, all                 29 of 30    30 of 30
Tile, control             19 of 20    20 of 20
Tile coverage, lines      99.2%       100% (126 of 126)
Tile coverage, branches   97.6%       100% (41 of 41)
========================  ==========  ======================================

The core's bench alone still gives 96.7% and 95.0%, which is what binds at
a release. From the draw's records and the runs' logs::

  15,all,caught,nsc_tile_tb.test=root_gate,"rtl/nsc_neuron.sv:30: g_neuron[0].neuron.field[2] stuck at 0 ...
  104,control,caught,nsc_tile_tb.test=root_gate,"rtl/nsc_tile.sv:92: tile_reset stuck at 0 as the condition ...
  15:  BENCH FAIL root_gate: READ returned 000000c7, expected ffffff38 (cycle 615, 559000 ps)
  104: BENCH FAIL root_gate: root clock gate open in cycle 11: no operation, no fired neuron
       and every credit back (cycle 13, 11000 ps)

Mutant 15 writes the field 7 value into WEIGHT3 of neuron 15, and the
readback shows it. Mutant 104 lets the refused WRITE set ``port_write``,
which holds the root gate open in the first idle cycle after reset, so the
probe of that cycle is answered.

The core's survivor 100 (``update_valid`` stuck at 1 in tile 0) is not
counted by this bench. The core's draw runs only the core's benches, and an
extra bench there must have ``nsc_core`` as its top. To see the assertion
act on that change, ``update_valid`` was held at 1 in a copy of the RTL,
and the tile bench was built against it with sign-off's Verilator options.
It fails at the first probe after reset, with a start of zeros and with a
start of all ones::

  BENCH FAIL root_gate: root clock gate open in cycle 11: no operation, no fired neuron
  and every credit back (cycle 13, 11000 ps)

The planted fault ``credit_gate``, tried the same way, ends in
``BENCH FAIL root_gate: 28 fired neurons and 0 credits still out after 600
cycles``.

Bench time
~~~~~~~~~~

The core's bench did not change. Times are wall clock on a shared machine,
and the tile's checks ran on three cores, so the two sides of the table are
not strictly comparable.

==================================  ==============  ======================
Item                                Before          After
==================================  ==============  ======================
Core's twelve runs, ``bench``       70 s            75 s
Tile bench, ``test=root_gate``      none            0.02 s (1.25 us)
Tile ``coverage`` check             126 s           165 s
Tile ``mutants`` check              765 s           692 s
==================================  ==============  ======================

Open and unchecked
~~~~~~~~~~~~~~~~~~

- Core survivor 100 stands, and the core's control draw stays at 19 of 20.
  The core's draw was not run again, since its RTL and bench are unchanged.
- Extra benches do not count at a release, and ``gatesim`` does not run
  them, so the tile bench has run on the RTL alone.
- The rule allows the interface's four cycles after every operation, and
  the tile closes its gate sooner after a READ or WRITE. A gate that stayed
  open up to three cycles too long after one of them would pass.
- A READ of field 7 is not checked, because the interface gives it no
  value.
- Only ``coverage`` and ``mutants`` of the tile and ``bench`` of the core
  were run. The core's ``bench`` passed its twelve runs (16 of 16 items).
