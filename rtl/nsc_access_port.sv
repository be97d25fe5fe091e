// Core half of the register crossing, serving one AHB access at a time.
module nsc_access_port (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        request,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_seen;
  logic serving;
  logic capture;
  logic finish;

  // SYNCHRONIZER
  nsc_sync request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  // HANDSHAKE
  // A request is new only while neither serving nor acknowledging, because
  // both end only after the synchronized request has fallen.
  assign capture = request_seen & ~serving & ~acknowledge & ~core_rst;
  assign finish = serving & request_seen & access_done & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      serving <= 1'b0;
    end else if (capture) begin
      serving <= 1'b1;
    end else if (finish || !request_seen) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // A withdrawn request ends the access in the same cycle and is never
  // acknowledged, so a stale acknowledge cannot complete the next access.
  assign access_valid = serving & request_seen;

  // HELD DATA
  // No reset, and loaded only by their own enables. The other domain may be
  // capturing or presenting them while this one is in reset.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      acknowledge_rdata <= access_rdata;
    end
  end

  // CORE RESET FLAG
  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

endmodule
