Mutants, runs 1 to 3
====================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14. The tile is tested where it stands in the
core, so its draw runs the core's bench too.

The first runs were on the RTL of commit ``06bb76b`` with the bench of
``ea73bb6``. The core's draw passed at 26 of 30, the tile's failed at 25::

  FAIL  mutants      1 of 2 items passed, 237 s
  survivor 1 (all): rtl/nsc_tile.sv:186: bit 20 of 'neuron_weight[j] & ...' stuck at 0, in the logic of read_weight
  survivor 9 (all): rtl/nsc_neuron.sv:126: g_neuron[15].neuron.sum[20] stuck at 0 in '~sum[MEMBRANE_BITS]'
  survivor 90 (control): rtl/nsc_neuron.sv:67: 'field == FIELD_THRESHOLD' stuck at 1

The survivors showed four gaps in the bench. It read back only a sample of
neurons, no run drove a neuron into negative saturation, every run wrote
THRESHOLD last (so a threshold that every field write also loaded looked
right), and the final membranes of the workload were never read. The bench
now reads back all seven fields of all 256 neurons, writes THRESHOLD first,
saturates the neurons of two tiles at both ends, adds walk patterns in every
byte, and reads every membrane at the end of workload and load10.

=====  ===============  ===============  ===============  ===============
Run    Core, all        Core, control    Tile, all        Tile, control
=====  ===============  ===============  ===============  ===============
1      26 of 30         19 of 20         25 of 30         17 of 20
2      28 of 30         18 of 20         28 of 30         19 of 20
3      28 of 30         18 of 20         28 of 30         19 of 20
=====  ===============  ===============  ===============  ===============

Run 3 used commit ``962b602``, after the bench learned to catch the planted
faults of the access gap and the held address. Its survivors are those of run
2, listed below.

Run 2 used the RTL of ``c71d2af`` and the bench of ``3e394b2``. Its
survivors, with our reading of each:

- Core: a weight bit of tile 0 neuron 19 and a leak bit of tile 6 neuron 17
  stuck at 0. Both are real gaps: the random values written there have that
  bit at 0. A second pass with complemented values would catch them.
- Core: ``update_valid`` stuck at 1 in the tile. It feeds only the root clock
  gate's enable, so the gate stays open and only power changes.
- Core: ``!request_write`` stuck at 0 in the slave's read-data load, so
  ``ahb_hrdata`` also loads on write completions. The interface specifies
  ``ahb_hrdata`` only in the cycle that a read completes.
- Tile: ``rst`` stuck at 1 in the addend's gate enable. The addend is used
  only in the cycle after a load, so only power changes.
- Tile: ``field[2]`` stuck at 0 in the weight 3 write enable. It changes only
  a write to field 7, which the slave refuses with ERROR.
- Tile: the tile reset dropped from ``port_write``. The core's sequencer
  sends NOP from the cycle its own reset register rises, which is the cycle
  the tile's reset register rises, so the reset branch is redundant there.

The bench's twelve runs took 41 s in all in run 2 and 55 s in run 3, above
sign-off's 40 s guide for gate-level and mutant runs. Nearly all simulated
time is AHB accesses, each a four-phase handshake of 16 to 24 ns. The
complement pass that would catch the two stuck bits costs about 3,000 more
accesses, so it waits until the runs are faster.
