// Spike-out link: builds packets from target entries and queues them ahead of the port registers.
module nsc_spike_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        entry_valid,
  input  logic [5:0]  entry_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] entry,                // bits 14:13 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        drain_space,
  output logic        spike_out_valid,
  input  logic        spike_out_ready,
  output logic [31:0] spike_out_data
);

  localparam int DEPTH = 3;

  // PACKET
  logic        packet_valid;
  logic [31:0] packet;
  logic [5:0]  delivery;

  assign delivery     = entry_tick + {1'b0, entry[12:8]};
  assign packet_valid = entry_valid & entry[15];
  assign packet       = {entry[31:16], 2'b00, delivery, entry[7:0]};

  // QUEUE
  // The queue sits behind the port register, so spike_out_ready only steers
  // the port register and the queue pointers.
  logic [31:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  count;
  logic        port_free;
  logic        from_queue;
  logic        push;
  logic        pop;

  assign port_free  = ~spike_out_valid | spike_out_ready;
  assign from_queue = count != 2'd0;
  assign pop        = port_free & from_queue;
  assign push       = packet_valid & ~(port_free & ~from_queue);

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [31:0] stored;

    nsc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (rst | push & tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= packet;
      end
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail == 2'(DEPTH - 1) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= head == 2'(DEPTH - 1) ? 2'd0 : head + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // PORT REGISTERS
  logic [31:0] queue_head;

  always_comb begin
    case (head)
      2'd1:    queue_head = queue[1];
      2'd2:    queue_head = queue[2];
      default: queue_head = queue[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spike_out_valid <= 1'b0;
      spike_out_data  <= '0;
    end else if (port_free) begin
      spike_out_valid <= from_queue | packet_valid;
      if (from_queue) begin
        spike_out_data <= queue_head;
      end else if (packet_valid) begin
        spike_out_data <= packet;
      end
    end
  end

  // DRAIN CREDIT
  // A table read now lands here two cycles later, so it is allowed only while
  // the port register, the queue and the read in flight hold at most three.
  logic [2:0] held;

  assign held        = 3'(spike_out_valid) + 3'(count) + 3'(entry_valid);
  assign drain_space = held < 3'd4;

endmodule
