kind = "block"
kit = "asap7"
cells = 20000                      # twice the planned 10,000 core-level cells; the tiles are hardened blocks

[limits]
ir_drop_pct = 1.8                  # core share of 3% at 1.25x full load (2.4% at the workload's power)

[routing]
top_layer = "M7"                   # the core routes M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 9.0    # crossbar
macro_mw.fakeregfile_64x64 = 1.5   # each scheduler macro
macro_mw.fakeram7_256x32 = 1.0     # target table

# Functional clocks: core 1.1 GHz, fabric 500 MHz; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift: 100 MHz test clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Spike-in link and tick, south edge: 410 ps each way
[[timing.port]]
name = ["spike_in_*", "tick_in"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Spike-out link, north edge: 360 ps each way
[[timing.port]]
name = ["spike_out_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, west edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift: tester timing at 30% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput of a fully loaded tick, from the workload run
[[goal]]
figure = "bench_tick_cycles"
max = 300

[[goal]]
figure = "bench_synaptic_updates_per_cycle"
min = 256

# Outline at RTL freeze: 511.488 x 287.28 um, eight tiles in one row between the two spines
[[goal]]
figure = "die_area_um2"
max = 146941
