# Gayal-NSC

Gayal-NSC is one neurosynaptic core of a neuromorphic inference processor, built
for ASAP7 at 1.1 GHz. It holds 256 axons and 256 neurons in eight hardened tiles
(`nsc_tile`) under a top level (`nsc_core`), with six SRAM macros: four scheduler
register files that hold a 64-tick ring of spikes, the 256 by 256 crossbar and the
target table. Spike packets arrive on the south link, are integrated once per tick
at 256 synaptic updates a cycle, and neurons that fire leave as packets on the
north link. An AHB-Lite slave on its own 500 MHz clock loads the tables. The
design has full scan and clock gating.

![Core floorplan, run core_signoff_10: eight tiles in one row, the target SRAM in the north spine, the crossbar and four scheduler SRAMs in the south spine, channels hatched, port pins in red](runs/core_floorplan_10.png)

Release 1.0 is commit `f695d9a`. One `make signoff` from a clean checkout
of it, with an empty `build/`, built both levels to GDS and their hand-off
views, ran sign-off on both levels and every own check, and ended with
SIGNOFF PASS at both levels and every own check passing, in 3 hours 56
minutes on this machine's 15 cores (run record `release_1`). Its final
databases are the same, byte for byte, as those of the tile of `clean_1`
and the core of `core_signoff_10`, and its GDS files differ from theirs
only in their date fields, so the figures below, which name those runs,
are the release's. Sign-off's release bars (`signoff run --release`) pass
at both levels.

The RTL is frozen at commit `962b602`, with four later changes: two for the
RTL comparison that leave the function as it was, one that opens the
readback register's clock gate from the sequencer's own state after a setup
miss (`56a9b02`), and one that keeps a slot read during the scheduler clear
after a core reset from counting or integrating spikes stored before the
reset, and from enabling the macros (`4b845ff`, `59e8cdd`; `doc/plan.rst`,
RTL freeze).

## Targets and results

The tile's figures are those of the clean run at `33802ca` (`clean_1`),
which `core_signoff_8` built again figure for figure. The core's are those
of `core_signoff_10`, whose sign-off ran at `0964986`. The release run
`release_1` at `f695d9a` built both databases again, byte for byte, and
its sign-off and own checks gave the same figures. Commits after
`f695d9a` change only documents and run records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Full tick, slot read to last sweep update | at most 300 cycles | 295 | bench `workload` |
| Synaptic updates per cycle, full load | at least 256 | 256 | bench `workload` |
| Bench runs (twelve, self-checking), RTL and final netlists | all pass | all pass at both levels | sign-off `bench`, `gatesim` |
| RTL coverage, lines and branches | at least 90% each | core 99.3% and 98.9%, tile 100% and 100% (with its own bench) | sign-off `coverage`, `core_signoff_10`, clean run |
| Mutants caught, core draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor: 99, `update_valid` stuck at 1 in tile 0) | sign-off `mutants`, `core_signoff_10` |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the tile's own bench (29 and 19 before it) | sign-off `mutants` at `760f7d4`, `runs/mutants_2.rst` |
| Setup at SS, tile | no negative slack | +12.6 ps (func) | clean run at `33802ca` |
| Hold at SS and FF, tile | no negative slack | +38.1 ps at SS, +11.6 ps at FF | clean run at `33802ca` |
| Setup at SS, core | no negative slack | +15.4 ps (func) | `core_signoff_10` |
| Hold at SS and FF, core | no negative slack | +16.8 ps at SS, +2.7 ps at FF, the same as flat timing | `core_signoff_10`, `make check-flat-timing` |
| Port register skew | 5% of the period (45.5 ps) | tile 10.4 ps; core 23.0 ps at SS, 25.5 ps at TT, 35.4 ps at FF | clean run, `core_signoff_10` |
| Clock pin slew at TT | at most 60 ps | tile 23.4 ps; core 43.5 ps | clean run, `core_signoff_10` |
| Slew limit (320 ps) | no pin over | tile none (worst 286.7 ps); core none (worst 303.2 ps at SS), in sign-off and flat timing alike | clean run, `core_signoff_10`, `make check-flat-timing` |
| Tile utilization | planned 58% | 61.4% after the tree and repair | `make check-clock-levels` |
| SLVT share | at most 28% of cells | 25.2% of the whole core (tile 25.9%, core 18.0%) | `make check-slvt` on `core_signoff_10` |
| Flops behind clock gates | at least 90% | 98.2% (28,729 of 29,264) | `make check-gating` (placed) on `core_signoff_9`, whose placement `core_signoff_10` keeps |
| Macro enabled only when it reads or writes | every cycle | 12 runs, no miss; no enable pin constant | `make check-macro-enable` on `core_signoff_10` |
| Idle and 10% load standard-cell power, share of full load | at most 15% and 30% | idle 5.02 mW (9.1%), 10% load 13.62 mW (24.8%) of 54.92 mW | `make check-power-ratio` on `core_signoff_10` |
| Flat timing across both levels, SS and FF, both modes | no negative slack, no unconstrained endpoint, no pin over 320 ps | PASS: setup +15.4 ps (SS), hold +16.8 ps (SS) and +2.7 ps (FF), no pin over 320 ps, 0 unconstrained | `make check-flat-timing` on `core_signoff_10` |
| Static IR drop at full load | tile 0.6%, core 1.8% | tile 0.457% (VDD); core 1.49% (VSS), 1.26% (VDD) | clean run, `core_signoff_10` |
| DRC, LVS, routing | clean | 0 router violations and DRC pass at both levels; LVS traced (ASAP7 has no deck) | sign-off |
| Scan shift through every chain | every flop on a chain, at most 2,000 a chain | tile 1,657 and 1,656; core 16 chains of 1,823 to 1,825 and one of 90; all shifted on `core_signoff_10` | `make check-scan` |
| Core floorplan: macro orientation, one tile row, channels, pin sides, layers, scan | as planned | PASS on the placed and the final database | `make check-floorplan` on `core_signoff_10` |
| No control output unknown after reset | none | none | `make check-reset-x` (RTL) |

