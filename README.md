# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core routed, run core_signoff_4](runs/core_route_4.png)

The tile (`nsc_tile`) is signed off: its whole sign-off run on the layout of
run `tile_route_4` ends in SIGNOFF PASS, on the current RTL as well. The core
(`nsc_core`) is not. Its whole run on the layout of `core_signoff_4` is
SIGNOFF OPEN on setup (-71.3 ps on one clock gate enable), hold (-52.7 ps on
two scan inputs), slew (8 pins) and the skew of one port register (see Closed
and open). The RTL comparison and the equivalence check now pass.

The RTL is frozen at commit `962b602`, with two later changes for the RTL
comparison that leave the function as it was (`doc/plan.rst`, RTL freeze).

## Targets and results

The layouts are those of runs `tile_route_4` (tile, flow of `1b8e81a`) and
`core_signoff_4` (core, RTL and flow of `80520a6` on that tile's views). The
sign-off figures come from the whole runs recorded in `runs/signoff.csv`
(tile on `1b8e81a`, core on `485611a`), and the project's own checks ran on
the same layouts with the scripts of `80520a6`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.9%, tile 99.2% and 97.6% | sign-off `coverage` |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` on `eb3a6cf` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `mutants_2` |
| Setup at SS, tile | no negative slack | +18.3 ps (func) | `tile_route_4` |
| Hold at SS and FF, tile | no negative slack | +18.2 ps | `tile_route_4` |
| Setup at SS, core | no negative slack | -71.3 ps (func) on one clock gate enable | `core_signoff_4`, open |
| Hold at SS and FF, core | no negative slack | -52.7 ps at FF on 2 scan inputs | `core_signoff_4`, open |
| Port register skew | 5% of the period (45 ps) | tile 10.9 ps, core 51.8 ps at SS (55.2 ps at FF) on one register | `tile_route_4`, `core_signoff_4`, open |
| Clock pin slew at TT | at most 60 ps | tile 20.1 ps, core 46.8 ps | `tile_route_4`, `core_signoff_4` |
| Slew limit (320 ps) | no pin over | tile none (worst 293.5 ps); core 8 pins up to 354 ps | `core_signoff_4`, open |
| Tile utilization | planned 58% | 63.1% after the tree and repair | `make check-clock-levels` |
| SLVT share | at most 28% of cells | 24.0% of the whole core (tile 24.5%, core 18.0%) | `make check-slvt` |
| Flops behind clock gates | at least 90% | 98.2% of 29,260 | `make check-gating` (placed) |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` |
| Idle standard-cell power, share of full load | at most 15% | 8.8% (4.82 of 54.82 mW) | `make check-power-ratio` |
| 10% load standard-cell power, share of full load | at most 30% | 24.7% (13.52 of 54.82 mW) | `make check-power-ratio` |
| Flat timing across both levels, SS and FF, both modes | no negative slack | setup -70.9 ps and hold -52.7 ps (func), both at the core's own misses; into the tiles +126.4 ps and +21.3 ps | `make check-flat-timing`, open |
| Clock arrival over all registers of both levels | not specified | 730 ps spread at SS, 453 ps at FF; tile clock pins within 8.8 ps of each other at SS | `make check-clock-levels` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.450% (VDD); core 1.49% (VSS), 1.26% (VDD) | `tile_route_4`, `core_signoff_4` |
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
barely moves between the runs (`runs/core_signoff_4.rst`):

| Run | Core power | VSS drop | VDD drop |
|---|---|---|---|
| `workload` (full load) | 99.3 mW | 1.49% | 1.26% |
| `load10` | 98.0 mW | 1.49% | 1.25% |
| `idle` | 97.6 mW | 1.49% | 1.25% |

The shares of the targets come from `make check-power-ratio`, which runs the
bench's three windows on the gate-level netlists of the core and all eight
tiles and prices the standard cells alone at TT:

| Run | Standard cells | Share |
|---|---|---|
| `workload` (full load) | 54.82 mW | 100% |
| `load10` | 13.52 mW | 24.7% |
| `idle` | 4.82 mW | 8.8% |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan with its RTL freeze
  (`doc/plan.rst`), the integration notes and the review table.
- The reference model, the full RTL, and the bench, whose twelve runs pass on
  the RTL and on both final netlists.
- The tile: routed to GDS and signed off (SIGNOFF PASS, `runs/tile_route_4.rst`),
  with its drop at 0.450% and no slew miss. Its whole sign-off run was
  repeated on the current RTL and passes again.
- The core: routed to GDS with eight tiles, a tile clock tree of its own and
  the core's tree balanced against the tiles' insertion. Drop 1.49% (VSS) and 1.26% (VDD) on the
  dense grid, DRC, LVS and routing clean, and the tile clock pins within
  8.8 ps of each other after routing (35 ps in `core_signoff_2`).
- The RTL comparison (`rtl`) and the equivalence check (`equiv`) pass at the
  core. Synthesis had merged registers that always held the same value, and
  the sequencer now holds each value once. The tiles' scan inputs are held
  at 0 beside `scan_en` in the functional comparison, since no tile flop
  takes them while `scan_en` is low.
- A metal-level ECO stage at the core (`scripts/eco_route.tcl`, after the
  flavour swaps of `scripts/eco.tcl` at both levels). It repairs slew, load,
  setup and hold on the extracted layout, legalizes only new and resized
  cells, and routes every net again along the guides. Its two rounds and
  what each did to the misses are in `runs/core_signoff_3.rst` and
  `runs/core_signoff_4.rst`.
- Scan in the layout: two chains in each tile and seventeen at the core,
  shifted in Icarus through every chain of the final netlists.
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF for each
  corner, netlist, SDC) are built by `make`.
- `make signoff-tile` from a clean clone of `331f67e` rebuilt the tile to GDS
  with a final database equal byte for byte to this build's, and its sign-off
  run passed.

Open, each with a row in `signoff/pending`:
- Core setup: -71.3 ps at SS on the enable of `sequencer/read_back_gate`,
  the OR of all eight tiles' `north_read_valid` into a clock gate whose
  clock arrives about 250 ps before the tiles' flops. The same path met
  timing by 97 ps on the placement of `core_signoff_2`. Registering the OR
  ahead of the gate would remove the miss, and that is an RTL change.
- Core hold: -52.7 ps at FF on the scan inputs of two `sequencer/window_rdata`
  registers. The second ECO round put a buffer halfway along their 113 um
  clock wire, which mended their clock slew (150.8 ps) but moved their clock,
  and its hold repair did not see the whole shift.
- Core port register skew: 51.8 ps at SS and 55.2 ps at FF against 45.5 ps on
  `fire_arbiter/fire_ready[0]`, placed 75 um from its leaf driver with no
  other ungated leaf within 80 um.
- Core slew: 8 pins up to 354 ps against 320 ps on long wires of repeater
  buffers.
- Flat timing across the levels fails on the same setup and hold misses;
  paths into the tiles meet timing by 126.4 ps (setup) and 21.3 ps (hold).
- `make signoff` has not run end to end from a clean checkout. A clean clone
  ran the tile through its sign-off and the core into its ECO stage, and was
  stopped there when the ECO script changed. A `make` from a clean clone of
  `fd806c9` had rebuilt both levels' final databases byte for byte.
- The bench's runs take about 42 s in sign-off, above its 40 s guide, because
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
both levels, and the four-state reset simulation. It took about 10 minutes from a
clean clone of `6686af1` with an empty HOME, on this machine's 15 cores.

Everything else runs outside CI:

    make                  # both levels to GDS and their hand-off views
    make signoff          # that, the sign-off command on the tile then the core, and the own checks
    make check-own        # flat timing, power ratios, SLVT share, macro enables, clocks across levels
    make check-scan check-reset-x check-gating

Each stage is redone only when the content of its inputs changes, and
`build/` may start empty. On this machine the tile takes about 80 minutes to
its views (63 of them in detailed routing). The core is routed twice, once
in the flow and once in its ECO stage, and each detailed routing took about
50 minutes beside other runs.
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
