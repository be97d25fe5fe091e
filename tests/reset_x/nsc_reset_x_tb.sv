// Four-state check that no control output of nsc_core is unknown once reset has acted.
`timescale 1ns/1ps
module nsc_reset_x_tb;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        spike_in_valid = 1'b0;
  logic        spike_in_ready;
  logic [15:0] spike_in_data = '0;
  logic        tick_in = 1'b0;
  logic        spike_out_valid;
  logic        spike_out_ready = 1'b1;
  logic [31:0] spike_out_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  nsc_core dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .spike_in_valid  (spike_in_valid),
    .spike_in_ready  (spike_in_ready),
    .spike_in_data   (spike_in_data),
    .tick_in         (tick_in),
    .spike_out_valid (spike_out_valid),
    .spike_out_ready (spike_out_ready),
    .spike_out_data  (spike_out_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #0.4545 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  // CONTROL OUTPUTS
  // Checked on every core edge from the eighth edge of reset on, when both reset
  // synchronizers and the tile reset registers have acted.
  logic checking = 1'b0;
  integer unknown = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ((^{spike_in_ready, spike_out_valid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("RESET_X unknown at %t: spike_in_ready %b spike_out_valid %b ahb_hreadyout %b ahb_hresp %b",
                   $realtime, spike_in_ready, spike_out_valid, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // SEQUENCE
  // Both resets at the specification's minimum length, then long enough for the
  // slot clear after reset and a few idle ticks.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    repeat (24) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    tick_in = 1'b1;
    @(posedge core_clk);
    tick_in = 1'b0;
    repeat (400) @(posedge core_clk);
    if (unknown == 0 && spike_in_ready === 1'b1) begin
      $display("RESET_X PASS: no control output unknown after reset, spike_in_ready high after the slot clear");
    end else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output, spike_in_ready %b", unknown, spike_in_ready);
    end
    $finish;
  end

endmodule
