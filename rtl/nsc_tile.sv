// Hardened tile of neurons between the south operation port and the north fire and read ports.
module nsc_tile
  import nsc_pkg::*;
#(
  parameter int NEURONS = 32
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,                   // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        south_wake,
  input  logic [2:0]  south_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] south_data,                // unused above NEURONS and the field width
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  south_type,
  input  logic [4:0]  south_neuron,
  input  logic [2:0]  south_field,
  output logic        north_fire_valid,
  output logic [4:0]  north_fire_neuron,
  output logic [5:0]  north_fire_tick,
  input  logic        north_fire_ready,
  output logic        north_read_valid,
  output logic [31:0] north_read_data,
  output logic        north_busy
);

  localparam int DATA_BITS   = NEURONS > MEMBRANE_BITS ? NEURONS : MEMBRANE_BITS;
  localparam int TYPE_GROUP  = 4;
  localparam int TYPE_COPIES = (NEURONS + TYPE_GROUP - 1) / TYPE_GROUP;
  localparam int TICK_BITS   = 6;

  assign scan_out = '0;

  // RESET AND WAKE
  // These two registers open the root gate, so they run on the free clock.
  logic tile_reset;
  logic wake;

  always_ff @(posedge core_clk) begin
    tile_reset <= rst;
    wake       <= south_wake;
  end

  // ROOT CLOCK GATE
  // The gate stays open while any credit is out, so that a credit returned
  // on north_fire_ready always finds a running clock.
  logic                     clk;
  logic                     root_enable;
  logic                     port_row;
  logic                     port_sweep;
  logic                     port_write;
  logic                     port_read;
  logic                     update_valid;
  logic [1:0]               complete;
  logic [1:0]               credits;

  assign root_enable = tile_reset
                     | wake
                     | port_row
                     | port_sweep
                     | port_write
                     | port_read
                     | update_valid
                     | complete[0]
                     | complete[1]
                     | credits != 2'd3
                     | north_fire_valid
                     | north_read_valid
                     | north_busy;

  nsc_clock_gate root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // SOUTH PORT
  logic [DATA_BITS-1:0] port_data;
  logic [NEURONS-1:0]   port_selected;   // neuron index, one-hot
  logic [2:0]           port_field;
  logic [1:0]           port_type [TYPE_COPIES];

  // port_data is also the write value of every field. It is cleared in
  // reset while the field gates are open, so the fields are zero from the
  // second reset cycle on and the reset stays off the wide write bus.
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      port_row   <= 1'b0;
      port_sweep <= 1'b0;
      port_write <= 1'b0;
      port_read  <= 1'b0;
      port_data  <= '0;
    end else begin
      port_row   <= south_op == OP_ROW;
      port_sweep <= south_op == OP_SWEEP;
      port_write <= south_op == OP_WRITE;
      port_read  <= south_op == OP_READ;
      port_data  <= south_data[DATA_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    port_field <= south_field;
    for (int j = 0; j < NEURONS; j++) begin
      port_selected[j] <= south_neuron == 5'(j);
    end
  end

  // One type register for every group of neurons limits the fanout of each
  // copy. The keep attribute stops synthesis from merging the equal copies.
  for (genvar g = 0; g < TYPE_COPIES; g++) begin : g_type
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= south_type;
    end

    assign port_type[g] = copy;
  end

  // NEURONS
  // A row or sweep at the south port updates the membrane at the third
  // clock edge: port registers, then addend, then membrane.
  logic [MEMBRANE_BITS-1:0]    write_value;
  logic                        write_minimum;
  logic [NEURONS-1:0]          load;
  logic [NEURONS-1:0]          write;
  logic [NEURONS-1:0]          fired;
  logic [3:0][WEIGHT_BITS-1:0] neuron_weight    [NEURONS];
  logic [WEIGHT_BITS-1:0]      neuron_leak      [NEURONS];
  logic [MEMBRANE_BITS-1:0]    neuron_threshold [NEURONS];
  logic [MEMBRANE_BITS-1:0]    neuron_membrane  [NEURONS];

  assign write_value   = port_data[MEMBRANE_BITS-1:0];
  assign write_minimum = write_value == {1'b1, (MEMBRANE_BITS-1)'(0)};

  for (genvar j = 0; j < NEURONS; j++) begin : g_neuron
    assign load[j]     = port_row & port_data[j] | port_sweep & port_selected[j];
    assign write[j]    = port_write & port_selected[j];

    nsc_neuron neuron (
      .clk           (clk),
      .rst           (tile_reset),
      .test_enable   (scan_en),
      .axon_type     (port_type[j / TYPE_GROUP]),
      .load          (load[j]),
      .sweep         (port_sweep),
      .write         (write[j]),
      .field         (port_field),
      .write_value   (write_value),
      .write_minimum (write_minimum),
      .fired         (fired[j]),
      .weight        (neuron_weight[j]),
      .leak          (neuron_leak[j]),
      .threshold     (neuron_threshold[j]),
      .membrane      (neuron_membrane[j])
    );
  end

  // READ
  // The neuron is chosen ahead of the field, so that each decoded field line
  // drives one word instead of one word in every neuron. north_read_valid
  // rises two cycles after the READ is at the south port.
  logic [3:0][WEIGHT_BITS-1:0] read_weight;
  logic [MEMBRANE_BITS-1:0]    read_weight_extended [4];
  logic [WEIGHT_BITS-1:0]      read_leak;
  logic [MEMBRANE_BITS-1:0]    read_threshold;
  logic [MEMBRANE_BITS-1:0]    read_membrane;
  logic [MEMBRANE_BITS-1:0]    read_select;
  logic [MEMBRANE_BITS-1:0]    read_value;
  logic                        read_enable;
  logic                        read_clk;

  always_comb begin
    read_weight    = '0;
    read_leak      = '0;
    read_threshold = '0;
    read_membrane  = '0;
    for (int j = 0; j < NEURONS; j++) begin
      read_weight    = read_weight    | (neuron_weight[j]    & {(4*WEIGHT_BITS){port_selected[j]}});
      read_leak      = read_leak      | (neuron_leak[j]      & {WEIGHT_BITS{port_selected[j]}});
      read_threshold = read_threshold | (neuron_threshold[j] & {MEMBRANE_BITS{port_selected[j]}});
      read_membrane  = read_membrane  | (neuron_membrane[j]  & {MEMBRANE_BITS{port_selected[j]}});
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_weight
    assign read_weight_extended[i] = MEMBRANE_BITS'(signed'(read_weight[i]));
  end

  always_comb begin
    case (port_field)
      FIELD_WEIGHT0:   read_select = read_weight_extended[0];
      FIELD_WEIGHT1:   read_select = read_weight_extended[1];
      FIELD_WEIGHT2:   read_select = read_weight_extended[2];
      FIELD_WEIGHT3:   read_select = read_weight_extended[3];
      FIELD_LEAK:      read_select = MEMBRANE_BITS'(signed'(read_leak));
      FIELD_THRESHOLD: read_select = read_threshold;
      FIELD_MEMBRANE:  read_select = read_membrane;
      default:         read_select = '0;
    endcase
  end

  assign read_enable = tile_reset | port_read;

  nsc_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (tile_reset) begin
      read_value <= '0;
    end else begin
      read_value <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      north_read_valid <= 1'b0;
    end else begin
      north_read_valid <= port_read;
    end
  end

  assign north_read_data = {{(32-MEMBRANE_BITS){read_value[MEMBRANE_BITS-1]}}, read_value};

  // SWEEP END
  logic sweep_last;
  logic sweep_end;

  assign sweep_last = port_sweep & port_selected[NEURONS-1];

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      update_valid <= 1'b0;
      sweep_end    <= 1'b0;
    end else begin
      update_valid <= port_row | port_sweep;
      sweep_end    <= sweep_last;
    end
  end

  // FIRED VECTORS
  // The sweep fills vector fill while vector drain empties, oldest first.
  logic [NEURONS-1:0]   vector      [2];
  logic [TICK_BITS-1:0] vector_tick [2];
  logic                 fill;
  logic                 drain;
  logic [NEURONS-1:0]   pending;
  logic [NEURONS-1:0]   lowest;
  logic [4:0]           lowest_index;
  logic                 send;
  logic                 drained;

  assign pending = vector[drain];
  assign lowest  = pending & (~pending + NEURONS'(1));
  assign send    = complete[drain] & |pending & credits != 2'd0;
  assign drained = complete[drain] & ~|pending;

  always_comb begin
    lowest_index = '0;
    for (int j = 0; j < NEURONS; j++) begin
      lowest_index = lowest_index | (5'(j) & {5{lowest[j]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (tile_reset) begin
        vector[v] <= '0;
      end else begin
        vector[v] <= vector[v] & ~(lowest & {NEURONS{send & drain == 1'(v)}}) | fired & {NEURONS{fill == 1'(v)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_last) begin
      vector_tick[fill] <= port_data[TICK_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      complete <= '0;
      fill     <= 1'b0;
      drain    <= 1'b0;
    end else begin
      if (sweep_end) begin
        complete[fill] <= 1'b1;
        fill           <= ~fill;
      end
      if (drained) begin
        complete[drain] <= 1'b0;
        drain           <= ~drain;
      end
    end
  end

  // CREDITS
  logic credit_return;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      credit_return <= 1'b0;
      credits       <= 2'd3;
    end else begin
      credit_return <= north_fire_ready;
      if (send & ~credit_return) begin
        credits <= credits - 2'd1;
      end else if (credit_return & ~send) begin
        credits <= credits + 2'd1;
      end
    end
  end

  // NORTH PORT
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      north_fire_valid  <= 1'b0;
      north_fire_neuron <= '0;
      north_fire_tick   <= '0;
      north_busy        <= 1'b0;
    end else begin
      north_fire_valid  <= send;
      north_fire_neuron <= lowest_index;
      north_fire_tick   <= vector_tick[drain];
      north_busy        <= complete[fill];
    end
  end

endmodule
