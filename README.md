# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core routed, run core_signoff_1](runs/core_route_2.png)

The design is not signed off. Both levels are routed to GDS with no router or
DRC violation and have had a whole sign-off run. The tile's run is OPEN on its
supply drop and on slew, and the core's on drop, timing, clocks, slew, the RTL
comparison and one limit of the sign-off tool (see Closed and open).

The RTL is frozen at commit `962b602`.

## Targets and results

The layouts are those of runs `tile_route_2` (tile, flow of `d3f098c`) and
`core_signoff_1` (core, flow of `841d6c4` with the views of `999b664`). The
sign-off figures come from the whole runs recorded in `runs/signoff.csv` (tile
on `999b664`, core on `003c27d`), and the project's own checks ran on the same
layouts with the scripts of `003c27d`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.8%, tile 99.2% and 97.6% | sign-off `coverage` |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `mutants_2` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `mutants_2` |
| Setup at SS, tile | no negative slack | +16.4 ps (func), +6.33 ns (shift) | `tile_signoff_1` |
| Hold at SS and FF, tile | no negative slack | +18.7 ps at FF, +46.9 ps at SS | `tile_signoff_1` |
| Setup at SS, core | no negative slack | -8.9 ps (one path), -57.3 ps on `scan_out[15]` | `core_signoff_1`, open |
| Hold at SS and FF, core | no negative slack | -9.1 ps at FF on 20 scan inputs | `core_signoff_1`, open |
| Port register skew | 5% of the period (45 ps) | tile 10.0 ps; core 100 ps | `tile_signoff_1`, `core_signoff_1`, open |
| Slew limit (320 ps) | no pin over | tile 28 pins up to 346 ps; core 91 pins up to 462 ps | open |
| Tile utilization | planned 58% | 63.7% after the tree and repair | `tile_signoff_1` |
| SLVT share | at most 28% of cells | 24.0% of the whole core (tile 24.6%, core 17.4%) | `make check-slvt` |
| Flops behind clock gates | at least 90% | 98.2% of 29,260 | `make check-gating` (placed) |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` |
| Idle standard-cell power, share of full load | at most 15% | 8.8% (4.82 of 54.82 mW) | `make check-power-ratio` |
| 10% load standard-cell power, share of full load | at most 30% | 24.7% (13.52 of 54.82 mW) | `make check-power-ratio` |
| Flat timing across both levels, SS and FF, both modes | no negative slack | setup -60.7 ps, hold -33.3 ps (func) | `make check-flat-timing`, open |
| Clock arrival over all registers of both levels | not specified | 765 ps spread at SS, 577 ps at FF; core insertion 714 ps mean | `make check-clock-levels` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.698% (VDD); core 5.95% (VSS), 5.01% (VDD) | open |
| DRC, LVS, routing | clean | 0 router violations and DRC pass at both levels; LVS traced (ASAP7 has no deck) | sign-off |
| Scan shift through every chain | every flop on a chain, at most 2,000 a chain | tile 1,657 and 1,656; core 16 chains of 1,823 to 1,825 and one of 90 | `make check-scan` |
| No control output unknown after reset | none | none | `make check-reset-x` |

### Power

Sign-off's power and drop are taken over the loaded ticks of each run
(`[power]` in the configurations). These are the tile's figures at TT:

| Run | Window (ns) | Tile power | Share of full load | VDD drop |
|---|---|---|---|---|
| `workload` (full load) | 81,589 to 84,969 | 6.04 mW | 100% | 0.698% |
| `load10` | 26,657 to 29,944 | 1.30 mW | 21.5% | below 0.6% |
| `idle` | 12,567 to 15,297 | 0.237 mW | 3.9% | 0.476% |

The core at full load draws 99.3 mW in sign-off, of which 94.7 mW is in the
tiles and the SRAMs (the SRAMs' part rests on their Liberty and the
specification's figures and is an estimate); its drop is 5.95% on VSS and
5.01% on VDD. The shares of the targets come from `make check-power-ratio`,
which runs the bench's three windows on the gate-level netlists of the core
and all eight tiles and prices the standard cells alone at TT:

| Run | Standard cells | Share |
|---|---|---|
| `workload` (full load) | 54.82 mW | 100% |
| `load10` | 13.52 mW | 24.7% |
| `idle` | 4.82 mW | 8.8% |

Sign-off's own runs of the core over the idle and 10% windows read 97.6 and
98.0 mW with the same drop, because each tile counts there with its own
full-load figure and each SRAM with a fixed one (`runs/core_signoff_1.rst`).

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan with its RTL freeze
  (`doc/plan.rst`), the integration notes and the review table.
- The reference model, the full RTL, and the bench, whose twelve runs pass on
  the RTL and on both final netlists; every stored neuron bit is now seen at 0
  and 1 (`runs/mutants_2.rst`).
- Both levels routed to GDS: the tile with no router violation
  (`runs/tile_route_2.rst`), the core with eight tiles, a tile clock tree of
  its own and the core's tree balanced against the tiles' insertion
  (`runs/core_cts_1.rst`, `runs/core_signoff_1.rst`).
- Scan in the layout: two chains in each tile and seventeen at the core,
  shifted in Icarus through every chain of the final netlists.
- The whole sign-off has run once at each level and is recorded.
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF for each
  corner, netlist, SDC) are built by `make`.

Open, each with a row in `signoff/pending`:
- Tile drop 0.698% on VDD at full load against 0.6%, at its east edge, the
  M5 pairs starting at the west side and leaving the easternmost cells 9.5 um
  from a pair (`runs/tile_signoff_1.rst`).
- Slew: 28 tile pins and 91 core pins over 320 ps. The flow's parasitics
  gave the vias no resistance, so repair never saw them. An ECO on the routed
  tile rerouted every net over the existing wires and was taken out of the
  flow, so no ECO stage exists yet.
- Core drop 5.95% (VSS) and 5.01% (VDD) against 1.8%, at the scheduler
  macros' supply pins.
- Core timing: -8.9 ps setup on one tile-to-sequencer path, -57.3 ps on the
  functional timing of `scan_out[15]`, -9.1 ps hold at FF on 20 scan inputs;
  port register skew up to 100 ps; clock slew 169 ps on 10 clock pins at TT
  against 60 ps.
- Core `rtl`: 82 RTL registers have no partner in the netlist, so 262 next
  states stay unproved; the cause is not found. The final netlist equals the
  synthesized one (`equiv`), and the bench passes on it.
- Core `equiv:macros`, a limit of the tool: `[[inserted]]` names only ports,
  so the tile scan inputs that the layout feeds from core flops can't be
  declared. `scripts/check_scan.py` stands in for them.
- The core's `levels` stays open while the tile's run is OPEN.
- Flat timing across the levels: setup -60.7 ps and hold -33.3 ps at FF on
  port-input paths whose budgets the flat run counts from the mean over both
  levels' registers. After routing, the tile tree's two halves arrive 110 ps
  apart (`runs/core_signoff_1.rst`).
- The next tile flow (centred M5 pairs, 20% slew margin, `runs/tile_route_3.rst`)
  brought the tile's drop to 0.617% and its slew misses to 18 pins at SS, and
  closed neither. `make` now builds that tile; the core has not been rebuilt
  on it, so the core's figures above rest on the tile of `tile_route_2`.
- No metal-level ECO stage exists yet, and `make signoff` has not been run
  end to end from a clean checkout; its stages ran one at a time in this
  build.
- The bench's runs take about 48 s in sign-off, above its 40 s guide, because
  every AHB access crosses a four-phase handshake, and the complemented loads
  added 13% of simulated time.
- The tile's hold repair put about 1,800 buffers on scan inputs against a
  20 ps margin; the core's clock insertion is about 840 ps at SS.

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
both levels, and the four-state reset simulation. It took about 15 minutes from a
clean checkout on this machine's 15 cores.

Everything else runs outside CI:

    make                  # both levels to GDS and their hand-off views
    make signoff          # that, the sign-off command on the tile then the core, and the own checks
    make check-own        # flat timing, power ratios, SLVT share, macro enables, clocks across levels
    make check-scan check-reset-x check-gating

Each stage is redone only when the content of its inputs changes, and
`build/` may start empty. On this machine the tile takes about 1 h 45 min to
its views (72 min of detailed routing) and the core about 1 h 15 min.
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
