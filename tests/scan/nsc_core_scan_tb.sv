// Scan shift through all seventeen chains of the core's netlist, tiles included.
`timescale 1ps/1ps
module nsc_core_scan_tb;

  localparam int CYCLES = 4500;
  localparam int LONGEST = 2000;

  localparam int CHAINS = 17;

  logic        shift_clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        shifted [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  // Both clocks take the test clock, and both resets are held inactive.
  nsc_core dut (
    .core_clk        (shift_clk),
    .core_rst_n      (1'b1),
    .fab_clk         (shift_clk),
    .fab_rst_n       (1'b1),
    .spike_in_valid  (1'b0),
    .spike_in_ready  (),
    .spike_in_data   (16'd0),
    .tick_in         (1'b0),
    .spike_out_valid (),
    .spike_out_ready (1'b0),
    .spike_out_data  (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT
  // The shift clock is the specification's 100 MHz. Inputs change half a period
  // after the rising edge, as a tester drives them.
  integer cycle;
  integer chain;
  integer lag;
  integer flop_count [CHAINS];
  logic   inverted [CHAINS];
  logic   agrees;
  logic   polarity;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom % 2;
        shifted[chain][cycle] = scan_in[chain];
      end
      #5000 shift_clk = 1'b1;
      #1000;
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #4000 shift_clk = 1'b0;
    end

    // CHAIN LENGTHS
    // A chain of n flops shows the bit shifted in at cycle t at cycle t + n - 1,
    // inverted once for each stage that takes QN.
    for (chain = 0; chain < CHAINS; chain++) begin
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
