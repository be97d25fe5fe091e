# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core routed, run core_signoff_2](runs/core_route_3.png)

The tile (`nsc_tile`) is signed off: its whole sign-off run on the layout of
run `tile_route_4` ends in SIGNOFF PASS. The core (`nsc_core`) is not. Its
whole run on the layout of `core_signoff_2` is SIGNOFF OPEN on hold (-5.9 ps
at FF on four scan inputs), slew (9 pins), the RTL comparison (20 merged
registers) and one limit of the sign-off tool (see Closed and open).

The RTL is frozen at commit `962b602`, with one later change of the fire
arbiter's declarations for the RTL comparison (`doc/plan.rst`, RTL freeze).

## Targets and results

The layouts are those of runs `tile_route_4` (tile, flow of `1b8e81a`) and
`core_signoff_2` (core, flow of `fd806c9` on that tile's views). The
sign-off figures come from the whole runs recorded in `runs/signoff.csv`
(tile on `1b8e81a`, core on `b624c34`), and the project's own checks ran on
the same layouts with the scripts of `b624c34`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.8%, tile 99.2% and 97.6% | sign-off `coverage` |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `mutants_2` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `mutants_2` |
| Setup at SS, tile | no negative slack | +18.3 ps (func) | `tile_route_4` |
| Hold at SS and FF, tile | no negative slack | +18.2 ps | `tile_route_4` |
| Setup at SS, core | no negative slack | +37.8 ps (func) | `core_signoff_2` |
| Hold at SS and FF, core | no negative slack | -5.9 ps at FF on 4 scan inputs | `core_signoff_2`, open |
| Port register skew | 5% of the period (45 ps) | tile 10.9 ps, core 21.5 ps | `tile_route_4`, `core_signoff_2` |
| Clock pin slew at TT | at most 60 ps | tile 20.1 ps, core 59.0 ps | `tile_route_4`, `core_signoff_2` |
| Slew limit (320 ps) | no pin over | tile none (worst 293.5 ps); core 9 pins up to 376 ps | `core_signoff_2`, open |
| Tile utilization | planned 58% | 63.1% after the tree and repair | `make check-clock-levels` |
| SLVT share | at most 28% of cells | 24.0% of the whole core (tile 24.5%, core 17.9%) | `make check-slvt` |
| Flops behind clock gates | at least 90% | 98.2% of 29,260 | `make check-gating` (placed) |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` |
| Idle standard-cell power, share of full load | at most 15% | 8.6% (4.72 of 54.62 mW) | `make check-power-ratio` |
| 10% load standard-cell power, share of full load | at most 30% | 24.4% (13.32 of 54.62 mW) | `make check-power-ratio` |
| Flat timing across both levels, SS and FF, both modes | no negative slack | setup -7.4 ps into the tiles, hold -5.9 ps (func) | `make check-flat-timing`, open |
| Clock arrival over all registers of both levels | not specified | 690 ps spread at SS, 468 ps at FF; core insertion 655 ps mean | `make check-clock-levels` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.450% (VDD); core 1.49% (VSS), 1.26% (VDD) | `tile_route_4`, `core_signoff_2` |
| DRC, LVS, routing | clean | 0 router violations and DRC pass at both levels; LVS traced (ASAP7 has no deck) | sign-off |
| Scan shift through every chain | every flop on a chain, at most 2,000 a chain | tile 1,657 and 1,656; core 16 chains of 1,823 to 1,825 and one of 90 | `make check-scan` |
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

At the core each tile counts with its own full-load figure and each SRAM
with its Liberty and the specification's figure, so sign-off's core power
barely moves between the runs (`runs/core_signoff_2.rst`):

| Run | Core power | VSS drop | VDD drop |
|---|---|---|---|
| `workload` (full load) | 99.2 mW | 1.49% | 1.26% |
| `load10` | 97.8 mW | 1.49% | 1.25% |
| `idle` | 97.4 mW | 1.48% | 1.25% |

The shares of the targets come from `make check-power-ratio`, which runs the
bench's three windows on the gate-level netlists of the core and all eight
tiles and prices the standard cells alone at TT:

| Run | Standard cells | Share |
|---|---|---|
| `workload` (full load) | 54.62 mW | 100% |
| `load10` | 13.32 mW | 24.4% |
| `idle` | 4.72 mW | 8.6% |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan with its RTL freeze
  (`doc/plan.rst`), the integration notes and the review table.
- The reference model, the full RTL, and the bench, whose twelve runs pass on
  the RTL and on both final netlists.
- The tile: routed to GDS and signed off (SIGNOFF PASS, `runs/tile_route_4.rst`),
  with its drop at 0.450% and no slew miss after its M5 pairs moved to 9.648 um.
- The core: routed to GDS with eight tiles, a tile clock tree of its own and
  the core's tree balanced against the tiles' insertion; drop 1.49% on the
  denser grid (`runs/core_grid_1.rst`), setup met, port register skew and clock
  slew within their limits (`runs/core_signoff_2.rst`).
- An ECO stage on the routed layout of each level (`scripts/eco.tcl`), which
  swaps threshold flavours for slew, setup and hold and leaves every wire in
  place. It is not a metal-level ECO: no cell is added and no net rerouted.
- Scan in the layout: two chains in each tile and seventeen at the core,
  shifted in Icarus through every chain of the final netlists.
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF for each
  corner, netlist, SDC) are built by `make`.

Open, each with a row in `signoff/pending`:
- Core hold: -5.9 ps at FF on four scan inputs in `spike_out`. The ECO's swaps
  brought the flow's view from -13.6 to -6.5 ps and could not go further
  without a buffer.
- Core slew: 9 pins up to 376 ps against 320 ps, on nets whose drivers are
  already SLVT buffers; a larger buffer would need new routing.
- Core `rtl`: 20 RTL registers that synthesis merged (the sequencer's
  `south_type` copies and `registers.tick_number`) find no partner in the
  final netlist, though the same check passes on the synthesized netlist;
  the cause is not found. `equiv` of the final against the synthesized netlist
  passes on every register, and the bench passes on the final netlist.
- Core `equiv:macros`, a limit of the tool: `[[inserted]]` names only ports,
  so the tile scan inputs that the layout feeds from core flops can't be
  declared (`g_tile*/scan_in*` is refused again with sign-off 1.6d).
  `scripts/check_scan.py` stands in for them.
- Flat timing across the levels: setup -7.4 ps into the tiles at SS and hold
  -5.9 ps at FF. After routing the tile pins of tiles 0 to 3 arrive about
  35 ps after those of tiles 4 to 7 at SS (110 ps in `core_signoff_1`; 4 ps
  at global route).
- A metal-level ECO, which adds or resizes cells and routes their nets again,
  is not in the flow. Tried on the routed tile, the router, started afresh on
  the finished layout, left 1,702 violations after its first pass, most of
  them where its checker reports false markers at the edges of its work areas.
- `make signoff` has not run end to end from a clean checkout; its stages ran
  one at a time in this build. A `make` from a clean clone of `fd806c9`
  rebuilt both levels' final databases byte for byte equal to this build's
  (the tile's views differ only in their time stamps); the core's views
  were still being written, and no sign-off ran on that clone.
- The bench's runs take about 45 s in sign-off, above its 40 s guide, because
  every AHB access crosses a four-phase handshake.
- The tile's hold repair put about 1,800 buffers on scan inputs against a
  20 ps margin.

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
both levels, and the four-state reset simulation. It took about 11 minutes from a
clean checkout on this machine's 15 cores.

Everything else runs outside CI:

    make                  # both levels to GDS and their hand-off views
    make signoff          # that, the sign-off command on the tile then the core, and the own checks
    make check-own        # flat timing, power ratios, SLVT share, macro enables, clocks across levels
    make check-scan check-reset-x check-gating

Each stage is redone only when the content of its inputs changes, and
`build/` may start empty. On this machine the tile takes about 80 minutes to
its views (63 of them in detailed routing) and the core about 75 minutes
(38 in detailed routing).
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
