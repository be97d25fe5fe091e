// Two-stage synchronizer for one level signal from another clock domain.
module nsc_sync (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      sync_out    <= 1'b0;
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
