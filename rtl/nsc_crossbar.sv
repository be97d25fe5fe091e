// Crossbar port: row reads for the walk, the staging register and the row register at the tiles.
module nsc_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_read,              // E2: walk row at address
  input  logic         stage_load,            // E2: row at address into staging
  input  logic         stage_store,           // E2: staging into row at address
  input  logic [7:0]   address,
  input  logic         operation_valid,       // E3: an operation moves to the tiles
  input  logic         operation_row,         // E3: that operation is a row
  input  logic [31:0]  operation_data,        // E3: data of any other operation
  output logic [255:0] row,                   // E4: south_data of the eight tiles
  input  logic         word_write,
  input  logic [2:0]   word,
  input  logic [31:0]  word_data,
  output logic [31:0]  word_read,
  output logic         ram_enable,
  output logic         ram_write_enable,
  output logic [7:0]   ram_address,
  output logic [255:0] ram_write_data,
  input  logic [255:0] ram_read_data
);

  logic [255:0] staging;

  // MACRO PORT
  assign ram_enable       = row_read | stage_load | stage_store;
  assign ram_write_enable = stage_store;
  assign ram_address      = address;
  assign ram_write_data   = staging;

  logic stage_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_fill <= 1'b0;
    end else begin
      stage_fill <= stage_load;
    end
  end

  // STAGING REGISTER
  for (genvar k = 0; k < 8; k++) begin : g_staging
    logic        word_clk;
    logic [31:0] stored;

    nsc_clock_gate word_gate (
      .clk         (clk),
      .enable      (rst | stage_fill | word_write & word == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        stored <= '0;
      end else if (stage_fill) begin
        stored <= ram_read_data[32*k +: 32];
      end else begin
        stored <= word_data;
      end
    end

    assign staging[32*k +: 32] = stored;
  end

  assign word_read = staging[32*word +: 32];

  // ROW REGISTER
  // One gate for each tile's slice, since the slices are wired to eight tiles.
  for (genvar t = 0; t < 8; t++) begin : g_row
    logic        slice_clk;
    logic [31:0] slice;

    nsc_clock_gate slice_gate (
      .clk         (clk),
      .enable      (rst | operation_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (operation_row) begin
        slice <= ram_read_data[32*t +: 32];
      end else begin
        slice <= operation_data;
      end
    end

    assign row[32*t +: 32] = slice;
  end

endmodule
