`timescale 1ns/1ps

module nsc_tile_tb;

  // SOUTH OPERATIONS AND FIELDS
  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_ROW   = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ  = 3'd4;

  localparam int NEURONS         = 32;
  localparam int FIELD_LEAK      = 4;
  localparam int FIELD_THRESHOLD = 5;
  localparam int FIELD_MEMBRANE  = 6;
  localparam int FIELD_RESERVED  = 7;
  localparam int MEMBRANE_MAX    = 524287;
  localparam int MEMBRANE_MIN    = -524288;
  localparam int CREDITS         = 3;
  localparam int READ_LATENCY    = 2;
  localparam int SETTLE          = 4;       // row at the port to its membrane update, at most

  localparam int READY_HOLD   = 0;
  localparam int READY_RANDOM = 1;

  // CLOCK
  real period = 0.909;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.909;
    end
    forever begin
      #(period / 2.0) core_clk = ~core_clk;
    end
  end

  // DUT
  logic        rst = 1'b1;
  logic        south_wake = 1'b0;
  logic [2:0]  south_op = OP_NOP;
  logic [31:0] south_data = 32'd0;
  logic [1:0]  south_type = 2'd0;
  logic [4:0]  south_neuron = 5'd0;
  logic [2:0]  south_field = 3'd0;
  logic        north_fire_valid;
  logic [4:0]  north_fire_neuron;
  logic [5:0]  north_fire_tick;
  logic        north_fire_ready = 1'b0;
  logic        north_read_valid;
  logic [31:0] north_read_data;
  logic        north_busy;
  logic [1:0]  scan_out;

  nsc_tile dut (
    .core_clk          (core_clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .scan_in           (2'd0),
    .scan_out          (scan_out),
    .south_wake        (south_wake),
    .south_op          (south_op),
    .south_data        (south_data),
    .south_type        (south_type),
    .south_neuron      (south_neuron),
    .south_field       (south_field),
    .north_fire_valid  (north_fire_valid),
    .north_fire_neuron (north_fire_neuron),
    .north_fire_tick   (north_fire_tick),
    .north_fire_ready  (north_fire_ready),
    .north_read_valid  (north_read_valid),
    .north_read_data   (north_read_data),
    .north_busy        (north_busy)
  );

  // REFERENCE MODEL
  int weight [NEURONS][4];
  int leak [NEURONS];
  int threshold [NEURONS];
  int membrane [NEURONS];
  logic [10:0] fires [$];                 // {tick, neuron} in the order they must leave

  // MONITOR STATE
  string test = "root_gate";
  longint cycle = 0;
  int errors = 0;
  logic probe = 1'b0;                     // this cycle's READ is a probe of the root gate
  logic must_close = 1'b0;                // the root gate must be closed in this cycle
  logic [1:0] reset_history = 2'b00;      // rst one and two cycles ago
  longint last_operation = -100;
  int credits_out = 0;
  logic [31:0] read_expected = 32'd0;
  logic [READ_LATENCY-1:0] read_wanted = '0;
  logic [READ_LATENCY-1:0] read_probe = '0;
  logic [31:0] read_value [READ_LATENCY];
  int probes = 0;
  int reads_checked = 0;
  int fires_checked = 0;
  int ready_mode = READY_HOLD;
  logic [31:0] stimulus = 32'h1D2C3B4A;
  logic [31:0] ready_state = 32'h5EED0001;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t ps)", test, message, cycle, $time);
    errors++;
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int saturate(input longint value);
    if (value > MEMBRANE_MAX) begin
      return MEMBRANE_MAX;
    end
    if (value < MEMBRANE_MIN) begin
      return MEMBRANE_MIN;
    end
    return int'(value);
  endfunction

  function automatic logic [31:0] field_value(input int neuron, input int field);
    case (field)
      0, 1, 2, 3:      return 32'(weight[neuron][field]);
      FIELD_LEAK:      return 32'(leak[neuron]);
      FIELD_THRESHOLD: return 32'(threshold[neuron]);
      FIELD_MEMBRANE:  return 32'(membrane[neuron]);
      default:         return 32'd0;
    endcase
  endfunction

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog: the run did not finish in 100 us");
  end

  // MONITOR
  // Outputs are sampled before the edge, so each pass sees one whole cycle of the ports.
  always @(posedge core_clk) begin
    logic in_reset;
    logic accepted;

    cycle++;
    in_reset = rst || reset_history[0];

    if (reset_history[1] && (north_fire_valid || north_read_valid || north_busy)) begin
      fail("an output of the north port is high in reset");
    end

    // READ answers and the root gate
    // A probe is a READ offered with south_wake low in a cycle where the gate must be closed. A closed gate
    // never takes it, so an answer to a probe means the gate was open in that cycle.
    if (!in_reset) begin
      if (read_probe[READ_LATENCY-1]) begin
        root_gate_closed: assert (north_read_valid === 1'b0)
          else fail($sformatf("root clock gate open in cycle %0d: no operation, no fired neuron and every credit back",
                              cycle - READ_LATENCY));
      end else if (read_wanted[READ_LATENCY-1]) begin
        if (north_read_valid !== 1'b1) begin
          fail("a READ got no north_read_valid");
        end else if (north_read_data !== read_value[READ_LATENCY-1]) begin
          fail($sformatf("READ returned %08x, expected %08x", north_read_data, read_value[READ_LATENCY-1]));
        end
        reads_checked++;
      end else if (north_read_valid !== 1'b0) begin
        fail("north_read_valid with no READ before it");
      end
    end

    // Fired neurons and credits
    if (!in_reset) begin
      if (north_fire_valid === 1'b1) begin
        if (credits_out >= CREDITS) begin
          fail("a fired neuron was sent with no credit left");
        end else if (fires.size() == 0) begin
          fail($sformatf("neuron %0d of tick %0d was sent, but none is due", north_fire_neuron, north_fire_tick));
        end else if ({north_fire_tick, north_fire_neuron} !== fires[0]) begin
          fail($sformatf("neuron %0d of tick %0d was sent, expected neuron %0d of tick %0d",
                         north_fire_neuron, north_fire_tick, fires[0][4:0], fires[0][10:5]));
        end else begin
          void'(fires.pop_front());
          fires_checked++;
        end
        credits_out++;
      end else if (north_fire_valid !== 1'b0) begin
        fail("north_fire_valid is unknown");
      end
      if (north_fire_ready) begin
        credits_out--;
      end
    end

    // Tile state after this cycle
    // The tile registers rst at its edge, so it refuses an operation in the cycle after rst falls too.
    accepted = south_op != OP_NOP && !probe && !in_reset;
    if (accepted) begin
      last_operation = cycle;
    end
    if (rst) begin
      fires.delete();
      credits_out = 0;
      last_operation = -100;
    end
    read_wanted = {read_wanted[READ_LATENCY-2:0], accepted && south_op == OP_READ};
    read_probe = {read_probe[READ_LATENCY-2:0], probe && !rst};
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      read_value[i] = read_value[i-1];
    end
    read_value[0] = read_expected;
    if (rst) begin
      read_wanted = '0;
      read_probe = '0;
    end

    must_close = !rst && !south_wake && !north_fire_ready
                 && cycle - last_operation >= SETTLE
                 && fires.size() == 0 && credits_out == 0
                 && !north_fire_valid && !north_read_valid && !north_busy;
    reset_history = {reset_history[0], rst};
  end

  // CREDIT RETURN
  // The bench stands for the core's three-entry buffer and returns one credit for each entry it takes.
  always @(negedge core_clk) begin
    ready_state = xorshift(ready_state);
    north_fire_ready <= ready_mode == READY_RANDOM && credits_out > 0 && ready_state % 3 == 0;
  end

  // SOUTH PORT DRIVER
  // Each call drives the port for one cycle, from one falling edge to the next. A NOP in a cycle where the
  // gate must be closed becomes a probe.
  task automatic issue(input logic [2:0] op, input int neuron, input int field, input logic [31:0] data,
                       input logic [1:0] kind);
    logic live;
    live = !rst && !reset_history[0];
    probe = 1'b0;
    read_expected = 32'd0;
    if (op == OP_NOP && must_close) begin
      stimulus = xorshift(stimulus);
      probe = 1'b1;
      probes++;
      south_op = OP_READ;
      south_neuron = stimulus[4:0];
      south_field = stimulus[7:5];
      south_data = xorshift(stimulus);
    end else begin
      south_op = op;
      south_neuron = 5'(neuron);
      south_field = 3'(field);
      south_data = data;
      south_type = kind;
    end
    if (live) begin
      case (op)
        OP_WRITE: begin
          if (field < 4) begin
            weight[neuron][field] = int'(signed'(data[8:0]));
          end else if (field == FIELD_LEAK) begin
            leak[neuron] = int'(signed'(data[8:0]));
          end else if (field == FIELD_THRESHOLD) begin
            threshold[neuron] = int'(signed'(data[19:0]));
          end
        end
        OP_READ: begin
          read_expected = field_value(neuron, field);
        end
        OP_ROW: begin
          for (int j = 0; j < NEURONS; j++) begin
            if (data[j]) begin
              membrane[j] = saturate(longint'(membrane[j]) + weight[j][kind]);
            end
          end
        end
        OP_SWEEP: begin
          int swept;
          swept = saturate(longint'(membrane[neuron]) + leak[neuron]);
          if (swept >= threshold[neuron]) begin
            membrane[neuron] = 0;
            fires.push_back({data[5:0], 5'(neuron)});
          end else begin
            membrane[neuron] = swept;
          end
        end
        default: begin
        end
      endcase
    end
    @(negedge core_clk);
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      issue(OP_NOP, 0, 0, 32'd0, 2'd0);
    end
  endtask

  task automatic wake_up();
    south_wake = 1'b1;
    idle(2);
  endtask

  task automatic go_idle(input int count);
    south_wake = 1'b0;
    idle(count);
  endtask

  // Operations offered during a reset, and in the cycle after it, must be refused.
  task automatic reset_tile(input int length);
    rst = 1'b1;
    for (int i = 0; i < length + 1; i++) begin
      if (i == length) begin
        rst = 1'b0;
      end
      stimulus = xorshift(stimulus);
      issue(OP_WRITE, int'(stimulus[4:0]), int'(stimulus[7:5] % 6), xorshift(stimulus) | 32'h0001_0101, 2'd0);
    end
    for (int j = 0; j < NEURONS; j++) begin
      for (int i = 0; i < 4; i++) begin
        weight[j][i] = 0;
      end
      leak[j] = 0;
      threshold[j] = 0;
      membrane[j] = 0;
    end
  endtask

  task automatic read_fields();
    for (int j = 0; j < NEURONS; j++) begin
      for (int field = 0; field <= FIELD_MEMBRANE; field++) begin
        issue(OP_READ, j, field, 32'd0, 2'd0);
      end
    end
  endtask

  // Fields in a different order for odd neurons, and random bits above each field's width
  task automatic load_fields();
    for (int j = 0; j < NEURONS; j++) begin
      for (int step = 0; step <= FIELD_THRESHOLD; step++) begin
        int field;
        logic [31:0] value;
        field = j % 2 == 0 ? FIELD_THRESHOLD - step : step;
        stimulus = xorshift(stimulus);
        value = stimulus;
        if (field == FIELD_THRESHOLD) begin
          value[19:0] = 20'(int'(stimulus[10:0]) - 1024);
          if (j == 0) begin
            value[19:0] = 20'(MEMBRANE_MIN);
          end else if (j == NEURONS - 1) begin
            value[19:0] = 20'(MEMBRANE_MAX);
          end
        end
        issue(OP_WRITE, j, field, value, 2'd0);
      end
    end
  endtask

  // MEMBRANE is read only and field 7 is reserved, so neither write may change a field. The reserved write
  // carries the complement of WEIGHT3.
  task automatic write_unused_fields();
    for (int j = 0; j < NEURONS; j++) begin
      stimulus = xorshift(stimulus);
      issue(OP_WRITE, j, FIELD_MEMBRANE, stimulus, 2'd0);
      issue(OP_WRITE, j, FIELD_RESERVED, {stimulus[31:9], ~9'(weight[j][3])}, 2'd0);
    end
  endtask

  task automatic tick(input logic [5:0] number, input int rows);
    wake_up();
    for (int i = 0; i < rows; i++) begin
      stimulus = xorshift(stimulus);
      issue(OP_ROW, 0, 0, stimulus, stimulus[1:0] ^ stimulus[31:30]);
    end
    for (int j = 0; j < NEURONS; j++) begin
      stimulus = xorshift(stimulus);
      issue(OP_SWEEP, j, 0, {stimulus[31:6], number}, 2'd0);
    end
    south_wake = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (fires.size() > 0 || credits_out > 0) begin
      idle(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d fired neurons and %0d credits still out after %0d cycles", fires.size(), credits_out, limit));
      end
    end
  endtask

  task automatic wait_not_busy(input int limit);
    int waited;
    waited = 0;
    while (north_busy !== 1'b0) begin
      idle(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("north_busy still high after %0d cycles", limit));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int pending;
    logic [10:0] first;

    if (!$value$plusargs("test=%s", test)) begin
      test = "root_gate";
    end
    foreach (read_value[i]) begin
      read_value[i] = 32'd0;
    end
    @(negedge core_clk);

    // Reset with writes offered, then idle
    reset_tile(8);
    go_idle(12);

    // Fields after reset, then loaded and read back
    wake_up();
    read_fields();
    load_fields();
    write_unused_fields();
    read_fields();
    go_idle(12);

    // One tick with credits returned at random
    ready_mode = READY_RANDOM;
    tick(6'd17, 24);
    drain(400);
    go_idle(12);
    wake_up();
    read_fields();
    go_idle(12);

    // Two ticks with the north port held, so that both vectors hold neurons
    ready_mode = READY_HOLD;
    tick(6'd18, 12);
    idle(8);
    wait_not_busy(20);
    tick(6'd19, 12);
    idle(8);
    pending = 0;
    if (fires.size() > 0) begin
      first = fires[0];
      foreach (fires[i]) begin
        if (fires[i][10:5] != first[10:5]) begin
          pending = 1;
        end
      end
    end
    if (pending == 1 && north_busy !== 1'b1) begin
      fail("both vectors hold fired neurons, but north_busy is low");
    end
    if (pending == 0) begin
      $display("note: the held ticks did not fill both vectors");
    end
    ready_mode = READY_RANDOM;
    drain(600);
    go_idle(12);

    // Reset with credits and fired neurons out
    ready_mode = READY_HOLD;
    tick(6'd20, 6);
    idle(12);
    if (credits_out == 0) begin
      fail("no credit was out before the reset");
    end
    reset_tile(4);
    go_idle(12);

    if (probes == 0) begin
      fail("no cycle probed the root gate");
    end
    $display("%0d idle cycles probed, %0d reads and %0d fired neurons checked", probes, reads_checked, fires_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
