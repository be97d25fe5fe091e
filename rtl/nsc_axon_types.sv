// Two-bit types of the 256 axons, read by the walk and by the register port.
module nsc_axon_types (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        row_read,              // E2: walk row at axon
  input  logic [7:0]  axon,
  output logic [1:0]  axon_type,             // E3
  input  logic        access,                // E2: register access to word
  input  logic        access_write,
  input  logic [3:0]  word,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] types [16];

  // STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        word_clk;
    logic [31:0] stored;

    nsc_clock_gate word_gate (
      .clk         (clk),
      .enable      (rst | access & access_write & word == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign types[i] = stored;
  end

  // WALK READ
  logic [31:0] axon_word;

  assign axon_word = types[axon[7:4]];

  always_ff @(posedge clk) begin
    if (rst) begin
      axon_type <= '0;
    end else if (row_read) begin
      axon_type <= axon_word[2*axon[3:0] +: 2];
    end
  end

  // REGISTER READ
  logic read_clk;

  nsc_clock_gate read_gate (
    .clk         (clk),
    .enable      (rst | access & ~access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      read_data <= types[word];
    end
  end

endmodule
