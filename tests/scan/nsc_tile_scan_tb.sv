// Scan shift through both chains of the tile's netlist.
`timescale 1ps/1ps
module nsc_tile_scan_tb;

  localparam int CYCLES = 4500;
  localparam int LONGEST = 2000;

  logic        core_clk = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        shifted [2][CYCLES];
  logic        seen [2][CYCLES];

  nsc_tile dut (
    .core_clk          (core_clk),
    .rst               (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .south_wake        (1'b0),
    .south_op          (3'd0),
    .south_data        (32'd0),
    .south_type        (2'd0),
    .south_neuron      (5'd0),
    .south_field       (3'd0),
    .north_fire_valid  (),
    .north_fire_neuron (),
    .north_fire_tick   (),
    .north_fire_ready  (1'b0),
    .north_read_valid  (),
    .north_read_data   (),
    .north_busy        ()
  );

  // SHIFT
  // The shift clock is the specification's 100 MHz. Inputs change half a period
  // after the rising edge, as a tester drives them.
  integer cycle;
  integer chain;
  integer lag;
  integer flop_count [2];
  logic   inverted [2];
  logic   agrees;
  logic   polarity;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in[0] = $urandom % 2;
      scan_in[1] = $urandom % 2;
      shifted[0][cycle] = scan_in[0];
      shifted[1][cycle] = scan_in[1];
      #5000 core_clk = 1'b1;
      #1000 seen[0][cycle] = scan_out[0];
      seen[1][cycle] = scan_out[1];
      #4000 core_clk = 1'b0;
    end

    // CHAIN LENGTHS
    // A chain of n flops shows the bit shifted in at cycle t at cycle t + n - 1,
    // inverted once for each stage that takes QN.
    for (chain = 0; chain < 2; chain++) begin
      flop_count[chain] = 0;
      for (lag = 0; lag < LONGEST + 1 && flop_count[chain] == 0; lag++) begin
        polarity = seen[chain][lag] ^ shifted[chain][0];
        agrees = ~$isunknown(polarity);
        for (cycle = lag; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (shifted[chain][cycle - lag] ^ polarity) || $isunknown(seen[chain][cycle])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          flop_count[chain] = lag + 1;
          inverted[chain] = polarity;
        end
      end
      if (flop_count[chain] == 0) begin
        $display("SCAN chain %0d: FAIL, no shift of up to %0d flops explains scan_out[%0d], last seen %b",
                 chain, LONGEST, chain, seen[chain][CYCLES - 1]);
      end else begin
        $display("SCAN chain %0d: %0d flops, output %s", chain, flop_count[chain], inverted[chain] ? "inverted" : "true");
      end
    end
    $finish;
  end

endmodule
