# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get 10%. The tile's views carry its own 5% in
# their setup and hold arcs, and their clock-to-output arcs take the common 5% here.
foreach name {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$name]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# MODE
# Functional mode holds scan enable low: the flops capture D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {spike_in_ready spike_out_valid spike_out_data[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# SPIKE-IN LINK AND TICK
set spike_in_inputs [get_ports {spike_in_valid spike_in_data[*] tick_in}]
set_input_delay {*}$core_outside -max 410 $spike_in_inputs
set_input_delay {*}$core_outside -min 0 $spike_in_inputs
set_output_delay {*}$core_outside -max 410 [get_ports spike_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports spike_in_ready]

# SPIKE-OUT LINK
set_input_delay {*}$core_outside -max 360 [get_ports spike_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports spike_out_ready]
set spike_out_outputs [get_ports {spike_out_valid spike_out_data[*]}]
set_output_delay {*}$core_outside -max 360 $spike_out_outputs
set_output_delay {*}$core_outside -min 0 $spike_out_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS, SCAN AND TEST
set core_test_inputs [get_ports {scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 272.7 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 272.7 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

set fabric_test_inputs [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -max 600 $fabric_test_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_test_inputs
set_output_delay {*}$fabric_outside -max 600 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# ASYNCHRONOUS RESETS
# The core reset pin is asynchronous and enters a reset synchronizer. It is bounded to one core
# period so that every first stage sees a release in the same cycle. Its input delay counts from
# the clock's edge at the port rather than from a flop, because the bound ignores clock latency.
set_input_delay -clock core_clk -max 272.7 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's second stage resolves the first, so the reset pin needs no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset pin is asynchronous too, and is bounded to one fabric period.
set_input_delay -clock fab_clk -max 600 [get_ports fab_rst_n]
set_input_delay -clock fab_clk -min 0 [get_ports fab_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
# The fabric reset synchronizer resolves it, so it needs no hold check.
set_false_path -hold -from [get_ports fab_rst_n]

# CLOCK CROSSINGS
# The AHB crossing is a four-phase handshake with two-flop synchronizers and data held until it is
# acknowledged. Acknowledge, read data and the core's reset flag into the fabric domain are
# bounded to one core period, well inside the two fabric edges of the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Held data and the synchronizers make the hold check of a crossing meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Request, address and write data into the core domain are bounded to one core period, inside the
# two core edges of the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Held data and the synchronizers make the hold check of a crossing meaningless.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
