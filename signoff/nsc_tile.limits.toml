kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 cells of one tile

[limits]
ir_drop_pct = 0.6                  # tile share of 3% at 1.25x full load (2.4% at the workload's power)

[routing]
top_layer = "M6"                   # tiles route M1 to M6
top_supply_layer = "M6"            # M7 and above belong to the core

# Functional clock: 1.1 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# Scan shift: 100 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 55.188 x 108.0 um, the 1:2 tile that 58% utilization gives
[[goal]]
figure = "die_area_um2"
max = 5961
