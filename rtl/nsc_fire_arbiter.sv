// North spine arbiter: fire buffers of the tiles, credits, round-robin drain and target table port.
module nsc_fire_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  fire_valid,
  input  logic [4:0]  fire_neuron [8],
  input  logic [5:0]  fire_tick [8],
  output logic [7:0]  fire_ready,
  input  logic        drain_space,          // room behind the table read
  output logic        entry_valid,          // target entry on ram_read_data
  output logic [5:0]  entry_tick,
  input  logic        target_valid,
  input  logic        target_write,
  input  logic [7:0]  target_index,
  input  logic [31:0] target_wdata,
  output logic        target_done,
  output logic [31:0] target_rdata,
  output logic        ram_enable,
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data
);

  // FIRE BUFFERS
  // Three entries for each tile hold every fired neuron that the tile's
  // three credits allow, so a buffer never overflows.
  logic [10:0] head [8];
  logic [7:0]  request;
  logic [7:0]  grant;

  for (genvar t = 0; t < 8; t++) begin : g_buffer
    logic [10:0] entry [3];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [1:0]  count;

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic        entry_clk;
      logic [10:0] stored;

      nsc_clock_gate entry_gate (
        .clk         (clk),
        .enable      (rst | fire_valid[t] & write_pointer == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= {fire_tick[t], fire_neuron[t]};
        end
      end

      assign entry[e] = stored;
    end

    always_comb begin
      case (read_pointer)
        2'd1:    head[t] = entry[1];
        2'd2:    head[t] = entry[2];
        default: head[t] = entry[0];
      endcase
    end

    assign request[t] = count != 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        fire_ready[t] <= 1'b0;
      end else begin
        if (fire_valid[t]) begin
          write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
        end
        if (grant[t]) begin
          read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
        end
        count         <= count + 2'(fire_valid[t]) - 2'(grant[t]);
        fire_ready[t] <= grant[t];
      end
    end
  end

  // TARGET ACCESS
  // A register access takes the macro for one cycle and the drain waits.
  logic target_issued;
  logic target_now;
  logic target_reading;

  assign target_now = target_valid & ~target_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_issued  <= 1'b0;
      target_reading <= 1'b0;
      target_done    <= 1'b0;
    end else begin
      target_issued  <= target_valid & (target_issued | target_now);
      target_reading <= target_now;
      target_done    <= target_reading;
    end
  end

  logic rdata_clk;

  nsc_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (rst | target_reading),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      target_rdata <= '0;
    end else begin
      target_rdata <= ram_read_data;
    end
  end

  // ROUND ROBIN
  // A registered mask marks the tiles above the last grant, so the search
  // needs no rotation. The lowest request under the mask wins, or else the
  // lowest request of all.
  logic [7:0]  after_last;
  logic [7:0]  upper;
  logic [7:0]  upper_below;
  logic [7:0]  request_below;
  logic [7:0]  choice;
  logic [7:0]  choice_above;
  logic [2:0]  winner;
  logic [10:0] winner_head;
  logic        take;

  assign upper = request & after_last;

  // Prefix OR in three levels: bit i is set when a lower bit is.
  always_comb begin
    upper_below   = upper;
    upper_below   = upper_below | upper_below << 1;
    upper_below   = upper_below | upper_below << 2;
    upper_below   = upper_below | upper_below << 4;
    upper_below   = upper_below << 1;
    request_below = request;
    request_below = request_below | request_below << 1;
    request_below = request_below | request_below << 2;
    request_below = request_below | request_below << 4;
    request_below = request_below << 1;
  end

  assign choice = |upper ? upper & ~upper_below : request & ~request_below;

  // The tiles above the winner form the next mask.
  always_comb begin
    choice_above = choice;
    choice_above = choice_above | choice_above << 1;
    choice_above = choice_above | choice_above << 2;
    choice_above = choice_above | choice_above << 4;
    choice_above = choice_above << 1;
  end

  always_comb begin
    winner      = '0;
    winner_head = '0;
    for (int i = 0; i < 8; i++) begin
      winner      = winner | 3'(i) & {3{choice[i]}};
      winner_head = winner_head | head[i] & {11{choice[i]}};
    end
  end

  assign grant = choice & {8{take}};

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (take) begin
      after_last <= choice_above;
    end
  end

  // DRAIN REGISTER
  // The granted entry waits here one cycle, so the table address comes from
  // a register. It is read when the spike-out side has room and no register
  // access holds the macro, and the next grant can refill it in that cycle.
  logic        drain_valid;
  logic [2:0]  drain_tile;
  logic [10:0] drain_entry;
  logic        drain_read;
  logic        drain_clk;

  assign drain_read = drain_valid & drain_space & ~target_now;
  assign take       = |request & (~drain_valid | drain_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else if (take) begin
      drain_valid <= 1'b1;
    end else if (drain_read) begin
      drain_valid <= 1'b0;
    end
  end

  nsc_clock_gate drain_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_tile  <= '0;
      drain_entry <= '0;
    end else begin
      drain_tile  <= winner;
      drain_entry <= winner_head;
    end
  end

  // TABLE READ
  assign ram_enable       = target_now | drain_read;
  assign ram_write_enable = target_now & target_write;
  assign ram_address      = target_now ? target_index : {drain_tile, drain_entry[4:0]};
  assign ram_write_data   = target_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_tick  <= '0;
    end else begin
      entry_valid <= drain_read;
      if (drain_read) begin
        entry_tick <= drain_entry[10:5];
      end
    end
  end

endmodule
