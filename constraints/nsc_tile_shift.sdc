# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan enable high: every flop loads its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_input_delay {*}$core_outside -max 3000 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 3000 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs
