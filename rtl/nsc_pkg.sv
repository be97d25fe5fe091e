// Common constants of the Gayal-NSC core.
package nsc_pkg;

  // TILE OPERATIONS
  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_ROW   = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ  = 3'd4;

  // NEURON FIELDS
  localparam logic [2:0] FIELD_WEIGHT0   = 3'd0;
  localparam logic [2:0] FIELD_WEIGHT1   = 3'd1;
  localparam logic [2:0] FIELD_WEIGHT2   = 3'd2;
  localparam logic [2:0] FIELD_WEIGHT3   = 3'd3;
  localparam logic [2:0] FIELD_LEAK      = 3'd4;
  localparam logic [2:0] FIELD_THRESHOLD = 3'd5;
  localparam logic [2:0] FIELD_MEMBRANE  = 3'd6;

  // SIZES
  localparam int TILES          = 8;
  localparam int TILE_NEURONS   = 32;
  localparam int AXONS          = 256;
  localparam int SLOTS          = 64;
  localparam int WEIGHT_BITS    = 9;
  localparam int MEMBRANE_BITS  = 20;
  localparam int SCAN_CHAINS    = 17;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_TICK        = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_SKIP_TICKS  = 16'h0014;
  localparam logic [15:0] ADDR_SKIP_SPIKES = 16'h0018;
  localparam logic [15:0] ADDR_TICK_CYCLES = 16'h001C;
  localparam logic [15:0] ADDR_ROW_OPS     = 16'h0020;
  localparam logic [15:0] ADDR_ROW_CYCLES  = 16'h0024;
  localparam logic [15:0] ADDR_XBAR_CMD    = 16'h0040;
  localparam logic [15:0] ADDR_XBAR_STAGE  = 16'h0060;
  localparam logic [15:0] ADDR_AXON_TYPE   = 16'h0080;
  localparam logic [15:0] ADDR_TARGET      = 16'h0400;
  localparam logic [15:0] ADDR_NEURON      = 16'h2000;

  // True for every word address that the register map defines.
  function automatic logic address_mapped(input logic [15:0] address);
    logic mapped;
    mapped = 1'b0;
    case (address)
      ADDR_CTRL, ADDR_STATUS, ADDR_TICK,
      ADDR_DROP_COUNT, ADDR_SKIP_TICKS, ADDR_SKIP_SPIKES,
      ADDR_TICK_CYCLES, ADDR_ROW_OPS, ADDR_ROW_CYCLES,
      ADDR_XBAR_CMD: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
    if (address[15:5] == ADDR_XBAR_STAGE[15:5]) begin
      mapped = 1'b1;
    end
    if (address[15:6] == ADDR_AXON_TYPE[15:6]) begin
      mapped = 1'b1;
    end
    if (address[15:10] == ADDR_TARGET[15:10]) begin
      mapped = 1'b1;
    end
    if (address[15:13] == ADDR_NEURON[15:13] && address[4:2] != 3'd7) begin
      mapped = 1'b1;
    end
    return mapped;
  endfunction

endpackage
