# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core floorplan, run core_signoff_6: eight tiles in one row, the target SRAM in the north spine, the crossbar and four scheduler SRAMs in the south spine, channels hatched, port pins in red](runs/core_floorplan_6.png)

The layouts of record are those of runs `tile_route_4` and `core_signoff_6`,
built from the flow of `f99850c`. The tile's whole sign-off run on the layout of
run `tile_route_4` ends in SIGNOFF PASS, and a clean rebuild on this machine
at commit `f99850c` gave the same layout figure for figure and passed again
(`runs/rebuild_1.rst`). The core's whole sign-off run on the layout of
`core_signoff_6`, from the same rebuild, ends in SIGNOFF PASS with 30 checks
passed (`runs/core_signoff_6.rst`). A newer tile, from a clean run at
`33802ca` with fewer hold buffers on its scan inputs, also passed its whole
sign-off run and now holds the tile's record, but no core has been built on
it yet (`runs/runtime_1.rst`). `signoff/pending` is empty. The own flat
timing check, corrected since, now fails on that layout: 97 pins inside the
tiles see more than 320 ps at SS (worst 791.5 ps), on nets from the core into
tile inputs that sign-off does not judge, since the tile's views carried no
input slew limit. The views now carry one, so the next core layout repairs
those nets. The specification counts the design as signed off once a single
`make signoff` from a clean checkout gives SIGNOFF PASS at both levels with
every own check passing, within five hours on this machine. That run has not
been completed (see Closed and open).

The RTL is frozen at commit `962b602`, with three later changes: two for the
RTL comparison that leave the function as it was, and one that opens the
readback register's clock gate from the sequencer's own state after a setup
miss (`56a9b02`; `doc/plan.rst`, RTL freeze).

## Targets and results

