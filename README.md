# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core floorplan, run core_signoff_7: eight tiles in one row, the target SRAM in the north spine, the crossbar and four scheduler SRAMs in the south spine, channels hatched, port pins in red](runs/core_floorplan_7.png)

The layouts of record are the tile of the clean run at `33802ca` and the
core of run `core_signoff_7`, which was built on that tile in the same clone
from the same commit's flow. Both whole sign-off runs end in SIGNOFF PASS
and hold the records in `runs/signoff.csv` (`runs/runtime_1.rst`,
`runs/core_signoff_7.rst`). The own checks pass on them, except flat timing,
which finds one port (`scan_out[11]`) at 333.1 ps against the 320 ps slew
limit at SS, and the core's scan shift simulation, which had not finished
when this was written. The 97 pins inside the tiles that failed flat timing on
`core_signoff_6` are gone, since the tile's views now carry the slew limit
on every input. The specification counts the design as signed off once a
single `make signoff` from a clean checkout gives SIGNOFF PASS at both
levels with every own check passing, within five hours on this machine.
That run has not been made. Every stage of it has now run once, and
together they take about seven hours (see Closed and open).

The RTL is frozen at commit `962b602`, with three later changes: two for the
RTL comparison that leave the function as it was, and one that opens the
readback register's clock gate from the sequencer's own state after a setup
miss (`56a9b02`; `doc/plan.rst`, RTL freeze).

## Targets and results

The figures below are those of the layouts of record: the tile of the clean
run at `33802ca` (`runs/runtime_1.rst`) and the core of `core_signoff_7`,
both built from an empty `build/` with the RTL, flow and scripts of
`33802ca`. Later commits change only `make signoff`'s job handling, records
and documents. Both whole sign-off runs are recorded in `runs/signoff.csv`,
and the own checks ran on that pair.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.9%, tile 100% and 100% (with its own bench) | sign-off `coverage`, `core_signoff_7`, clean run |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, `core_signoff_7` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the tile's own bench (29 and 19 before it) | sign-off `mutants` at `760f7d4`, `runs/mutants_2.rst` |
| Setup at SS, tile | no negative slack | +12.6 ps (func) | clean run at `33802ca` |
| Hold at SS and FF, tile | no negative slack | +38.1 ps at SS, +11.6 ps at FF | clean run at `33802ca` |
| Setup at SS, core | no negative slack | +32.0 ps (func) | `core_signoff_7` |
| Hold at SS and FF, core | no negative slack | +16.3 ps at SS, +8.7 ps at FF | `core_signoff_7` |
| Port register skew | 5% of the period (45 ps) | tile 10.4 ps; core 23.8 ps (SS) | clean run, `core_signoff_7` |
| Clock pin slew at TT | at most 60 ps | tile 23.4 ps; core 43.8 ps | clean run, `core_signoff_7` |
| Slew limit (320 ps) | no pin over | tile none (worst 286.7 ps); core none in sign-off (worst 303.0 ps), but the `scan_out[11]` port at 333.1 ps at SS flat | clean run, `core_signoff_7`, `make check-flat-timing` |
| Tile utilization | planned 58% | 61.4% after the tree and repair | `make check-clock-levels` on `core_signoff_7` |
| SLVT share | at most 28% of cells | 25.1% of the whole core (tile 25.9%, core 17.8%) | `make check-slvt` on `core_signoff_7` |
| Flops behind clock gates | at least 90% | 98.2% (28,729 of 29,263) | `make check-gating` (placed) on `core_signoff_7` |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` on `core_signoff_7` |
| Idle standard-cell power, share of full load | at most 15% | 8.8% (4.82 of 54.72 mW); 9.2% in sign-off's runs | `make check-power-ratio` on `core_signoff_7`, `runs/power_table_7.rst` |
| 10% load standard-cell power, share of full load | at most 30% | 24.7% (13.52 of 54.72 mW); 26.0% in sign-off's runs | `make check-power-ratio` on `core_signoff_7`, `runs/power_table_7.rst` |
| Flat timing across both levels, SS and FF, both modes | no negative slack, no unconstrained endpoint, no pin over 320 ps | FAIL: setup +32.0 ps (SS), hold +0.2 ps (FF), 0 unconstrained, 1 pin over 320 ps (`scan_out[11]`, 333.1 ps at SS) | `make check-flat-timing` on `core_signoff_7` |
| Clock arrival over all registers of both levels | not specified | 709.3 ps spread at SS, 455.3 ps at FF | `make check-clock-levels` on `core_signoff_7` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.457% (VDD); core 1.49% (VSS), 1.26% (VDD) | clean run, `core_signoff_7` |
| DRC, LVS, routing | clean | 0 router violations and DRC pass at both levels; LVS traced (ASAP7 has no deck) | sign-off |
| Scan shift through every chain | every flop on a chain, at most 2,000 a chain | tile 1,657 and 1,656, shifted; core 16 chains of 1,822 to 1,825 and one of 90, traced, but its shift simulation (about an hour) had not finished when this was written; it passed on `core_signoff_6` | `make check-scan` on `core_signoff_7` |
| No control output unknown after reset | none | none | `make check-reset-x` (RTL), in `make test` at `8a819e0` |

### Power

Sign-off measures power at TT over each run's window of the bench, and the
static drop at that power. At the core each tile counts with the power of
the tile's own run of the same window, and each SRAM with its Liberty and
the specification's figure, so the core's totals and drops are estimates.
These runs are those of the layouts of record (the tile's at `33802ca`, the
core's in `core_signoff_7`), tabulated by `make power-table` in
`runs/power_table_7.rst`:

| Run | Tile | Core total | Core standard cells | Tile VDD, VSS drop | Core VDD, VSS drop |
|---|---|---|---|---|---|
| `workload` (full load) | 6.02 mW | 99.3 mW | 4.70 mW | 0.457%, 0.420% | 1.262%, 1.492% |
| `load10` | 1.30 mW | 60.1 mW | 3.39 mW | 0.287%, 0.262% | 1.246%, 1.477% |
| `idle` | 0.236 mW | 51.2 mW | 2.98 mW | 0.284%, 0.259% | 1.243%, 1.474% |

Over the whole core (its own cells and the eight tiles' standard cells),
idle is 9.2% and 10% load 26.0% of the full-load 52.89 mW, against 15% and
30%. The two levels together drop at most 1.911% (VSS at full load), against
the 2.4% that the 3% limit at 1.25 times full-load power leaves at the
workload's own power. The drop barely moves between the runs, since the
worst point is beside a scheduler SRAM, whose power is a fixed estimate.

`make check-power-ratio` measures the same shares its own way: it runs the
bench's three windows on the gate-level netlists of the core and all eight
tiles and prices the standard cells alone at TT. On this pair it read idle
4.82 mW (8.8%) and 10% load 13.52 mW (24.7%) of 54.72 mW at full load.

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan with its RTL freeze
  (`doc/plan.rst`), the integration notes with every hand-off view and its
  path (`doc/integration.rst`) and the review table, whose rows each name the
  run or test that covers them (`doc/design_review.rst`).
- The reference model, the full RTL, and the bench, whose twelve runs pass on
  the RTL and on both final netlists. The tile has a bench of its own, which
  asserts that its root clock gate is closed whenever the tile is idle and
  catches both tile mutants that the core's bench missed.
- The tile of the clean run at `33802ca`: routed to GDS, whole sign-off run
  SIGNOFF PASS with 28 checks passed (`runs/runtime_1.rst`).
- The core of `core_signoff_7` on that tile: routed to GDS, whole sign-off
  run SIGNOFF PASS with 30 checks passed (`runs/core_signoff_7.rst`), setup
  +32.0 ps, hold +8.7 ps, drop 1.49% (VSS) and 1.26% (VDD), DRC, LVS and
  routing clean. Earlier pairs (`tile_route_4` with `core_signoff_6`) passed
  too.
- Own checks on that pair that pass: the clock levels, the power ratios,
  the SLVT share, clock gating, macro enables, scan shift through both tile
  chains, the four-state reset simulation, and the power and drop table of
  the six runs. The core's chains were traced in its final netlist, but the
  shift simulation through them had not finished when this was written.
- The review of the flat figures (`runs/core_signoff_6.rst`), and the tile
  inputs' slew, which the views' 320 ps input limit closed on
  `core_signoff_7`.

Open:
- Flat timing fails on one pin of `core_signoff_7`: the `scan_out[11]` port
  reads 333.1 ps at SS against 320 ps, which sign-off's own slew check does
  not report (worst 303.0 ps); why the two differ was not found. Flat hold
  at FF is +0.2 ps, so its margin is small. Listed in `signoff/pending`.
- `make signoff` has not completed as one invocation from a clean checkout.
  Every stage of it has now run once on this machine, at `33802ca` and at 14
  threads, and together they take about seven hours (`runs/runtime_2.rst`):
  the tile to its views 146 minutes, the core to global route 44, its
  detailed routing 100, its ECO stage 96 (88 of them routing every net
  again, for hold that lay under the stage's 10 ps margin), and its sign-off
  run 53. That is beyond the specification's five hours and beyond what a
  session of this machine holds before it lands. The router spends most of
  each pass setting up its cost grid around existing wires and fixed shapes
  (87% in a later pass of the core). Routing only the changed nets in the
  ECO, an even tile placement and SRAM clock leaves chosen by arrival were
  tried and dropped. What remains to try is a hold margin ahead of the
  core's routing that leaves the ECO nothing to route, and a leaf of its own
  for each SRAM clock, each of which changes the layouts, so both levels must
  be built and recorded again before a clean run can pass its record check.
- The core's hold repair after its tree put in 2,560 buffers against 1,490
  in `core_signoff_6`. The crossbar's clock hangs on a leaf whose input wire
  runs 133 um from its parent, which clocks it about 89 ps later and sends
  the repair to its 256 write-data pins (`runs/runtime_2.rst`).
- Core mutant 100 (`update_valid` stuck at 1 in tile 0) survives the core's
  draw. The tile's bench catches the same change in a patched copy, but the
  core's draw runs only the core's bench, which may only watch the core's
  ports.
- The bench's runs take 70 to 75 s in sign-off on this machine, above
  sign-off's 40 s guide, because every AHB access crosses a four-phase
  handshake. Sign-off notes it and passes.
- Release 1.0 is not named, since it rests on the clean run.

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
both levels, and the four-state reset simulation. It passed in about 16 minutes
from a clean clone of `8a819e0` with an empty HOME on this machine's 15 cores.

Everything else runs outside CI:

    make                  # both levels to GDS and their hand-off views
    make signoff          # that, sign-off of both levels, the idle and 10% load runs, the power table and the own checks
    make check-own        # flat timing, power ratios, SLVT share, macro enables, clocks across levels
    make check-scan check-reset-x check-gating
    make power-table      # power and drop of the six runs against the ratios and the drop limit
    make core-floorplan-picture tile-floorplan-picture RUN=N

Each stage is redone only when the content of its inputs changes, and
`build/` may start empty. The flow runs at 14 threads, pinned, since
detailed routing repeats its result only at a fixed count. `make signoff`
runs five jobs side by side: the tile's sign-off beside the core's flow, the
scan flushes and the load runs beside the sign-off runs, and the own checks
beside each other. The jobs off the critical path run at `nice -n 10`, and a
failed job stops only what waits on it, so the core is still built when the
tile's sign-off fails. Where its time goes is in `runs/runtime_1.rst` and
`runs/runtime_2.rst`.
Sign-off of one level, or some of its checks, into a folder of its own:

    signoff run signoff/nsc_tile.toml --only power,ir -D load_run=test=idle \
      -D load_start=idle_start_ns -D load_end=idle_end_ns --out build/signoff_tile_idle

Each of the project's own checks has been seen to fail on a bad input:

| Check | Bad input | What it printed |
|---|---|---|
| CI constraint check (`scripts/ci_flow.sh`) | a false path to a port that does not exist | `STA-0366 port 'no_such_port' not found`, `STA-0473 no valid objects` |
| `scripts/check_floorplan.py` | a scan enable disconnected, `MAX_ROUTING_LAYER = M7` | `FAIL scan pins`, `FAIL top routing layer` |
| `scripts/check_reset_x.sh` | `tests/faults/spike_out_valid_reset.patch` | `RESET_X FAIL: 28 cycles with an unknown control output` |
| `scripts/check_gating.py` | the core's database alone | `FAIL gating: ... 81.3%, limit 90%` |
| `scripts/check_scan.py` | the tile's placed netlist, before stitching; the core's netlist traced 8 buffers deep | `SCAN FAIL`, no flop on a chain; `FAIL chain 0 does not reach scan_out[0]` |
| `scripts/check_slvt.py` | 2,000 RVT cells of the tile swapped to SLVT | `SLVT_SHARE FAIL 30.1% of the whole core` |
| `scripts/check_macro_enable.py` | the crossbar's enable forced high, and its pin tied in the netlist | `MACRO_ENABLE FAIL 2 runs, 4 failures, 1 constant enables in the netlist` |
| `scripts/flat_timing.sh` | a core SDC with a false path to a missing port; an unbuffered clock | `the func SDC does not apply in full to the flat design`; `FLAT_TIMING FAIL` |
| `scripts/check_clock_levels.tcl` | one tile flop's clock pin disconnected | `8 registers with no clock arrival at SS`, `CLOCK_LEVELS FAIL` |
| `scripts/check_power_ratio.py` | a missing SPEF; the placed core's unbuffered clock | `POWER_RATIO FAIL ... TT.spef is missing`; `POWER_RATIO FAIL idle ... 45.4%` |
| `scripts/flat_timing.sh`, endpoints and slew | a shift SDC without the core's port delays; the layout of `core_signoff_6` | `failed: shift SS has 65 unconstrained endpoints`; `failed: func SS has 97 pins over the slew limit` |
| `scripts/power_table.py` | the tile's 10% load run missing; the core's runs with each tile at its full-load power | `POWER_TABLE FAIL tile load10: ... report.json is missing`; `the core's run counts each tile at 6.03 mW, the tile's run of that window gives 1.3 mW` |
| `scripts/stage_times.py` | a build without the tile's idle run | `STAGE_TIMES FAIL build/signoff_tile_idle/report.json is missing` |
| the tile's bench | `update_valid` held at 1 in a copy of the RTL | `BENCH FAIL root_gate: root clock gate open in cycle 11` |
| the bench | the six other patches in `tests/faults/` | a `BENCH FAIL` line in the run named for each case |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` the macros' behavioural models |
| `tb/`, `model/`, `tests/cases/` | the bench, the reference model, and generated stimulus with its generator |
| `tests/scan/`, `tests/reset_x/`, `tests/power/`, `tests/macro_enable/` | benches and harnesses of the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/` | ORFS configurations and hooks, floorplan, scan, clock trees, views, checks |
| `signoff/` | sign-off configurations, the specification's locked limits, the bump map and the pending list |
| `doc/` | interface, plan, integration notes, design review |
| `runs/` | the table of runs, a record of each, and the recorded sign-off figures |
