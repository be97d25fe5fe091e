`timescale 1ns/1ps

module nsc_core_tb;

  // EVENT CODES
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_TICK           = 8'h01;
  localparam logic [7:0] OP_SPIKE          = 8'h02;
  localparam logic [7:0] OP_SPIKE_BURST    = 8'h03;
  localparam logic [7:0] OP_SPIKE_MASK     = 8'h04;
  localparam logic [7:0] OP_WRITE          = 8'h10;
  localparam logic [7:0] OP_READ           = 8'h11;
  localparam logic [7:0] OP_TRANSFER       = 8'h12;
  localparam logic [7:0] OP_WAIT_AHB       = 8'h20;
  localparam logic [7:0] OP_WAIT_SPIKES    = 8'h21;
  localparam logic [7:0] OP_WAIT_PACKETS   = 8'h22;
  localparam logic [7:0] OP_READY          = 8'h30;
  localparam logic [7:0] OP_CORE_PIN       = 8'h40;
  localparam logic [7:0] OP_FAB_PIN        = 8'h41;
  localparam logic [7:0] OP_BOUNDARY_OPEN  = 8'h50;
  localparam logic [7:0] OP_BOUNDARY_CHECK = 8'h51;
  localparam logic [7:0] OP_BOUNDARY_TOTAL = 8'h52;
  localparam logic [7:0] OP_NOISE          = 8'h60;
  localparam logic [7:0] OP_FIGURE_TIME    = 8'h70;
  localparam logic [7:0] OP_FIGURE_REPORT  = 8'h71;
  localparam logic [7:0] OP_STEP           = 8'h80;
  localparam logic [7:0] OP_SERIES         = 8'h90;
  localparam logic [7:0] OP_ROW_SERIES     = 8'h91;
  localparam logic [7:0] OP_TARGET_SERIES  = 8'h92;

  // EVENT FLAGS
  localparam int EXPECT_ERROR      = 0;
  localparam int RESPONSE_ANY      = 1;
  localparam int VALUE_ALTERNATIVE = 2;
  localparam int VALUE_RANGE       = 3;
  localparam int START_NOW         = 4;
  localparam int BOUND_REGISTER    = 5;
  localparam int BOUND_GAP         = 6;
  localparam int AFTER_FAB_RESET   = 7;
  localparam int AFTER_CORE_RESET  = 8;
  localparam int RESET_DURING      = 9;
  localparam int RESET_CORE        = 10;
  localparam int COMPLEMENT        = 11;
  localparam int RETRY_ERROR       = 12;
  localparam int IN_CLEAR          = 13;
  localparam int CAPTURE           = 15;

  // REGISTERS
  localparam logic [15:0] ADDR_TICK       = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_ROW_OPS    = 16'h0020;
  localparam logic [15:0] ADDR_XBAR_CMD   = 16'h0040;
  localparam logic [15:0] ADDR_XBAR_STAGE = 16'h0060;
  localparam logic [15:0] ADDR_TARGET     = 16'h0400;

  localparam int EVENTS  = 16384;
  localparam int PACKETS = 4096;
  localparam real FAB_PERIOD = 2.0;

  // Bounds on an access from its address phase to its completion
  localparam real REGISTER_BOUND_NS = 40 * FAB_PERIOD;
  localparam int  GAP_BOUND_CORE    = 330;
  localparam int  GAP_BOUND_FAB     = 16;

  // The latest tick_in after the rise of core_rst_n whose slot read still falls in the 64-cycle slot clear. The
  // read follows tick_in by up to 12 cycles.
  localparam int CLEAR_TICK_LATEST = 52;
  localparam int TICK_SPACING      = 16;
  localparam int RETRY_LIMIT       = 64;

  typedef struct packed {
    logic [7:0]  op;
    logic [15:0] flags;
    logic [15:0] address;
    logic [7:0]  control;
    logic [7:0]  detail;
    logic [15:0] amount;
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] mask;
    logic [31:0] serial;
    logic [31:0] number;
  } access_t;

  // CLOCKS
  real core_period = 0.909;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // The fabric clock starts at an odd offset, and its phase against core_clk moves by 182 ps a cycle.
  initial begin
    #0.313;
    forever begin
      #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    end
  end

  // DUT
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        spike_in_valid = 1'b0;
  logic        spike_in_ready;
  logic [15:0] spike_in_data = 16'd0;
  logic        tick_in = 1'b0;
  logic        spike_out_valid;
  logic        spike_out_ready = 1'b0;
  logic [31:0] spike_out_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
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
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // STATE
  string test = "workload";
  string scripts [$];
  logic [191:0] events [EVENTS];
  logic [95:0]  expected [PACKETS];
  longint cycle = 0;
  int errors = 0;
  int ticks_issued = 0;
  int ticks_since_reset = 0;
  longint last_tick_cycle = -1000;
  longint tick_issue_cycle [PACKETS];
  logic noise = 1'b0;
  int ready_mode = 1;
  int ready_percent = 50;
  logic [16:0] spike_queue [$];
  int spikes_taken = 0;
  logic [255:0] accepted_axons [64];

  // Scoreboard: one list of expected packets for each tile, in the order of the model
  int tile_entries [8][PACKETS];
  int tile_count [8];
  int tile_head [8];
  int packets_expected = 0;
  int packets_taken = 0;
  int flush_limit = 0;
  logic held = 1'b0;
  logic [31:0] held_data = 32'd0;
  int delay_one_late = 0;
  int delay_one_in_time = 0;

  // Reset monitors
  logic core_checks_on = 1'b0;
  logic fab_checks_on = 1'b0;
  int core_low_cycles = 0;
  int core_since_rise = 1000;
  logic core_reset_acted = 1'b0;
  int ready_stretch = 0;
  int ready_stretches = 0;
  int core_rise_serial = 0;
  int fab_rise_serial = 0;
  int core_rise_fab_edges = 0;
  int fab_rise_edges = 0;
  int fab_low_edges = 0;
  int resets_active = 0;

  // Boundary group of the tick_edge run
  logic boundary_open = 1'b0;
  logic boundary_ticked = 1'b0;
  longint boundary_tick_cycle = 0;
  longint boundary_fall = -1;
  longint boundary_rise = -1;
  longint boundary_accepts [$];
  int boundary_total = 0;

  // AHB master
  access_t ahb_queue [$];
  access_t address_op;
  access_t data_op;
  logic address_valid = 1'b0;
  logic data_valid = 1'b0;
  logic error_first = 1'b0;
  realtime data_start = 0;
  int accesses_done = 0;
  int access_number = 0;
  logic [31:0] captured [8];
  int retries = 0;
  int idle_check_hold = 0;
  logic trace_ahb = 1'b0;
  logic keep_going = 1'b0;
  logic read_phase = 1'b0;         // a read is in its data phase on the bus
  logic [31:0] read_held = 32'd0;  // ahb_hrdata as the interface defines it

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t ps)", test, message, cycle, $time);
    errors++;
    if (!keep_going || errors > 20) begin
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CORE CLOCK COUNTER
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  initial begin
    #2000000;
    fail("watchdog: the run did not finish in 2 ms");
  end

  // SPIKE DRIVER
  always @(posedge core_clk) begin
    if (noise) begin
      spike_in_valid <= $urandom % 2 == 0;
      spike_in_data <= $urandom;
    end else begin
      if (spike_in_valid && spike_in_ready && spike_queue.size() > 0) begin
        spikes_taken++;
        accepted_axons[spike_queue[0][13:8]][spike_queue[0][7:0]] = 1'b1;
        if (spike_queue[0][16]) begin
          boundary_accepts.push_back(cycle);
        end
        void'(spike_queue.pop_front());
      end
      if (spike_queue.size() > 0) begin
        spike_in_valid <= 1'b1;
        spike_in_data <= spike_queue[0][15:0];
      end else begin
        spike_in_valid <= 1'b0;
      end
    end
  end

  // LINK READY
  always @(posedge core_clk) begin
    if (noise) begin
      spike_out_ready <= $urandom % 2 == 0;
    end else if (ready_mode == 2) begin
      spike_out_ready <= ($urandom % 100) < ready_percent;
    end else begin
      spike_out_ready <= ready_mode == 1;
    end
  end

  // CORE RESET AND READY MONITOR
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_cycles++;
      if (core_low_cycles == 8) begin
        core_reset_acted = 1'b1;
        core_checks_on = 1'b1;
      end
      core_since_rise = 0;
      ready_stretch = 0;
      ready_stretches = 0;
      if (core_low_cycles > 8) begin
        if (spike_in_ready) begin
          fail("spike_in_ready is high during a core reset");
        end
        if (spike_out_valid) begin
          fail("spike_out_valid is high during a core reset");
        end
      end
    end else begin
      core_low_cycles = 0;
      if (core_reset_acted) begin
        core_since_rise++;
        if (core_since_rise <= 64 && spike_in_ready) begin
          fail($sformatf("spike_in_ready rose %0d cycles after core reset, before the slot clear", core_since_rise));
        end
        if (core_since_rise == 80 && !spike_in_ready) begin
          fail("spike_in_ready is still low 80 cycles after core reset");
        end
        if (core_since_rise > 80) begin
          if (!spike_in_ready) begin
            ready_stretch++;
            if (ready_stretch > 4) begin
              fail("spike_in_ready low for more than four cycles");
            end
          end else if (ready_stretch > 0) begin
            ready_stretch = 0;
            ready_stretches++;
            if (ready_stretches > ticks_since_reset) begin
              fail($sformatf("spike_in_ready fell %0d times for %0d ticks", ready_stretches, ticks_since_reset));
            end
          end
        end
      end
    end
  end

  // BOUNDARY GROUP
  always @(posedge core_clk) begin
    if (boundary_open && boundary_ticked && core_checks_on) begin
      if (cycle >= boundary_tick_cycle && cycle < boundary_tick_cycle + 24) begin
        if (!spike_in_ready && boundary_fall < 0) begin
          boundary_fall = cycle;
        end
        if (spike_in_ready && boundary_fall >= 0 && boundary_rise < 0) begin
          boundary_rise = cycle;
        end
      end
    end
  end

  // SCOREBOARD
  function automatic int match_head(input logic [31:0] data);
    int found;
    found = -1;
    for (int tile = 0; tile < 8; tile++) begin
      if (found < 0 && tile_head[tile] < tile_count[tile]) begin
        int entry;
        entry = tile_entries[tile][tile_head[tile]];
        if (int'(expected[entry][95:80]) <= ticks_issued && expected[entry][31:0] == data) begin
          found = tile;
        end
      end
    end
    return found;
  endfunction

  function automatic int packets_due();
    int due;
    due = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int i = tile_head[tile]; i < tile_count[tile]; i++) begin
        if (int'(expected[tile_entries[tile][i]][95:80]) <= ticks_issued) begin
          due++;
        end
      end
    end
    return due;
  endfunction

  task automatic flush_packets();
    for (int tile = 0; tile < 8; tile++) begin
      while (tile_head[tile] < tile_count[tile] && int'(expected[tile_entries[tile][tile_head[tile]]][95:80]) <= flush_limit) begin
        tile_head[tile]++;
      end
    end
  endtask

  logic core_pin_low = 1'b0;
  int flush_countdown = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      held = 1'b0;
      if (!core_pin_low) begin
        flush_limit = ticks_issued;
      end
      core_pin_low = 1'b1;
    end else begin
      if (core_pin_low) begin
        flush_countdown = 6;
      end
      core_pin_low = 1'b0;
      if (flush_countdown > 0) begin
        flush_countdown--;
        if (flush_countdown == 0) begin
          flush_packets();
        end
      end
    end
    if (core_checks_on && core_rst_n !== 1'b0) begin
      if (held) begin
        if (!spike_out_valid) begin
          fail("spike_out_valid fell before its packet was taken");
        end else if (spike_out_data != held_data) begin
          fail($sformatf("spike_out_data changed from %08x to %08x while waiting", held_data, spike_out_data));
        end
      end
      held = 1'b0;
      if (spike_out_valid === 1'b1) begin
        int tile;
        tile = match_head(spike_out_data);
        if (tile < 0) begin
          fail($sformatf("packet %08x is not expected now (%0d taken, %0d due)", spike_out_data, packets_taken, packets_due()));
        end else if (spike_out_ready) begin
          int entry;
          int deadline;
          entry = tile_entries[tile][tile_head[tile]];
          deadline = int'(expected[entry][79:64]);
          if (deadline > 0 && deadline <= ticks_issued && cycle > tick_issue_cycle[deadline] + 1) begin
            fail($sformatf("packet %08x of neuron %0d leaves after the tick that would read its slot",
                           spike_out_data, expected[entry][63:56]));
          end
          if (expected[entry][55:48] == 8'd1) begin
            if (int'(expected[entry][95:80]) + 1 <= ticks_issued) begin
              delay_one_late++;
            end else begin
              delay_one_in_time++;
            end
          end
          tile_head[tile]++;
          packets_taken++;
        end else begin
          held = 1'b1;
          held_data = spike_out_data;
        end
      end else if (spike_out_valid !== 1'b0) begin
        fail("spike_out_valid is unknown");
      end
    end
  end

  // AHB MASTER
  function automatic logic access_bound_exceeded(input access_t op, input realtime elapsed);
    if (op.flags[BOUND_REGISTER] && elapsed > REGISTER_BOUND_NS) begin
      return 1'b1;
    end
    if (op.flags[BOUND_GAP] && elapsed > GAP_BOUND_CORE * core_period + GAP_BOUND_FAB * FAB_PERIOD) begin
      return 1'b1;
    end
    return elapsed > 40000.0;
  endfunction

  task automatic check_response(input access_t op, input logic error, input logic [31:0] value, input realtime elapsed);
    string what;
    what = $sformatf("access %0d (%s %04x)", op.number, op.op == OP_READ ? "read" : op.op == OP_WRITE ? "write" : "transfer", op.address);
    if (op.op == OP_TRANSFER) begin
      if (error) begin
        fail($sformatf("%s: a transfer with no effect got ERROR", what));
      end
      return;
    end
    if (access_bound_exceeded(op, elapsed)) begin
      fail($sformatf("%s took %0.1f ns", what, elapsed));
    end
    if (!op.flags[RESPONSE_ANY] && error != op.flags[EXPECT_ERROR]) begin
      fail($sformatf("%s: response %s, expected %s", what, error ? "ERROR" : "OKAY", op.flags[EXPECT_ERROR] ? "ERROR" : "OKAY"));
    end
    if (op.op == OP_READ && !error && !op.flags[EXPECT_ERROR]) begin
      if (op.flags[CAPTURE]) begin
        captured[op.detail[2:0]] = value;
      end
      if (op.flags[VALUE_RANGE]) begin
        if (value < op.data || value > op.second) begin
          fail($sformatf("%s read %0d, expected %0d to %0d", what, value, op.data, op.second));
        end
      end else if (op.flags[VALUE_ALTERNATIVE]) begin
        if ((value & op.mask) != (op.data & op.mask) && (value & op.mask) != (op.second & op.mask)) begin
          fail($sformatf("%s read %08x, expected %08x or %08x", what, value, op.data, op.second));
        end
      end else if ((value & op.mask) != (op.data & op.mask)) begin
        fail($sformatf("%s read %08x, expected %08x (mask %08x)", what, value, op.data, op.mask));
      end
    end
  endtask

  task automatic pulse_reset(input logic core, input int offset_edges, input int length);
    resets_active++;
    repeat (offset_edges) @(posedge fab_clk);
    #0.3;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      fab_rst_n = 1'b0;
    end
    repeat (length) @(posedge core_clk);
    #0.2;
    if (core) begin
      core_rst_n = 1'b1;
    end else begin
      fab_rst_n = 1'b1;
    end
    resets_active--;
  endtask

  function automatic logic may_start(input access_t op);
    if (op.flags[AFTER_FAB_RESET]) begin
      return fab_rst_n && fab_rise_serial >= int'(op.serial) && fab_rise_edges >= int'(op.detail) - 1;
    end
    if (op.flags[AFTER_CORE_RESET]) begin
      return core_rst_n && core_rise_serial >= int'(op.serial) && core_rise_fab_edges >= int'(op.detail) - 1;
    end
    return 1'b1;
  endfunction

  always @(posedge fab_clk) begin
    logic ready_now;
    logic response_now;
    logic [31:0] read_now;
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    read_now = ahb_hrdata;

    // Edges since each reset pin last rose
    if (fab_rst_n) begin
      fab_rise_edges++;
      fab_low_edges = 0;
    end else begin
      fab_rise_edges = 0;
      fab_low_edges++;
      if (fab_low_edges == 4) begin
        fab_checks_on = 1'b1;
      end
    end
    if (core_rst_n) begin
      core_rise_fab_edges++;
    end else begin
      core_rise_fab_edges = 0;
    end
    if (idle_check_hold > 0) begin
      idle_check_hold--;
    end

    // Read data hold
    // A fabric reset reaches ahb_hrdata through the reset synchronizer, so it is compared with 0 only from the fifth
    // edge after fab_rst_n falls. A read taken in those edges gets no response.
    if (!fab_rst_n) begin
      read_held = 32'd0;
      read_phase = 1'b0;
    end
    if (fab_checks_on && (fab_rst_n || fab_low_edges > 4)) begin
      if (read_phase && ready_now && !response_now) begin
        read_held = read_now;
      end else if (read_now !== read_held) begin
        fail($sformatf("ahb_hrdata %08x, expected %08x from the last OKAY read or fabric reset", read_now, read_held));
      end
    end
    if (ready_now) begin
      read_phase = fab_rst_n && ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end

    if (trace_ahb) begin
      $display("ahb %0t: sel %b trans %0d addr %04x write %b size %0d wdata %08x | readyout %b resp %b rdata %08x | a%b d%b q%0d",
               $time, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ready_now, response_now, read_now,
               address_valid, data_valid, ahb_queue.size());
    end

    if (noise) begin
      ahb_hsel <= $urandom % 2 == 0;
      ahb_haddr <= $urandom;
      ahb_htrans <= $urandom;
      ahb_hwrite <= $urandom % 2 == 0;
      ahb_hsize <= $urandom;
      ahb_hwdata <= $urandom;
    end else if (!fab_checks_on) begin
      ahb_htrans <= 2'd0;
      ahb_hsel <= 1'b0;
    end else if (!fab_rst_n && fab_low_edges == 1 && (address_valid || data_valid)) begin
      // A fabric reset abandons the transfers in flight: their response is never given. The write data of one in
      // its address phase still follows on the bus, because the slave sees the reset only two edges later.
      if (address_valid) begin
        ahb_hwdata <= address_op.data;
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      error_first = 1'b0;
      accesses_done++;
      idle_check_hold = 4;
      ahb_htrans <= 2'd0;
      ahb_hsel <= 1'b0;
    end else if (fab_checks_on) begin
      if (!fab_rst_n && fab_low_edges == 1) begin
        idle_check_hold = 4;
      end

      // Data phase
      if (data_valid) begin
        if (!ready_now) begin
          if (data_op.op == OP_TRANSFER) begin
            fail("a transfer with no effect was held in wait states");
          end
          if (response_now) begin
            if (error_first) begin
              fail("ahb_hresp high with ahb_hreadyout low for two cycles");
            end
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response without its second cycle");
          end
          if (access_bound_exceeded(data_op, $realtime - data_start)) begin
            fail($sformatf("access %0d (%04x) is still waiting after %0.1f ns", data_op.number, data_op.address,
                           $realtime - data_start));
          end
        end else begin
          if (response_now && !error_first) begin
            fail("ERROR response without its first cycle");
          end
          if (data_op.flags[RETRY_ERROR] && response_now) begin
            retries++;
            if (address_valid) begin
              fail($sformatf("access %0d follows one that is repeated on ERROR", address_op.number));
            end
            if (retries > RETRY_LIMIT) begin
              fail($sformatf("access %0d (%04x) got ERROR %0d times", data_op.number, data_op.address, retries));
            end
            ahb_queue.push_front(data_op);
          end else begin
            if (data_op.flags[RETRY_ERROR]) begin
              $display("access %0d (%04x): OKAY after %0d ERROR, %0d cycles after core_rst_n rose", data_op.number,
                       data_op.address, retries, core_since_rise);
              retries = 0;
            end
            check_response(data_op, response_now, read_now, $realtime - data_start);
          end
          data_valid = 1'b0;
          error_first = 1'b0;
          accesses_done++;
        end
      end else if (idle_check_hold == 0 && (ready_now !== 1'b1 || response_now !== 1'b0)) begin
        fail("the slave is not ready with OKAY while no transfer is in its data phase");
      end

      // Address phase
      if (ready_now) begin
        if (address_valid) begin
          data_op = address_op;
          data_valid = 1'b1;
          data_start = $realtime;
          ahb_hwdata <= address_op.data;
        end
        address_valid = 1'b0;
        if (ahb_queue.size() > 0 && may_start(ahb_queue[0])) begin
          address_op = ahb_queue.pop_front();
          address_valid = 1'b1;

          // Offset 0 drops the pin in the address phase, so that the slave still takes the transfer and the reset
          // reaches its registers while the core captures the request.
          if (address_op.flags[RESET_DURING]) begin
            begin
              automatic logic core = address_op.flags[RESET_CORE];
              automatic int offset = int'(address_op.detail);
              automatic int length = int'(address_op.amount);
              fork
                pulse_reset(core, offset, length);
              join_none
            end
          end
          ahb_haddr <= address_op.address;
          ahb_hsize <= address_op.control[2:0];
          if (address_op.op == OP_TRANSFER) begin
            ahb_htrans <= address_op.control[4:3];
            ahb_hsel <= !address_op.control[5];
            ahb_hwrite <= address_op.control[6];
          end else begin
            ahb_htrans <= 2'd2;
            ahb_hsel <= 1'b1;
            ahb_hwrite <= address_op.op == OP_WRITE;
          end
        end else begin
          ahb_htrans <= 2'd0;
          ahb_hsel <= 1'b0;
        end
      end
    end
  end

  always @(posedge core_rst_n) begin
    core_rise_serial++;
  end

  always @(posedge fab_rst_n) begin
    fab_rise_serial++;
  end

  function automatic logic master_idle();
    return ahb_queue.size() == 0 && !address_valid && !data_valid && resets_active == 0;
  endfunction

  task automatic enqueue(input access_t op);
    if (op.flags[START_NOW] && !master_idle()) begin
      fail($sformatf("access to %04x could not start at once: the one before has not completed", op.address));
    end
    access_number++;
    op.number = access_number;
    op.serial = op.flags[AFTER_FAB_RESET] ? fab_rise_serial + (fab_rst_n ? 0 : 1)
                                          : core_rise_serial + (core_rst_n ? 0 : 1);
    ahb_queue.push_back(op);
  endtask

  task automatic simple_access(input logic [7:0] op, input logic [15:0] address, input logic [31:0] data,
                               input logic [15:0] flags, input logic [31:0] mask);
    access_t access;
    access = '0;
    access.op = op;
    access.flags = flags;
    access.address = address;
    access.control = 8'd2;
    access.data = data;
    access.mask = mask;
    enqueue(access);
  endtask

  task automatic wait_ahb();
    int waited;
    waited = 0;
    while (!master_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail("AHB accesses did not complete");
      end
    end
  endtask

  // DISPATCHER
  task automatic tick_pulse(input logic [15:0] flags);
    if (cycle - last_tick_cycle < TICK_SPACING) begin
      fail($sformatf("tick_in %0d cycles after the one before", cycle - last_tick_cycle));
    end
    if (flags[IN_CLEAR]) begin
      if (!core_reset_acted || core_rst_n !== 1'b1 || core_since_rise > CLEAR_TICK_LATEST || spike_in_ready !== 1'b0) begin
        fail($sformatf("tick_in for the slot clear comes %0d cycles after core_rst_n rose", core_since_rise));
      end
      $display("tick_in %0d cycles after core_rst_n rose, in the slot clear", core_since_rise);
    end
    last_tick_cycle = cycle;
    tick_in <= 1'b1;
    ticks_issued++;
    ticks_since_reset++;
    tick_issue_cycle[ticks_issued] = cycle;
    if (boundary_open && !boundary_ticked) begin
      boundary_ticked = 1'b1;
      boundary_tick_cycle = cycle;
    end
    @(posedge core_clk);
    tick_in <= 1'b0;
  endtask

  task automatic noise_cycles(input int count);
    int quiet;
    quiet = 16;
    noise = 1'b1;
    for (int i = 0; i < count; i++) begin
      quiet++;
      if (quiet >= 16 && $urandom % 8 == 0) begin
        tick_in <= 1'b1;
        quiet = 0;
      end else begin
        tick_in <= 1'b0;
      end
      @(posedge core_clk);
    end
    tick_in <= 1'b0;
    noise = 1'b0;
  endtask

  task automatic set_pin(input logic core, input logic level, input int offset_ps);
    #(real'(offset_ps) / 1000.0);
    if (core) begin
      core_rst_n = level;
    end else begin
      fab_rst_n = level;
    end
  endtask

  task automatic series(input logic [191:0] word);
    logic [31:0] state;
    logic [31:0] value;
    int stride;
    state = word[95:64];
    stride = int'(word[119:112]);
    for (int i = 0; i < int'(word[111:96]); i++) begin
      state = xorshift(state);
      value = word[31:0] != 0 ? word[63:32] + state % word[31:0] : state;
      if (word[144 + COMPLEMENT]) begin
        value = ~value;
      end
      simple_access(OP_WRITE, word[143:128] + 16'(4 * stride * i), value, 16'd0, 32'd0);
    end
  endtask

  task automatic row_series(input logic [191:0] word);
    logic [31:0] state;
    logic [31:0] value;
    int density;
    int special;
    int stride;
    int changes;
    int k;
    state = word[95:64];
    density = int'(word[113:112]);
    special = int'(word[118:116]);
    stride = int'(word[123:120]);
    changes = int'(word[127:124]);
    for (int i = 0; i < 8 + changes * int'(word[111:96]); i++) begin
      if (i < 8) begin
        k = i;
      end else begin
        if (density == 3) begin
          break;
        end
        state = xorshift(state);
        k = int'(state % 8);
      end
      state = xorshift(state);
      value = state;
      if (density == 1) begin
        state = xorshift(state);
        value = value & state;
      end else if (density == 2) begin
        state = xorshift(state);
        value = value | state;
      end else if (density == 3) begin
        value = 32'd0;
      end
      if (k == special) begin
        value = value & word[63:32] | word[31:0];
      end
      if (word[144 + k]) begin
        value = 32'hFFFFFFFF;
      end
      simple_access(OP_WRITE, ADDR_XBAR_STAGE + 16'(4 * k), value, 16'd0, 32'd0);
      if (i >= 8 && (i - 8) % changes == changes - 1) begin
        simple_access(OP_WRITE, ADDR_XBAR_CMD, 32'h100 | 32'((int'(word[135:128]) + ((i - 8) / changes) * stride) & 255), 16'd0, 32'd0);
      end
    end
    if (density == 3) begin
      for (int i = 0; i < int'(word[111:96]); i++) begin
        simple_access(OP_WRITE, ADDR_XBAR_CMD, 32'h100 | 32'((int'(word[135:128]) + i * stride) & 255), 16'd0, 32'd0);
      end
    end
  endtask

  task automatic target_series(input logic [191:0] word);
    logic [31:0] state;
    logic [31:0] entry;
    logic [31:0] delay;
    logic enable;
    state = word[95:64];
    for (int i = 0; i < int'(word[111:96]); i++) begin
      state = xorshift(state);
      entry = state & 32'hFFFF00FF;
      state = xorshift(state);
      delay = 32'(word[39:32]) + state % 32'(word[47:40]);
      state = xorshift(state);
      enable = state % 100 < 32'(word[119:112]);
      simple_access(OP_WRITE, ADDR_TARGET + 16'(4 * (int'(word[135:128]) + i)), entry | delay << 8 | 32'(enable) << 15,
                    16'd0, 32'd0);
    end
  endtask

  task automatic boundary_check(input logic [31:0] rows, input logic [31:0] drops);
    int stored;
    int late;
    logic known;
    known = boundary_fall >= 0;
    stored = 0;
    foreach (boundary_accepts[i]) begin
      if (known && boundary_accepts[i] < boundary_fall) begin
        stored++;
      end
    end
    late = boundary_accepts.size() - stored;
    captured[4] = 0;
    captured[5] = 0;
    if (known) begin
      simple_access(OP_READ, ADDR_ROW_OPS, rows + stored, 16'd0, 32'hFFFFFFFF);
      simple_access(OP_READ, ADDR_DROP_COUNT, drops + late, 16'd0, 32'hFFFFFFFF);
    end else begin
      access_t access;
      access = '0;
      access.op = OP_READ;
      access.flags = 16'd1 << CAPTURE;
      access.address = ADDR_ROW_OPS;
      access.control = 8'd2;
      access.detail = 8'd4;
      enqueue(access);
      access.address = ADDR_DROP_COUNT;
      access.detail = 8'd5;
      enqueue(access);
    end
    simple_access(OP_WRITE, ADDR_DROP_COUNT, 32'd0, 16'd0, 32'd0);
    wait_ahb();
    if (!known) begin
      stored = int'(captured[4]) - int'(rows);
      if (stored + int'(captured[5]) - int'(drops) != boundary_accepts.size()) begin
        fail($sformatf("of %0d packets taken around the slot read, %0d were integrated and %0d counted",
                       boundary_accepts.size(), stored, int'(captured[5]) - int'(drops)));
      end
      $display("note: no spike_in_ready gap seen around the slot read");
    end
    $display("boundary: %0d taken, %0d integrated, %0d late", boundary_accepts.size(), stored, boundary_accepts.size() - stored);
    boundary_total += stored;
    boundary_open = 1'b0;
    boundary_ticked = 1'b0;
  endtask

  task automatic figure_report(input int active, input int spacing);
    int tick_cycles;
    int row_ops;
    int row_cycles;
    int skipped;
    int sent;
    real rate;
    tick_cycles = int'(captured[0]);
    row_ops = int'(captured[1]);
    row_cycles = int'(captured[2]);
    skipped = int'(captured[3]);
    sent = $countones(accepted_axons[captured[4][5:0]]);
    if (row_ops != active || row_ops != sent) begin
      fail($sformatf("ROW_OPS %0d, but %0d active axons were sent for tick %0d", row_ops, sent, captured[4][5:0]));
    end
    if (skipped != 0) begin
      fail($sformatf("%0d ticks were skipped with ticks %0d cycles apart", skipped, spacing));
    end
    if (row_cycles < row_ops || tick_cycles < row_cycles + 32 || tick_cycles > spacing) begin
      fail($sformatf("TICK_CYCLES %0d and ROW_CYCLES %0d do not fit %0d row operations at a spacing of %0d",
                     tick_cycles, row_cycles, row_ops, spacing));
    end
    rate = 256.0 * row_ops / row_cycles;
    $display("FIGURE tick_cycles %0d", tick_cycles);
    $display("FIGURE synaptic_updates_per_cycle %0.3f", rate);
  endtask

  task automatic figure_time(input int name);
    string names [6];
    names = '{"workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns", "load10_start_ns", "load10_end_ns"};
    $display("FIGURE %s %0d", names[name], $rtoi($realtime));
    if (name == 0) begin
      foreach (accepted_axons[i]) begin
        accepted_axons[i] = '0;
      end
    end
  endtask

  task automatic wait_packets(input int timeout);
    int waited;
    waited = 0;
    while (packets_due() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d expected packets did not arrive in %0d cycles", packets_due(), timeout));
      end
    end
  endtask

  task automatic finish_script();
    wait_ahb();
    wait_packets(20000);
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_head[tile] != tile_count[tile]) begin
        fail($sformatf("tile %0d has %0d packets that never came", tile, tile_count[tile] - tile_head[tile]));
      end
    end
    if (spike_queue.size() != 0) begin
      fail("spikes were left untaken");
    end
    repeat (20) @(posedge core_clk);
    $display("%0d packets checked, %0d spikes sent, %0d accesses, %0d ticks", packets_taken, spikes_taken, accesses_done, ticks_issued);
  endtask

  task automatic finish_run();
    if (delay_one_late + delay_one_in_time > 0) begin
      $display("delay 1: %0d packets late at a receiver in step, %0d in time", delay_one_late, delay_one_in_time);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // SCRIPTS
  task automatic load_script(input string name);
    string path;
    test = name;
    path = {"tests/cases/", test, ".events.hex"};
    $readmemh(path, events);
    path = {"tests/cases/", test, ".packets.hex"};
    $readmemh(path, expected);
    for (int tile = 0; tile < 8; tile++) begin
      tile_count[tile] = 0;
      tile_head[tile] = 0;
    end
    packets_expected = 0;
    packets_taken = 0;
    spikes_taken = 0;
    accesses_done = 0;
    ticks_issued = 0;
    for (int i = 0; i < PACKETS; i++) begin
      if (expected[i] === {96{1'b1}} || $isunknown(expected[i])) begin
        break;
      end
      tile_entries[int'(expected[i][63:56]) / 32][tile_count[int'(expected[i][63:56]) / 32]] = i;
      tile_count[int'(expected[i][63:56]) / 32]++;
      packets_expected++;
    end
    $display("%s: %0d packets expected", test, packets_expected);
  endtask

  initial begin
    string list;
    int start;
    int index;
    logic [191:0] word;
    logic [7:0] op;
    access_t access;

    foreach (accepted_axons[i]) begin
      accepted_axons[i] = '0;
    end
    foreach (captured[i]) begin
      captured[i] = '0;
    end
    trace_ahb = $test$plusargs("trace_ahb");
    keep_going = $test$plusargs("keep_going");

    // +test=first,second runs the scripts one after the other, each from its own reset
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        scripts.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    load_script(scripts.pop_front());

    @(posedge core_clk);
    index = 0;
    forever begin
      word = events[index];
      if ($isunknown(word)) begin
        fail($sformatf("event %0d is unreadable", index));
      end
      repeat (int'(word[191:168])) @(posedge core_clk);
      op = word[167:160];
      access = '0;
      access.op = op;
      access.flags = word[159:144];
      access.address = word[143:128];
      access.control = word[127:120];
      access.detail = word[119:112];
      access.amount = word[111:96];
      access.data = word[95:64];
      access.second = word[63:32];
      access.mask = word[31:0];
      case (op)
        OP_END: begin
          finish_script();
          if (scripts.size() == 0) begin
            finish_run();
          end else begin
            load_script(scripts.pop_front());
            index = -1;
          end
        end
        OP_TICK: begin
          tick_pulse(access.flags);
        end
        OP_SPIKE: begin
          spike_queue.push_back({1'b0, word[79:64]});
        end
        OP_SPIKE_MASK: begin
          for (int i = 0; i < 32; i++) begin
            if (word[64 + i]) begin
              spike_queue.push_back({1'b0, 2'b00, word[117:112], word[135:128] + 8'(i)});
            end
          end
        end
        OP_SPIKE_BURST: begin
          for (int i = 0; i < int'(word[111:96]); i++) begin
            logic [7:0] axon;
            axon = (word[71:64] + 8'(i * int'(word[119:112]))) & word[39:32];
            spike_queue.push_back({1'b0, 2'b00, word[77:72], axon});
          end
        end
        OP_WRITE, OP_READ, OP_TRANSFER: begin
          enqueue(access);
        end
        OP_WAIT_AHB: begin
          wait_ahb();
        end
        OP_WAIT_SPIKES: begin
          int waited;
          waited = 0;
          while (spike_queue.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > 5000) begin
              fail("spikes are not taken");
            end
          end
        end
        OP_WAIT_PACKETS: begin
          wait_packets(16 * int'(word[111:96]));
        end
        OP_READY: begin
          ready_mode = int'(word[95:64]);
          ready_percent = int'(word[63:32]);
        end
        OP_CORE_PIN: begin
          begin
            automatic logic level = word[64];
            automatic int offset = int'(word[111:96]);
            fork
              set_pin(1'b1, level, offset);
            join_none
          end
          if (!word[64]) begin
            ticks_since_reset = 0;
          end
        end
        OP_FAB_PIN: begin
          begin
            automatic logic level = word[64];
            automatic int offset = int'(word[111:96]);
            fork
              set_pin(1'b0, level, offset);
            join_none
          end
        end
        OP_BOUNDARY_OPEN: begin
          boundary_open = 1'b1;
          boundary_ticked = 1'b0;
          boundary_fall = -1;
          boundary_rise = -1;
          boundary_accepts.delete();
          for (int i = 0; i < int'(word[119:112]); i++) begin
            logic [7:0] axon;
            axon = 8'(128 + ((int'(word[71:64]) - 128 + i) % 128));
            spike_queue.push_back({1'b1, 2'b00, word[77:72], axon});
          end
        end
        OP_BOUNDARY_CHECK: begin
          boundary_check(word[95:64], word[63:32]);
        end
        OP_BOUNDARY_TOTAL: begin
          simple_access(OP_READ, word[143:128], word[95:64] + 32'(boundary_total), 16'd0, 32'hFFFFFFFF);
        end
        OP_NOISE: begin
          noise_cycles(int'(word[111:96]));
        end
        OP_FIGURE_TIME: begin
          figure_time(int'(word[119:112]));
        end
        OP_FIGURE_REPORT: begin
          simple_access(OP_READ, ADDR_TICK, 32'd0, 16'd1 << CAPTURE, 32'd0);
          ahb_queue[$].detail = 8'd4;
          wait_ahb();
          figure_report(int'(word[111:96]), int'(word[95:64]));
        end
        OP_STEP: begin
        end
        OP_SERIES: begin
          series(word);
        end
        OP_ROW_SERIES: begin
          row_series(word);
        end
        OP_TARGET_SERIES: begin
          target_series(word);
        end
        default: begin
          fail($sformatf("unknown event %02x", op));
        end
      endcase
      index++;
    end
  end

endmodule
