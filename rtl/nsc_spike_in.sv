// Spike-in link: takes packets, checks the delivery window and requests the scheduler write.
module nsc_spike_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        spike_in_valid,
  output logic        spike_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] spike_in_data,        // bits 15:14 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ready_next,           // ready wanted in the next cycle
  input  logic [5:0]  reference,
  input  logic        loaded,
  output logic        write_valid,
  output logic [5:0]  write_slot,
  output logic [7:0]  write_axon,
  output logic        drop
);

  // LINK REGISTERS
  logic       take;
  logic       packet_valid;
  logic [5:0] packet_tick;
  logic [7:0] packet_axon;
  logic       packet_clk;

  assign take = spike_in_valid & spike_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      spike_in_ready <= 1'b0;
      packet_valid   <= 1'b0;
    end else begin
      spike_in_ready <= ready_next;
      packet_valid   <= take;
    end
  end

  nsc_clock_gate packet_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (rst) begin
      packet_tick <= '0;
      packet_axon <= '0;
    end else begin
      packet_tick <= spike_in_data[13:8];
      packet_axon <= spike_in_data[7:0];
    end
  end

  // WINDOW CHECK
  // (d - R) mod 64 in 1 to 32 is the same as (d - R - 1) mod 64 below 32.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] distance;                     // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic       in_window;

  assign distance  = packet_tick - reference - 6'd1;
  assign in_window = loaded & ~distance[5];

  assign write_valid = packet_valid & in_window;
  assign write_slot  = packet_tick;
  assign write_axon  = packet_axon;
  assign drop        = packet_valid & ~in_window;

endmodule
