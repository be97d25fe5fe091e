// Port logic of the four scheduler macros and the spike count of skipped slots.
module nsc_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         spike_valid,
  input  logic [5:0]   spike_slot,
  input  logic [7:0]   spike_axon,
  input  logic         clear_valid,
  input  logic [5:0]   clear_slot,
  input  logic         read_valid,
  input  logic [5:0]   read_slot,
  input  logic         count_valid,         // read_data is a skipped slot
  output logic [255:0] read_data,
  output logic         spikes_valid,
  output logic [8:0]   spikes,
  output logic [3:0]   ram_read_enable,
  output logic [5:0]   ram_read_address,
  input  logic [63:0]  ram_read_data [4],
  output logic [3:0]   ram_write_enable,
  output logic [5:0]   ram_write_address,
  output logic [63:0]  ram_write_data,
  output logic [63:0]  ram_write_mask
);

  // READ PORT
  assign ram_read_enable  = {4{read_valid}};
  assign ram_read_address = read_slot;

  for (genvar m = 0; m < 4; m++) begin : g_read
    assign read_data[64*m +: 64] = ram_read_data[m];
  end

  // WRITE PORT
  // A clear writes zeros under a full mask to all four macros, and a spike
  // sets one bit in one macro. The clear wins; spike_in_ready keeps them apart.
  logic [63:0] spike_mask;
  logic [3:0]  spike_macro;

  assign spike_mask  = 64'd1 << spike_axon[5:0];
  assign spike_macro = 4'd1 << spike_axon[7:6];

  always_comb begin
    if (clear_valid) begin
      ram_write_enable  = 4'b1111;
      ram_write_address = clear_slot;
      ram_write_data    = '0;
      ram_write_mask    = '1;
    end else begin
      ram_write_enable  = {4{spike_valid}} & spike_macro;
      ram_write_address = spike_slot;
      ram_write_data    = '1;
      ram_write_mask    = spike_mask;
    end
  end

  // SPIKE COUNT
  // A skipped slot's count has no deadline, so it is summed over three
  // registered steps: sixteen 16-bit counts behind the macro output, then
  // four sums of four, then the total.
  logic [4:0] partial [16];
  logic [6:0] quarter [4];
  logic       partial_valid;
  logic       quarter_valid;
  logic       partial_clk;
  logic       quarter_clk;
  logic       sum_clk;

  function automatic logic [4:0] count_ones (input logic [15:0] word);
    logic [1:0] level1 [8];
    logic [2:0] level2 [4];
    logic [3:0] level3 [2];
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, word[2*i]} + {1'b0, word[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    return {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      quarter_valid <= 1'b0;
      spikes_valid  <= 1'b0;
    end else begin
      partial_valid <= count_valid;
      quarter_valid <= partial_valid;
      spikes_valid  <= quarter_valid;
    end
  end

  nsc_clock_gate partial_gate (
    .clk         (clk),
    .enable      (rst | count_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        partial[i] <= '0;
      end else begin
        partial[i] <= count_ones(read_data[16*i +: 16]);
      end
    end
  end

  nsc_clock_gate quarter_gate (
    .clk         (clk),
    .enable      (rst | partial_valid),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        quarter[i] <= '0;
      end else begin
        quarter[i] <= 7'(6'(partial[4*i]) + 6'(partial[4*i+1])) + 7'(6'(partial[4*i+2]) + 6'(partial[4*i+3]));
      end
    end
  end

  nsc_clock_gate sum_gate (
    .clk         (clk),
    .enable      (rst | quarter_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      spikes <= '0;
    end else begin
      spikes <= 9'(8'(quarter[0]) + 8'(quarter[1])) + 9'(8'(quarter[2]) + 8'(quarter[3]));
    end
  end

endmodule