The core's layout is that of `core_signoff_6`, built from an empty `build/`
with the RTL, flow and scripts of `f99850c` on the tile of run
`tile_route_4` (flow of `1b8e81a`, repeated figure for figure in
`rebuild_1`). The core's whole sign-off run is recorded in
`runs/signoff.csv`, and the own checks ran on it. The tile's record in
`runs/signoff.csv` now holds the tile of the clean run at `33802ca`, with
its scan inputs at 15 ps of hold margin, which passed its whole sign-off
run (`runs/runtime_1.rst`); no core has been built on it yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.9%, tile 99.2% and 97.6% | sign-off `coverage` |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, `core_signoff_6` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the tile's own bench (29 and 19 before it) | sign-off `mutants` at `760f7d4`, `runs/mutants_2.rst` |
| Setup at SS, tile | no negative slack | +18.3 ps (func); +12.6 ps on the tile of `33802ca` | `tile_route_4`, `runs/runtime_1.rst` |
| Hold at SS and FF, tile | no negative slack | +18.2 ps; +11.6 ps (FF) on the tile of `33802ca` | `tile_route_4`, `runs/runtime_1.rst` |
| Setup at SS, core | no negative slack | +33.6 ps (func) | `core_signoff_6` |
| Hold at SS and FF, core | no negative slack | +20.3 ps at SS, +6.4 ps at FF | `core_signoff_6` |
| Port register skew | 5% of the period (45 ps) | tile 10.9 ps; core 26.7 ps (SS) | `tile_route_4`, `core_signoff_6` |
| Clock pin slew at TT | at most 60 ps | tile 20.1 ps; core 42.8 ps | `tile_route_4`, `core_signoff_6` |
| Slew limit (320 ps) | no pin over | tile none (worst 293.5 ps); core none in sign-off (worst 316.0 ps), but 97 pins inside the tiles over the limit flat (worst 791.5 ps at SS) | `tile_route_4`, `core_signoff_6`, `make check-flat-timing` at `bd8bb4a` |
| Tile utilization | planned 58% | 63.1% after the tree and repair | `make check-clock-levels` |
| SLVT share | at most 28% of cells | 24.0% of the whole core (tile 24.5%, core 18.8%) | `make check-slvt` on `core_signoff_6` |
| Flops behind clock gates | at least 90% | 98.2% (28,729 of 29,263) | `make check-gating` (placed) on `core_signoff_6` |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` on `core_signoff_6` |
| Idle standard-cell power, share of full load | at most 15% | 8.8% (4.82 of 54.72 mW) | `make check-power-ratio` on `core_signoff_6` |
| 10% load standard-cell power, share of full load | at most 30% | 24.5% (13.42 of 54.72 mW) | `make check-power-ratio` on `core_signoff_6` |
| Flat timing across both levels, SS and FF, both modes | no negative slack, no unconstrained endpoint, no pin over 320 ps | FAIL: setup +11.1 ps (SS), hold +2.5 ps (FF), 0 unconstrained, 97 pins over 320 ps at SS and 40 at FF | `make check-flat-timing` at `bd8bb4a` on `core_signoff_6` |
| Clock arrival over all registers of both levels | not specified | 743 ps spread at SS, 486 ps at FF; tile clock pins within 13.6 ps of each other at SS | `make check-clock-levels` on `core_signoff_6` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.450% (VDD); core 1.49% (VSS), 1.26% (VDD) | `tile_route_4`, `core_signoff_6` |
| DRC, LVS, routing | clean | 0 router violations and DRC pass at both levels; LVS traced (ASAP7 has no deck) | sign-off |
| Scan shift through every chain | every flop on a chain, at most 2,000 a chain | tile 1,657 and 1,656; core 16 chains of 1,822 to 1,825 and one of 90 | `make check-scan` on `core_signoff_6` |
| No control output unknown after reset | none | none | `make check-reset-x` |

### Power

Sign-off's power and drop are taken over the loaded ticks of each run
(`[power]` in the configurations). These are the tile's figures at TT
(`runs/tile_route_4.rst`):

| Run | Window (ns) | Tile power | Share of full load | VDD drop | VSS drop |
|---|---|---|---|---|---|
| `workload` (full load) | 81,589 to 84,969 | 6.03 mW | 100% | 0.450% | 0.418% |
| `load10` | 26,657 to 29,944 | 1.30 mW | 21.5% | 0.287% | 0.262% |
| `idle` | 12,567 to 15,297 | 0.237 mW | 3.9% | 0.284% | 0.260% |

At the core, each tile now counts with the power of the tile's own run of
the same window, and each SRAM with its Liberty and the specification's
figure. The idle and 10% load runs below were made on the layout of
`core_signoff_6` with the configuration of `655c719`, each with
`--only power,ir` (`runs/core_signoff_6.rst`, Tile power by run). Before
that change each tile counted at its full-load 6.03 mW in every run (97.5 and
97.9 mW). SRAM power is an estimate, since the SRAM models carry no
switching data for the workload:

| Run | Tiles counted at | Core power | VSS drop | VDD drop |
|---|---|---|---|---|
| `workload` (full load) | 6.03 mW each | 99.3 mW | 1.49% | 1.26% |
| `load10` | 1.30 mW each | 60.1 mW | 1.48% | 1.25% |
| `idle` | 0.237 mW each | 51.2 mW | 1.47% | 1.24% |

The drop barely moves, since the worst point is beside a scheduler SRAM,
whose power is a fixed estimate. `make power-table` writes these six runs
against the power ratios and the drop limit, from the runs of one build.

The shares of the targets come from `make check-power-ratio`, which runs the
bench's three windows on the gate-level netlists of the core and all eight
tiles and prices the standard cells alone at TT (`core_signoff_6`):

| Run | Standard cells | Share |
|---|---|---|
| `workload` (full load) | 54.72 mW | 100% |
| `load10` | 13.42 mW | 24.5% |
| `idle` | 4.82 mW | 8.8% |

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
- The tile: routed to GDS and passed its whole sign-off run (SIGNOFF PASS,
  `runs/tile_route_4.rst`), with its drop at 0.450% and no slew miss. A clean
  rebuild at `f99850c` gave the same layout figure for figure and passed
  again (`runs/rebuild_1.rst`).
- The core: routed to GDS with eight tiles, a tile clock tree of its own and
  the core's tree balanced against the tiles' insertion, and passed its
  whole sign-off run (SIGNOFF PASS, `runs/core_signoff_6.rst`): setup
  +33.6 ps, hold +6.4 ps, drop 1.49% (VSS) and 1.26% (VDD), DRC, LVS and
  routing clean.
- Own checks on those layouts that pass: the clock levels, the power ratios,
  the SLVT share, clock gating, macro enables, scan shift through every chain
  of both final netlists, and the four-state reset simulation.
- The review of the flat figures: sign-off's setup on the `spike_out_ready`
  path is right, and the flat script had counted the port budgets from a
  tile register; the 48,817 unconstrained shift endpoints came from the
  kit's clock-gate Liberty; core hold at FF is limited by clock skew in both
  analyses (`runs/core_signoff_6.rst`).
- At idle and 10% load, the core counts each tile at the power of the
  tile's own run of the same window.
- A metal-level ECO stage at the core (`scripts/eco_route.tcl`, after the
  flavour swaps of `scripts/eco.tcl` at both levels, and a last round of
  those swaps on the wires that its routing drew).
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF for each
  corner, netlist, SDC) are built by `make`.

Open:
- Flat timing fails on the signed-off core layout: 97 pins inside the tiles
  are over 320 ps at SS (worst 791.5 ps), on nets from the core into tile
  inputs that sign-off never judged, since the tile's views had no input slew
  limit. The views now carry 320 ps on every input, so the core's repair
  sees those nets, but no core layout has been built with them yet.
- `make signoff` has not completed as one invocation from a clean checkout,
  and the specification wants it within five hours on this machine. A clean
  run at `33802ca`, at 14 threads with the sign-off runs beside the flow,
  had the tile's views after 146 minutes, 120 of them in detailed routing,
  and stopped when the tile's sign-off failed only its record, since the
  new tile's cell area differed by 2.7% from the recorded one. That tile has
  since been recorded, so a rebuild of it passes. The core must likewise be
  built and recorded once on the new tile before a clean run can pass at
  the core. On that tile the core's hold repair after the tree put in 2,560
  buffers against 1,490, for reasons not yet found (`runs/runtime_1.rst`).
  The three detailed routings still make most of the time, each pass with a
  large fixed cost whose cause was not found. Fewer hold buffers and cell
  padding did not lower the tile's routing violations, and an ECO that
  routes only the changed nets stopped on a pin without access point
  (DRT-1231).
- Core mutant 100 (`update_valid` stuck at 1 in tile 0) survives the core's
  draw. The tile's bench catches the same change in a patched copy, but the
  core's draw runs only the core's bench, which may only watch the core's
  ports.
- The bench's runs take 70 to 75 s in sign-off on this machine, above
  sign-off's 40 s guide, because every AHB access crosses a four-phase
  handshake. Sign-off notes it and passes.
- Core hold at FF is +6.4 ps with the tiles' views and +2.5 ps flat, so the
  margin that holds the flat result is small.
- The idle and 10% load core runs with each tile at its own power were made
  with `--only power,ir` on `core_signoff_6`, not in a whole `make signoff`.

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
both levels, and the four-state reset simulation. It passed in about 14 minutes
from a clean clone of `c2e5bf5` with an empty HOME on this machine's 15 cores.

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
beside each other. Where its time goes is in `runs/runtime_1.rst`.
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
