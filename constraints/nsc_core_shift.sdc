# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks fab_clk]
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
# Shift mode holds scan enable high: every flop loads its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {spike_in_ready spike_out_valid spike_out_data[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# CORE CLOCK PORTS
set core_inputs [get_ports {spike_in_valid spike_in_data[*] tick_in spike_out_ready core_rst_n scan_en}]
set core_outputs [get_ports {spike_in_ready spike_out_valid spike_out_data[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[16]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[16]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# ASYNCHRONOUS RESETS
# The core reset pin is asynchronous and enters a reset synchronizer. It is bounded to one shift
# period so that every first stage sees a release in the same cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's second stage resolves the first, so the reset pin needs no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset pin is asynchronous too, and is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
# The fabric reset synchronizer resolves it, so it needs no hold check.
set_false_path -hold -from [get_ports fab_rst_n]

# CLOCK CROSSINGS
# The AHB crossing keeps its functional paths in shift, since the tester may run the two clocks
# apart. Each direction is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Held data and the synchronizers make the hold check of a crossing meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The other direction is bounded to one shift period as well.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Held data and the synchronizers make the hold check of a crossing meaningless.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
