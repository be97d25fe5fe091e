// Register decode: serves the register map and routes table accesses to their owners.
module nsc_registers
  import nsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        enable,
  output logic        tick_write,
  output logic [5:0]  tick_value,
  input  logic [5:0]  tick_number,
  input  logic        load_waiting,
  input  logic        status_ready,
  input  logic        status_active,
  input  logic        status_pending,
  input  logic        status_loaded,
  input  logic        drop,
  input  logic        skip,
  input  logic        skip_spikes_valid,
  input  logic [8:0]  skip_spikes,
  input  logic        tick_cycles_valid,
  input  logic [31:0] tick_cycles,
  input  logic        row_valid,
  input  logic [8:0]  row_operations,
  input  logic [8:0]  row_cycles,
  output logic        window_valid,
  output logic        window_write,
  output logic [1:0]  window_kind,
  output logic [15:0] window_address,
  output logic [31:0] window_wdata,
  input  logic        window_done,
  input  logic [31:0] window_rdata,
  input  logic [31:0] type_rdata,
  output logic        stage_write,
  output logic [2:0]  stage_word,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,
  output logic        target_valid,
  output logic        target_write,
  output logic [7:0]  target_index,
  output logic [31:0] target_wdata,
  input  logic        target_done,
  input  logic [31:0] target_rdata
);

  localparam logic [1:0] KIND_CROSSBAR = 2'd0;
  localparam logic [1:0] KIND_TYPE     = 2'd1;
  localparam logic [1:0] KIND_NEURON   = 2'd2;

  // DECODE
  logic is_stage;
  logic is_type;
  logic is_target;
  logic is_neuron;
  logic is_command;
  logic is_window;

  assign is_stage   = access_address[15:5] == ADDR_XBAR_STAGE[15:5];
  assign is_type    = access_address[15:6] == ADDR_AXON_TYPE[15:6];
  assign is_target  = access_address[15:10] == ADDR_TARGET[15:10];
  assign is_neuron  = access_address[15:13] == ADDR_NEURON[15:13];
  assign is_command = access_address == ADDR_XBAR_CMD;

  // A MEMBRANE write is ignored, so it is answered here without the tile.
  assign is_window = is_command & access_write
                   | is_type
                   | is_neuron & ~(access_write & access_address[4:2] == FIELD_MEMBRANE);

  // ACCESS STATE
  // busy stays high until access_valid falls, so that an access is never
  // served twice, and a withdrawn access is dropped with it.
  logic busy;
  logic start;
  logic local_access;

  assign start        = access_valid & ~busy;
  assign local_access = ~is_window & ~is_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= access_valid & (busy | start);
    end
  end

  assign window_valid   = access_valid & busy & is_window;
  assign window_write   = access_write;
  assign window_kind    = is_neuron ? KIND_NEURON : is_type ? KIND_TYPE : KIND_CROSSBAR;
  assign window_address = access_address;
  assign window_wdata   = access_wdata;

  assign target_valid = access_valid & busy & is_target;
  assign target_write = access_write;
  assign target_index = access_address[9:2];
  assign target_wdata = access_wdata;

  assign stage_write = start & is_stage & access_write;
  assign stage_word  = access_address[4:2];
  assign stage_wdata = access_wdata;

  logic local_write;

  assign local_write = start & local_access & access_write;

  // CONTROL
  logic [8:0] command;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable  <= 1'b0;
      command <= '0;
    end else begin
      if (local_write & access_address == ADDR_CTRL) begin
        enable <= access_wdata[0];
      end
      if (start & is_command & access_write) begin
        command <= access_wdata[8:0];
      end
    end
  end

  assign tick_write = local_write & access_address == ADDR_TICK;
  assign tick_value = access_wdata[5:0];

  // COUNTERS
  logic [31:0] drop_count;
  logic [31:0] skip_ticks;
  logic [31:0] skip_spike_count;
  logic [31:0] tick_cycles_worst;
  logic [8:0]  last_row_operations;
  logic [8:0]  last_row_cycles;
  logic        clear_drop;
  logic        clear_skip_ticks;
  logic        clear_skip_spikes;
  logic        clear_tick_cycles;

  assign clear_drop        = local_write & access_address == ADDR_DROP_COUNT;
  assign clear_skip_ticks  = local_write & access_address == ADDR_SKIP_TICKS;
  assign clear_skip_spikes = local_write & access_address == ADDR_SKIP_SPIKES;
  assign clear_tick_cycles = local_write & access_address == ADDR_TICK_CYCLES;

  logic drop_clk;
  logic skip_ticks_clk;
  logic skip_spikes_clk;
  logic tick_cycles_clk;
  logic row_clk;

  nsc_clock_gate drop_gate (
    .clk         (clk),
    .enable      (rst | drop | clear_drop),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst | clear_drop) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  nsc_clock_gate skip_ticks_gate (
    .clk         (clk),
    .enable      (rst | skip | clear_skip_ticks),
    .test_enable (scan_en),
    .gated_clk   (skip_ticks_clk)
  );

  always_ff @(posedge skip_ticks_clk) begin
    if (rst | clear_skip_ticks) begin
      skip_ticks <= '0;
    end else begin
      skip_ticks <= skip_ticks + 32'd1;
    end
  end

  nsc_clock_gate skip_spikes_gate (
    .clk         (clk),
    .enable      (rst | skip_spikes_valid | clear_skip_spikes),
    .test_enable (scan_en),
    .gated_clk   (skip_spikes_clk)
  );

  always_ff @(posedge skip_spikes_clk) begin
    if (rst | clear_skip_spikes) begin
      skip_spike_count <= '0;
    end else begin
      skip_spike_count <= skip_spike_count + 32'(skip_spikes);
    end
  end

  nsc_clock_gate tick_cycles_gate (
    .clk         (clk),
    .enable      (rst | tick_cycles_valid & tick_cycles > tick_cycles_worst | clear_tick_cycles),
    .test_enable (scan_en),
    .gated_clk   (tick_cycles_clk)
  );

  always_ff @(posedge tick_cycles_clk) begin
    if (rst | clear_tick_cycles) begin
      tick_cycles_worst <= '0;
    end else begin
      tick_cycles_worst <= tick_cycles;
    end
  end

  nsc_clock_gate row_gate (
    .clk         (clk),
    .enable      (rst | row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      last_row_operations <= '0;
      last_row_cycles     <= '0;
    end else begin
      last_row_operations <= row_operations;
      last_row_cycles     <= row_cycles;
    end
  end

  // READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (access_address)
      ADDR_CTRL:        local_rdata[0] = enable;
      ADDR_STATUS:      local_rdata[3:0] = {status_loaded, status_pending, status_active, status_ready};
      ADDR_TICK:        local_rdata[8:0] = {load_waiting, 2'b00, tick_number};
      ADDR_DROP_COUNT:  local_rdata = drop_count;
      ADDR_SKIP_TICKS:  local_rdata = skip_ticks;
      ADDR_SKIP_SPIKES: local_rdata = skip_spike_count;
      ADDR_TICK_CYCLES: local_rdata = tick_cycles_worst;
      ADDR_ROW_OPS:     local_rdata[8:0] = last_row_operations;
      ADDR_ROW_CYCLES:  local_rdata[8:0] = last_row_cycles;
      ADDR_XBAR_CMD:    local_rdata[8:0] = command;
      default:          local_rdata = '0;
    endcase
    if (is_stage) begin
      local_rdata = stage_rdata;
    end
  end

  // ANSWER
  // A window or target answer that arrives after its access was withdrawn
  // finds busy low and is dropped.
  logic        done_next;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  always_comb begin
    done_next  = 1'b0;
    rdata_next = local_rdata;
    if (start & local_access) begin
      done_next = 1'b1;
    end
    if (window_valid & window_done) begin
      done_next  = 1'b1;
      rdata_next = window_kind == KIND_TYPE ? type_rdata : window_rdata;
    end
    if (target_valid & target_done) begin
      done_next  = 1'b1;
      rdata_next = target_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= done_next & access_valid;
    end
  end

  nsc_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (rst | done_next),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      access_rdata <= '0;
    end else begin
      access_rdata <= rdata_next;
    end
  end

endmodule