### Power

Sign-off measures power at TT over each run's window of the bench, and the
static drop at that power. At the core each tile counts with the power of
the tile's own run of the same window, and each SRAM with its Liberty and
the specification's figure, so the core's totals and drops are estimates.
On `core_signoff_10` the full-load run gives 99.4 mW for the core with its
tiles and SRAMs, and a drop of 1.49% (VSS) and 1.26% (VDD) against 1.8%.
The tile's full-load run gives 6.02 mW and 0.457%, so the two levels drop
at most about 1.95% against the 2.4% that the 3% limit at 1.25 times
full-load power leaves at the workload's own power.

`make check-power-ratio` runs the bench's three windows on the gate-level
netlists of the core and all eight tiles and prices the standard cells
alone at TT. On the newest pair it read idle 5.02 mW (9.1%) and 10% load
13.62 mW (24.8%) of 54.92 mW at full load, against 15% and 30%.
The power table of the six sign-off runs of `core_signoff_10` and the
tile of record (`make power-table`, `runs/power_table_10.rst`) gives
idle 9.4% and 10% load 26.2% of 53.01 mW, from sign-off's own power
figures, and a drop of both levels together at full load of 1.72% (VDD)
and 1.91% (VSS) against 2.4%.

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the plan with its RTL freeze
  (`doc/plan.rst`), the integration notes with every hand-off view and its
  path (`doc/integration.rst`) and the review table, whose rows each name the
  run or test that covers them (`doc/design_review.rst`).
- The reference model, the full RTL, and the bench, whose twelve runs pass on
  the RTL and on both final netlists. One run chains `tick_load` and
  `reset_clear`, since sign-off takes at most twelve. The tile has a bench
  of its own, which asserts that its root clock gate is closed whenever the
  tile is idle and catches both tile mutants that the core's bench missed.
- A `tick_in` during the scheduler clear after a core reset no longer counts
  or integrates spikes stored before the reset, and its slot read enables no
  macro. The bench run `reset_clear` fails on the sequencer before the mend
  (`SKIP_SPIKES` 86 against 0, `ROW_OPS` 86 against 0), and the planted fault
  `tests/faults/clear_read.patch` is caught by it.
- `ahb_hrdata` holds the word of the last read until the next read
  completes (Gayal-NSC interface, AHB-Lite slave), and the bench checks it
  in every `fab_clk` cycle. That check catches core mutant 112 of
  `core_signoff_9` (`ahb_slave.request_write` stuck at 0 in the read data
  logic) and the planted fault `tests/faults/hrdata_write.patch`, on which
  all twelve runs fail.
- The views carry each level's own OCV in their setup and hold arcs, and the
  fast views take their clock-to-output arcs from the early analysis. On
  `core_signoff_8` and `core_signoff_9` sign-off's hold at FF equals flat
  timing's (+2.8 and +1.5 ps), where `core_signoff_7` read +8.7 against
  +0.2 ps. The core's hand-off views had the same loss (4.3 to 13.6 ps on
  their clock-to-output arcs at FF on `core_signoff_9`) and have the same
  mend.
- The core's floorplan check runs in `make signoff` on the placed and the
  final database, and passed on both databases of both runs.
- The tile of the clean run at `33802ca`: routed to GDS, whole sign-off run
  SIGNOFF PASS with 29 checks passed, built again figure for figure.
- The core of `core_signoff_10`: routed to GDS, whole sign-off run SIGNOFF
  PASS with nothing pending. The ECO reads the port registers' offsets on
  the extracted wires at SS and FF and speeds up the clock buffers above a
  late one, which took the largest offset from 49.4 to 35.4 ps. It then
  routes again until nothing is over sign-off's limits, which closed the
  last slew pin behind a BUFx2 that a flavour swap could not mend.
- Release 1.0: one `make signoff` from a clean checkout of `f695d9a`
  (run `release_1`), SIGNOFF PASS at both levels and every own check
  passing, with the release bars passing at both levels.
- Own checks that pass on the newest pair: flat timing, the SLVT share,
  clock gating, macro enables, the clock levels, the power ratios, the
  four-state reset simulation, the core floorplan, and scan shift through
  all 19 chains.

Open:
- The tree stage still balances the port registers in its placement
  estimate at SS only. The ECO mends what routing adds on the north spine's
  branch (about 20 ps), but only for late registers. An early one is left
  to the tree stage's delay buffers, and none was more than 27 ps early.
- The core's SDC sets no slew limit on its ports, so the flow does not
  buffer the nets to its output ports for the 320 ps that flat timing holds
  them to. On `core_signoff_8` flat timing found 7 `scan_out` ports over it
  (up to 433.4 ps), and on `core_signoff_9` and `core_signoff_10` none.
  Sign-off's slew check reads the cells' Liberty limits, which give a port
  none.
- At SS the slow views time hold on paths launched inside a level from the
  late clock-to-output arrival, which on the tile lies 18.9 to 37.8 ps after
  the early one (Gayal-NSC integration notes, Views). Sign-off's hold figure at SS
  is therefore optimistic on paths out of the tiles, and flat timing is the
  check of them.
- The core's scan simulation is slow: 48 minutes alone, and 51 minutes
  beside the sign-off runs in `release_1`, where it was the last job to
  end. Its time-out is two hours, since with the earlier one hour it timed
  out once on `core_signoff_10` beside the sign-off runs.
- The core mutant that holds `update_valid` at 1 in tile 0 (100 in
  `core_signoff_7`, 99 in `core_signoff_9` and `core_signoff_10`) survives
  the core's draw. The tile's bench catches the same change in a patched
  copy, but the core's draw runs only the core's bench, which may only
  watch the core's ports.
- The ECO's first round printed setup at -1,319.4 ps (run 8) and -812.7 ps
  (runs 9 and 10) after its setup swaps, beside `STA-1010` (no common period
  between the two clocks), while the next step read the database it wrote
  at +3.9 and +43.6 ps. The cause was not found.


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
both levels, and the four-state reset simulation. It passed in about 8 minutes
from a clean clone of `5ba1a60` with an empty HOME on this machine's 15 cores,
and in about 14 minutes from `0964986` beside a layout run.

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
tile's sign-off fails. Where its time goes is in `runs/runtime_1.rst`,
`runs/runtime_2.rst` and `runs/core_signoff_8.rst`.
Sign-off of one level, or some of its checks, into a folder of its own:

    signoff run signoff/nsc_tile.toml --only power,ir -D load_run=test=idle \
      -D load_start=idle_start_ns -D load_end=idle_end_ns --out build/signoff_tile_idle

Each of the project's own checks has been seen to fail on a bad input:

| Check | Bad input | What it printed |
|---|---|---|
| CI constraint check (`scripts/ci_flow.sh`) | a false path to a port that does not exist | `STA-0366 port 'no_such_port' not found`, `STA-0473 no valid objects` |
| `scripts/check_floorplan.py` | a scan enable disconnected, `MAX_ROUTING_LAYER = M7` | `FAIL scan pins`, `FAIL top routing layer` |
| `scripts/check_floorplan.py core` | the core's placed database with tile 3 moved 4 um east, `MAX_ROUTING_LAYER = M6` | `FAIL channel g_tile\[2\].tile: 12.75 um, ... blockage missing`, `FAIL top routing layer` |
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
| the bench | the eight other patches in `tests/faults/` | a `BENCH FAIL` line in the run named for each case |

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
