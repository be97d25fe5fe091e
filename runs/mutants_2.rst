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
