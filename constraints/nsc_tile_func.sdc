# CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan enable low: the flops capture D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The core launches the south port from flops at the crossbar's pins, up to 300 um from a tile.
# About 50 ps of clock to output and 400 ps of buffered wire at SS bring it in at 450 ps, so the
# tile allows 500 ps and keeps 382 ps for its edge registers. The north port leaves from edge
# registers and crosses as far into the core, so the core gets the same 500 ps. The reset and
# scan enable come from core registers beside the south spine and are budgeted alike.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_input_delay {*}$core_outside -max 500 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 500 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs
