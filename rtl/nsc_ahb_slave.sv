// AHB-Lite slave and the fabric half of the register crossing.
module nsc_ahb_slave
  import nsc_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_reset
);

  // Encoded so that HRESP is bit 1 and HREADYOUT is the inverse of bit 0.
  typedef enum logic [1:0] {
    READY       = 2'b00,
    STALL       = 2'b01,
    ERROR_FIRST = 2'b11,
    ERROR_LAST  = 2'b10
  } response_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  response_t response;
  logic      acknowledge_seen;
  logic      core_reset_seen;
  logic      active_type;
  logic      transfer;
  logic      legal;
  logic      accept;
  logic      stall;
  logic      raise;
  logic      complete;
  logic      abort;

  // SYNCHRONIZERS
  nsc_sync acknowledge_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // This copy is not reset, so that a transfer in the first cycle after a
  // fabric reset already sees a core that is still in reset.
  nsc_sync core_reset_sync (
    .clk      (fab_clk),
    .rst      (1'b0),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // ADDRESS PHASE
  assign active_type = (ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ);
  assign transfer = ahb_hsel & active_type & ahb_hready & ahb_hreadyout;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & address_mapped(ahb_haddr);
  assign accept = transfer & legal & ~core_reset_seen & ~fab_rst;

  // DATA PHASE
  assign stall = (response == STALL);
  assign raise = stall & ~request & ~acknowledge_seen & ~core_reset_seen & ~fab_rst;
  assign complete = stall & request & acknowledge_seen & ~core_reset_seen & ~fab_rst;
  assign abort = stall & core_reset_seen & ~fab_rst;

  // RESPONSE
  // A refused transfer gets the ERROR response even in reset, and an ERROR
  // response always runs its second cycle.
  always_ff @(posedge fab_clk) begin
    case (response)
      ERROR_FIRST: begin
        response <= ERROR_LAST;
      end
      STALL: begin
        if (fab_rst || complete) begin
          response <= READY;
        end else if (core_reset_seen) begin
          response <= ERROR_FIRST;
        end
      end
      default: begin
        if (accept) begin
          response <= STALL;
        end else if (transfer) begin
          response <= ERROR_FIRST;
        end else begin
          response <= READY;
        end
      end
    endcase
  end

  assign ahb_hreadyout = ~response[0];
  assign ahb_hresp = response[1];

  // REQUEST
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (complete || abort) begin
      request <= 1'b0;
    end
  end

  // HELD REQUEST DATA
  // No reset, and loaded only by their own enables. The core may still be
  // capturing them while this domain goes into reset.
  always_ff @(posedge fab_clk) begin
    if (accept) begin
      request_address <= ahb_haddr;
      request_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (raise) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ahb_hrdata <= '0;
    end else if (complete && !request_write) begin
      ahb_hrdata <= acknowledge_rdata;
    end
  end

endmodule
