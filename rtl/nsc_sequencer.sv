// Tick sequencer: slot reads, the axon walk, the sweep, table accesses and the operation pipeline to the tiles.
module nsc_sequencer
  import nsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tick_in,
  input  logic         enable,
  input  logic         tick_write,
  input  logic [5:0]   tick_value,
  output logic [5:0]   tick_number,
  output logic         load_waiting,
  output logic         status_ready,
  output logic         status_active,
  output logic         status_pending,
  output logic         status_loaded,
  output logic         ready_next,
  output logic [5:0]   reference,
  output logic         clear_valid,
  output logic [5:0]   clear_slot,
  output logic         read_valid,
  output logic [5:0]   read_slot,
  output logic         count_valid,
  input  logic [255:0] read_data,
  output logic         skip,
  output logic         tick_cycles_valid,
  output logic [31:0]  tick_cycles,
  output logic         row_valid,
  output logic [8:0]   row_operations,
  output logic [8:0]   row_cycles,
  input  logic         window_valid,
  input  logic         window_write,
  input  logic [1:0]   window_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  window_address,      // the decode in the registers picks the block
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  window_wdata,
  output logic         window_done,
  output logic [31:0]  window_rdata,
  output logic         row_read,
  output logic         stage_load,
  output logic         stage_store,
  output logic [7:0]   axon,
  output logic         type_access,
  output logic         type_write,
  output logic [31:0]  type_wdata,
  input  logic [1:0]   axon_type,
  output logic         operation_valid,
  output logic         operation_row,
  output logic [31:0]  operation_data,
  output logic [7:0]   south_wake,
  output logic [2:0]   south_op [8],
  output logic [1:0]   south_type,
  output logic [4:0]   south_neuron,
  output logic [2:0]   south_field,
  input  logic [7:0]   north_busy,
  input  logic [7:0]   north_read_valid,
  input  logic [31:0]  north_read_data [8]
);

  localparam logic [1:0] KIND_CROSSBAR = 2'd0;
  localparam logic [1:0] KIND_TYPE     = 2'd1;
  localparam logic [1:0] KIND_NEURON   = 2'd2;

  // Cycles from a slot read to the E2 issue of the first sweep op, plus 37,
  // give the cycles to the last sweep update: 31 more ops, then the crossbar,
  // row and tile port registers and the addend and membrane edges of the tile.
  localparam logic [31:0] SWEEP_TO_UPDATE = 32'd37;

  // First sweep index at which the next slot read may start, so that its
  // first row reaches E2 in the cycle after the last sweep op.
  localparam logic [4:0] OVERLAP_INDEX = 5'd28;

  // Cycles without a sweep op after the last one before the next sweep may
  // start. Eight at the tile port, plus the three registers on the way.
  localparam logic [3:0] SWEEP_GAP = 4'd11;

  logic walking;
  logic sweeping;
  logic [4:0] sweep_index;
  logic [3:0] holdoff;
  logic [1:0] read_phase;
  logic       read_start;
  logic       read_force;
  logic       read_processed;
  logic       read_blank;
  logic       read_now;
  logic       pending;
  logic       pending_force;
  logic       served;
  logic       launch_skip;
  logic       launch_start;
  logic       issue_window;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_WAKE,
    WINDOW_ISSUE,
    WINDOW_WAIT,
    WINDOW_DONE
  } window_state_t;

  window_state_t window_state;

  // TICK INPUT
  logic tick_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_event <= 1'b0;
    end else begin
      tick_event <= tick_in;
    end
  end

  // TICK NUMBER AND LOAD
  logic       load_now;
  logic [5:0] load_value;
  logic [5:0] next_number;

  assign load_now    = tick_event & load_waiting & ~enable;
  assign next_number = load_now ? load_value : tick_number + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_number  <= '0;
      load_waiting <= 1'b0;
      load_value   <= '0;
    end else begin
      if (tick_event) begin
        tick_number <= next_number;
      end
      if (tick_write) begin
        load_waiting <= 1'b1;
        load_value   <= tick_value;
      end else if (load_now) begin
        load_waiting <= 1'b0;
      end
    end
  end

  // PENDING TICK
  // A tick_in that finds a tick pending turns that tick into a skip read.
  logic       skip_waiting;
  logic [5:0] skip_slot;
  logic       skip_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_force <= 1'b0;
      skip_waiting  <= 1'b0;
      skip_slot     <= '0;
      skip_force    <= 1'b0;
    end else begin
      if (tick_event) begin
        pending       <= 1'b1;
        pending_force <= load_now;
      end else if (launch_start) begin
        pending <= 1'b0;
      end
      if (tick_event & pending & ~launch_start) begin
        skip_waiting <= 1'b1;
        skip_slot    <= tick_number;
        skip_force   <= pending_force;
      end else if (launch_skip) begin
        skip_waiting <= 1'b0;
      end
    end
  end

  // SLOT CLEAR AFTER RESET
  logic       cleared;
  logic [5:0] clear_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared     <= 1'b0;
      clear_index <= '0;
    end else if (~cleared) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        cleared <= 1'b1;
      end
    end
  end

  // SLOT READ
  // Phase 1 holds spike_in_ready low so that the last accepted write lands
  // before the read in phase 2. Phase 3 clears the slot.
  logic       pipe_free;
  logic       window_first;
  logic [1:0] read_phase_next;
  logic       processed_now;

  assign pipe_free    = ~walking & (~sweeping | sweep_index >= OVERLAP_INDEX);
  assign window_first = window_valid & window_state == WINDOW_IDLE & ~served;
  assign launch_skip  = read_phase == 2'd0 & skip_waiting;
  assign launch_start = read_phase == 2'd0
                      & ~skip_waiting
                      & pending
                      & pipe_free
                      & window_state != WINDOW_WAKE
                      & window_state != WINDOW_ISSUE
                      & ~window_first;

  always_comb begin
    if (read_phase == 2'd0) begin
      read_phase_next = launch_skip | launch_start ? 2'd1 : 2'd0;
    end else begin
      read_phase_next = read_phase + 2'd1;
    end
  end

  assign processed_now = read_start & enable & ~read_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase     <= '0;
      read_slot      <= '0;
      read_start     <= 1'b0;
      read_force     <= 1'b0;
      read_processed <= 1'b0;
      read_blank     <= 1'b0;
      reference      <= '0;
      status_loaded  <= 1'b0;
    end else begin
      read_phase <= read_phase_next;
      if (launch_skip) begin
        read_slot  <= skip_slot;
        read_start <= 1'b0;
        read_force <= skip_force;
      end else if (launch_start) begin
        read_slot  <= tick_number;
        read_start <= 1'b1;
        read_force <= pending_force;
      end
      // During the clear after reset a slot may still hold its word from
      // before the reset, so a read then leaves the macros idle and its data
      // counts as empty.
      if (read_now) begin
        read_processed <= processed_now;
        read_blank     <= ~cleared;
        reference      <= read_slot;
        if (read_force) begin
          status_loaded <= 1'b1;
        end
      end
    end
  end

  assign read_now    = read_phase == 2'd2;
  assign read_valid  = read_now & cleared;
  assign skip        = read_now & ~processed_now;
  assign count_valid = read_phase == 2'd3 & ~read_processed & ~read_blank;
  assign clear_valid = ~cleared | read_phase == 2'd3;
  assign clear_slot  = cleared ? read_slot : clear_index;
  assign ready_next  = (cleared | clear_index == 6'd63) & read_phase_next != 2'd1 & read_phase_next != 2'd2;

  // ACTIVE VECTOR AND WALK
  // The vector is held as 32 bytes, each with a registered non-empty flag.
  // The flags alone pick the lowest busy byte while every byte finds its own
  // lowest bit and whether more remain, so one cycle issues an axon and
  // clears its bit.
  logic        active_load;
  logic [31:0] byte_busy;
  logic [31:0] byte_below;
  logic [31:0] byte_more;
  logic [31:0] selected;
  logic [31:0] taken;
  logic [2:0]  bit_index [32];
  logic        any_busy;
  logic        walk_step;
  logic [7:0]  walk_axon;

  assign active_load = read_phase == 2'd3 & read_processed;
  assign any_busy    = |byte_busy;
  assign walk_step   = walking & any_busy;

  for (genvar b = 0; b < 32; b++) begin : g_byte
    logic [7:0] bits;
    logic [7:0] below;
    logic [7:0] lowest;
    logic       byte_clk;

    // Prefix OR in three levels: below[i] is set when a lower bit is.
    always_comb begin
      below = bits;
      below = below | below << 1;
      below = below | below << 2;
      below = below | below << 4;
      below = below << 1;
    end

    assign lowest       = bits & ~below;
    assign byte_more[b] = |(bits & below);

    always_comb begin
      bit_index[b] = '0;
      for (int i = 0; i < 8; i++) begin
        bit_index[b] = bit_index[b] | 3'(i) & {3{lowest[i]}};
      end
    end

    nsc_clock_gate byte_gate (
      .clk         (clk),
      .enable      (rst | active_load | taken[b]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (active_load) begin
        bits <= read_data[8*b +: 8];
      end else begin
        bits <= bits & ~lowest;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        byte_busy[b] <= 1'b0;
      end else if (active_load) begin
        byte_busy[b] <= ~read_blank & |read_data[8*b +: 8];
      end else if (taken[b]) begin
        byte_busy[b] <= byte_more[b];
      end
    end
  end

  // Prefix OR over the byte flags in five levels.
  always_comb begin
    byte_below = byte_busy;
    byte_below = byte_below | byte_below << 1;
    byte_below = byte_below | byte_below << 2;
    byte_below = byte_below | byte_below << 4;
    byte_below = byte_below | byte_below << 8;
    byte_below = byte_below | byte_below << 16;
    byte_below = byte_below << 1;
  end

  // A selected byte is always busy, so walking alone qualifies it.
  assign selected = byte_busy & ~byte_below;
  assign taken    = selected & {32{walking}};

  always_comb begin
    walk_axon = '0;
    for (int b = 0; b < 32; b++) begin
      walk_axon = walk_axon | {5'(b), bit_index[b]} & {8{selected[b]}};
    end
  end

  // SWEEP CONTROL
  logic [7:0] busy_seen;
  logic       sweep_first;
  logic       walk_open;
  logic [5:0] tick_active;

  assign sweep_first = walking & ~any_busy & holdoff == 4'd0 & ~|busy_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen   <= '0;
      walking     <= 1'b0;
      walk_open   <= 1'b0;
      sweeping    <= 1'b0;
      sweep_index <= '0;
      holdoff     <= '0;
      tick_active <= '0;
    end else begin
      busy_seen <= north_busy;
      if (active_load) begin
        walking     <= 1'b1;
        walk_open   <= 1'b1;
        tick_active <= read_slot;
      end else if (sweep_first) begin
        walking <= 1'b0;
      end
      if (walking & ~any_busy) begin
        walk_open <= 1'b0;
      end
      if (sweep_first) begin
        sweeping    <= 1'b1;
        sweep_index <= 5'd1;
      end else if (sweeping) begin
        sweep_index <= sweep_index + 5'd1;
        if (sweep_index == 5'd31) begin
          sweeping <= 1'b0;
        end
      end
      if (sweeping & sweep_index == 5'd31) begin
        holdoff <= SWEEP_GAP;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // TICK MEASUREMENT
  logic [31:0] timer;
  logic [8:0]  row_count;
  logic [8:0]  row_first;
  logic        timer_clk;
  logic        timer_start;

  assign timer_start = read_now & processed_now;

  nsc_clock_gate timer_gate (
    .clk         (clk),
    .enable      (rst | timer_start | active_load | walking | sweeping),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      timer     <= '0;
      row_count <= '0;
      row_first <= '0;
    end else begin
      timer <= timer_start ? 32'd1 : timer + 32'd1;
      if (active_load) begin
        row_count <= '0;
      end else if (walk_step) begin
        row_count <= row_count + 9'd1;
      end
      if (walk_step & row_count == 9'd0) begin
        row_first <= timer[8:0];
      end
    end
  end

  // Each result has its own gate, so that the end of the walk, which comes
  // late from the byte flags, reaches only the gate enables.
  logic row_done;
  logic tick_result_clk;
  logic row_result_clk;

  assign row_done = walking & walk_open & ~any_busy;

  nsc_clock_gate tick_result_gate (
    .clk         (clk),
    .enable      (rst | sweep_first),
    .test_enable (scan_en),
    .gated_clk   (tick_result_clk)
  );

  always_ff @(posedge tick_result_clk) begin
    if (rst) begin
      tick_cycles <= '0;
    end else begin
      tick_cycles <= timer + SWEEP_TO_UPDATE;
    end
  end

  nsc_clock_gate row_result_gate (
    .clk         (clk),
    .enable      (rst | row_done),
    .test_enable (scan_en),
    .gated_clk   (row_result_clk)
  );

  always_ff @(posedge row_result_clk) begin
    if (rst) begin
      row_operations <= '0;
      row_cycles     <= '0;
    end else begin
      row_operations <= row_count;
      row_cycles     <= row_count == 9'd0 ? 9'd0 : timer[8:0] - row_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_cycles_valid <= 1'b0;
      row_valid         <= 1'b0;
    end else begin
      tick_cycles_valid <= sweep_first;
      row_valid         <= row_done;
    end
  end

  // TABLE ACCESS WINDOW
  // An access waits while a processed tick holds the pipeline. With a tick
  // pending, one access is served between two ticks and served marks it.
  logic       window_accept;
  logic       window_abandoned;
  logic [1:0] window_wait;
  logic       window_complete;
  logic       read_back_valid;
  logic       window_read;
  logic       window_reading;
  logic [2:0] window_tile;
  logic [2:0] window_read_tile;

  assign window_accept = window_state == WINDOW_IDLE
                       & window_valid
                       & ~walking
                       & ~sweeping
                       & ~(read_phase != 2'd0 & read_start)
                       & ~(pending & served);
  assign issue_window  = window_state == WINDOW_ISSUE & window_valid;
  assign window_read   = window_kind == KIND_NEURON & ~window_write;
  assign window_tile   = window_address[12:10];

  // The kind is latched at issue, because a withdrawn access can be followed
  // by another before the first one completes.
  assign window_complete = window_reading ? read_back_valid : window_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_state     <= WINDOW_IDLE;
      window_abandoned <= 1'b0;
      window_wait      <= '0;
      window_reading   <= 1'b0;
      window_read_tile <= '0;
      window_done      <= 1'b0;
      served           <= 1'b0;
    end else begin
      window_done <= 1'b0;
      if (issue_window) begin
        served <= 1'b1;
      end else if (launch_start) begin
        served <= 1'b0;
      end
      case (window_state)
        WINDOW_IDLE: begin
          if (window_accept) begin
            window_state <= WINDOW_WAKE;
          end
        end
        WINDOW_WAKE: begin
          if (window_valid) begin
            window_state <= WINDOW_ISSUE;
          end else begin
            window_state <= WINDOW_IDLE;
          end
        end
        WINDOW_ISSUE: begin
          window_abandoned <= 1'b0;
          window_reading   <= window_read;
          window_read_tile <= window_tile;
          window_wait      <= window_kind == KIND_CROSSBAR & ~window_wdata[8] ? 2'd1 : 2'd0;
          if (window_valid) begin
            window_state <= WINDOW_WAIT;
          end else begin
            window_state <= WINDOW_IDLE;
          end
        end
        WINDOW_WAIT: begin
          if (~window_valid) begin
            window_abandoned <= 1'b1;
          end
          if (window_wait != 2'd0) begin
            window_wait <= window_wait - 2'd1;
          end
          if (window_complete) begin
            if (window_abandoned | ~window_valid) begin
              window_state <= WINDOW_IDLE;
            end else begin
              window_state <= WINDOW_DONE;
              window_done  <= 1'b1;
            end
          end
        end
        WINDOW_DONE: begin
          if (~window_valid) begin
            window_state <= WINDOW_IDLE;
          end
        end
        default: window_state <= WINDOW_IDLE;
      endcase
    end
  end

  // READ BACK
  // The answer is taken from the tile latched at issue, and the gate opens
  // on the sequencer's own state. The tiles' valid flags leave their flops a
  // whole tile insertion after the core's, so they only feed read_back_valid.
  logic        read_back_enable;
  logic        read_back_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_back_valid <= 1'b0;
    end else begin
      read_back_valid <= |north_read_valid;
    end
  end

  assign read_back_enable = window_state == WINDOW_WAIT & window_reading & ~read_back_valid;

  nsc_clock_gate read_back_gate (
    .clk         (clk),
    .enable      (rst | read_back_enable),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    if (rst) begin
      window_rdata <= '0;
    end else begin
      window_rdata <= north_read_data[window_read_tile];
    end
  end

  // E2 ISSUE REGISTERS
  // One source a cycle: a walk row, a sweep op or a table access.
  logic [2:0]  issue_op;
  logic [7:0]  issue_tiles;
  logic [31:0] issue_data;
  logic [4:0]  issue_neuron;
  logic [2:0]  issue_field;
  logic        issue_data_clk;
  logic        issue_sweep;
  logic        issue_neuron_access;

  assign issue_sweep         = sweep_first | sweeping;
  assign issue_neuron_access = issue_window & window_kind == KIND_NEURON;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op    <= OP_NOP;
      issue_tiles <= '0;
      row_read    <= 1'b0;
      stage_load  <= 1'b0;
      stage_store <= 1'b0;
      type_access <= 1'b0;
      type_write  <= 1'b0;
      axon        <= '0;
    end else begin
      issue_op    <= OP_NOP;
      issue_tiles <= '0;
      row_read    <= walk_step;
      stage_load  <= issue_window & window_kind == KIND_CROSSBAR & ~window_wdata[8];
      stage_store <= issue_window & window_kind == KIND_CROSSBAR & window_wdata[8];
      type_access <= issue_window & window_kind == KIND_TYPE;
      type_write  <= window_write;
      if (walk_step) begin
        issue_op    <= OP_ROW;
        issue_tiles <= '1;
        axon        <= walk_axon;
      end else if (issue_sweep) begin
        issue_op    <= OP_SWEEP;
        issue_tiles <= '1;
      end else if (issue_neuron_access) begin
        issue_op    <= window_write ? OP_WRITE : OP_READ;
        issue_tiles <= 8'd1 << window_tile;
      end else if (issue_window) begin
        axon <= window_kind == KIND_TYPE ? {4'd0, window_address[5:2]} : window_wdata[7:0];
      end
    end
  end

  nsc_clock_gate issue_data_gate (
    .clk         (clk),
    .enable      (rst | issue_sweep | issue_window),
    .test_enable (scan_en),
    .gated_clk   (issue_data_clk)
  );

  always_ff @(posedge issue_data_clk) begin
    if (rst) begin
      issue_data   <= '0;
      issue_neuron <= '0;
      issue_field  <= '0;
    end else if (issue_sweep) begin
      issue_data   <= {26'd0, tick_active};
      issue_neuron <= sweep_first ? 5'd0 : sweep_index;
      issue_field  <= '0;
    end else begin
      issue_data   <= window_wdata;
      issue_neuron <= window_address[9:5];
      issue_field  <= window_address[4:2];
    end
  end

  assign type_wdata = issue_data;

  // E3 REGISTERS
  logic [2:0]  stage3_op;
  logic [7:0]  stage3_tiles;
  logic [31:0] stage3_data;
  logic [4:0]  stage3_neuron;
  logic [2:0]  stage3_field;
  logic        stage3_clk;
  logic        issue_valid;
  logic        issue_other;

  // Package constants stay out of port expressions, where Icarus takes an
  // imported name for an implicit wire.
  assign issue_valid = issue_op != OP_NOP;
  assign issue_other = issue_valid & issue_op != OP_ROW;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_op    <= OP_NOP;
      stage3_tiles <= '0;
    end else begin
      stage3_op    <= issue_op;
      stage3_tiles <= issue_tiles;
    end
  end

  nsc_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (rst | issue_other),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      stage3_data   <= '0;
      stage3_neuron <= '0;
      stage3_field  <= '0;
    end else begin
      stage3_data   <= issue_data;
      stage3_neuron <= issue_neuron;
      stage3_field  <= issue_field;
    end
  end

  assign operation_valid = stage3_op != OP_NOP;
  assign operation_row   = stage3_op == OP_ROW;
  assign operation_data  = stage3_data;

  // E4 TILE PORT REGISTERS
  logic south_clk;

  // One type register serves every tile, because eight copies would hold the same value.
  always_ff @(posedge clk) begin
    if (rst) begin
      south_type <= '0;
    end else begin
      south_type <= axon_type;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (rst) begin
        south_op[t] <= OP_NOP;
      end else begin
        south_op[t] <= stage3_tiles[t] ? stage3_op : OP_NOP;
      end
    end
  end

  nsc_clock_gate south_gate (
    .clk         (clk),
    .enable      (rst | operation_valid & ~operation_row),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    if (rst) begin
      south_neuron <= '0;
      south_field  <= '0;
    end else begin
      south_neuron <= stage3_neuron;
      south_field  <= stage3_field;
    end
  end

  // TILE WAKE
  // Every tile wakes for a tick, and only the addressed tile for a neuron
  // access. Wake holds until the last op has left the port registers.
  logic       wake_all;
  logic [7:0] wake_next;

  assign wake_all = read_phase != 2'd0 & read_start | walking | sweeping;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      wake_next[t] = wake_all
                   | issue_tiles[t]
                   | stage3_tiles[t] & stage3_op != OP_NOP
                   | south_op[t] != OP_NOP
                   | (window_state == WINDOW_WAKE | window_state == WINDOW_ISSUE)
                     & window_kind == KIND_NEURON & window_tile == 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      south_wake <= '0;
    end else begin
      south_wake <= wake_next;
    end
  end

  // STATUS
  assign status_ready   = cleared;
  assign status_active  = walking | sweeping;
  assign status_pending = pending;

endmodule
