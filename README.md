# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core placed, run core_place_1](runs/core_place_1.png)

The design is not signed off. Both levels are placed, and the tile has its scan
chains, clock tree and global route; detailed routing, GDS and the whole
sign-off run are still to come.

## Targets and results

Figures come from the runs named, on commit `c269663` for the flow and
`962b602` for the bench and mutants (the RTL is the same in both). The checks
of gating, reset and scan ran on commit `ff8bb6f`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking) | all pass | 12 of 12 | sign-off `bench` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.8%, tile 99.2% and 97.6% | sign-off `coverage` on `bbcd6b8` |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `mutants_1` run 3 |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `mutants_1` run 3 |
| Tile cells | planned 22,000, at most 44,000 | 23,477 synthesized, 22,658 placed | `tile_place_1` |
| Core-level cells | planned 10,000, at most 20,000 | 15,986 synthesized | `core_place_1` |
| Tile utilization | 58% | 57% | `tile_place_1` |
| Placed setup at SS, tile | WNS no worse than -45 ps | +172.3 ps, TNS 0 | `tile_place_1` |
| Placed setup at SS, core | WNS no worse than -45 ps | +60.3 ps, TNS 0 (with a 10% derate on the tile's view, since removed) | `core_place_1` |
| SLVT share | at most 28% of cells | tile 27.4%, core 20.2% (placed) | `tile_place_1`, `core_place_1` |
| Flops behind clock gates | at least 90% | 98.2% of 29,260 | `scripts/check_gating.py` on the placed levels |
| No control output unknown after reset | none | none | `scripts/check_reset_x.sh` (Icarus, four-state) |
| Scan shift through every tile chain | every flop on a chain, at most 2,000 a chain | 1,657 and 1,656 flops shift | `scripts/check_scan.py` on the tile after its clock tree |
| Setup and hold at SS and FF, tile at global route | no negative slack | setup +0.2 ps, hold +19.9 ps (flow's figures) | `tile_grt_1` |
| Setup and hold at SS and FF, routed, by sign-off | no negative slack | not run yet | |
| Idle and 10% power, as shares of full load | at most 15% and 30% | not run yet | |
| Static IR drop | tile 0.6%, core 1.8% | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes and the review table.
- The Python reference model, the full RTL at the planned size, and the bench,
  whose twelve runs pass on the RTL.
- Constraints for both levels in both modes, and the flow through placement at
  both levels on the floorplan that `scripts/floorplan.py` derives.

Open:
- The core's scan chains are not stitched; the tile's two chains are.
- Detailed routing, GDS and views of the tile; the core's clock tree and
  routing; the whole sign-off run at either level. Until then only `lock`,
  `design`, `bench`, `coverage`, `mutants` and the early sign-off have run.
- The tile's clock insertion is about 400 ps at SS and hold repair added
  about 3,000 buffers, mostly on scan inputs (`runs/tile_grt_1.rst`).
- The tile's first detailed route was stopped at 9 stubborn violations near
  the supply grid's via stacks on M3; no routed database was kept.
- The bench's twelve runs take 55 s in all, above the 40 s that sign-off
  advises for gate-level and mutant runs, because every AHB access crosses a
  four-phase handshake.
- Two mutant survivors are real gaps in the bench (a weight bit and a leak bit
  whose random values happen to be 0); see `runs/mutants_1.rst`.
- The project's own checks of flat timing across the levels, idle and 10%
  power ratios, and clock slew are not written yet. The scan shift check has
  run on the tile only; the core's chains are not stitched.
- Each case of the second design review has a planted fault in
  `tests/faults/` that the bench catches; the sign-off `faults` check that
  plants them has not run yet, since it belongs to the whole run.

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3.

## Build and test

The test that CI runs:

    make test

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, and,
beside them, the tile's flow through global placement with the flow's own checks
(no unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies), `scripts/check_floorplan.py` and `signoff run --early` on
both levels, and the four-state reset simulation. It took 15 minutes from a
clean checkout on this machine's 15 cores.

Each of the project's own checks has been seen to fail on a bad input:

| Check | Bad input | What it printed |
|---|---|---|
| CI constraint check (`scripts/ci_flow.sh`) | a false path to a port that does not exist | `STA-0366 port 'no_such_port' not found`, `STA-0473 no valid objects` |
| `scripts/check_floorplan.py` | a scan enable disconnected, `MAX_ROUTING_LAYER = M7` | `FAIL scan pins`, `FAIL top routing layer` |
| `scripts/check_reset_x.sh` | `tests/faults/spike_out_valid_reset.patch` | `RESET_X FAIL: 28 cycles with an unknown control output` |
| `scripts/check_gating.py` | the core's database alone | `FAIL gating: ... 81.3%, limit 90%` |
| `scripts/check_scan.py` | the tile's placed netlist, before stitching | `SCAN FAIL`, no flop on a chain |
| the bench | the six other patches in `tests/faults/` | a `BENCH FAIL` line in the run named for each case |

The flow, stage by stage, each redone only when the content of its inputs
changes (`build/` may start empty):

    make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views
    make core-synth core-floorplan core-place
    make tile-picture core-picture RUN=2

Sign-off of one level, into a folder of its own:

    signoff run signoff/nsc_tile.toml --only lock,design,bench --out build/signoff_tile

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` the macros' behavioural models |
| `tb/`, `model/`, `tests/cases/` | the bench, the reference model, and generated stimulus with its generator |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/` | ORFS configurations and hooks, floorplan, scan swap, views, checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | interface, plan, integration notes, design review |
| `runs/` | the table of runs and a record of each |
