// Reset synchronizer from an asynchronous active-low pin to a synchronous active-high reset.
module nsc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both edges of the pin pass through two flops, since no scan flop of the
  // library has an asynchronous reset. Assertion is therefore seen two edges late.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_async;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
