// Gayal-NSC core: eight neuron tiles between the south and north spines, with the AHB-Lite port.
module nsc_core
  import nsc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        spike_in_valid,
  output logic        spike_in_ready,
  input  logic [15:0] spike_in_data,
  input  logic        tick_in,
  output logic        spike_out_valid,
  input  logic        spike_out_ready,
  output logic [31:0] spike_out_data,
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
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,              // chain 16 is stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // RESETS
  logic core_rst;
  logic fab_rst;

  nsc_reset_sync core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  nsc_reset_sync fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst         (fab_rst)
  );

  // UNIT RESETS
  // Each unit takes its own registered copy of the core reset, so that no
  // net drives thousands of loads. The keep attribute stops synthesis from
  // merging the copies back into one.
  logic registers_rst;
  logic spike_in_rst;
  logic scheduler_rst;
  logic sequencer_rst;
  logic crossbar_rst;
  logic types_rst;
  logic arbiter_rst;
  logic spike_out_rst;

  (* keep *)
  always_ff @(posedge core_clk) begin
    registers_rst <= core_rst;
    spike_in_rst  <= core_rst;
    scheduler_rst <= core_rst;
    sequencer_rst <= core_rst;
    crossbar_rst  <= core_rst;
    types_rst     <= core_rst;
    arbiter_rst   <= core_rst;
    spike_out_rst <= core_rst;
  end

  // AHB-LITE PORT AND CROSSING
  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        core_reset;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  nsc_ahb_slave ahb_slave (
    .fab_clk           (fab_clk),
    .fab_rst           (fab_rst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_reset        (core_reset)
  );

  nsc_access_port access_port (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_reset        (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  // REGISTERS
  logic        enable;
  logic        tick_write;
  logic [5:0]  tick_value;
  logic [5:0]  tick_number;
  logic        load_waiting;
  logic        status_ready;
  logic        status_active;
  logic        status_pending;
  logic        status_loaded;
  logic        drop;
  logic        skip;
  logic        skip_spikes_valid;
  logic [8:0]  skip_spikes;
  logic        tick_cycles_valid;
  logic [31:0] tick_cycles;
  logic        row_valid;
  logic [8:0]  row_operations;
  logic [8:0]  row_cycles;
  logic        window_valid;
  logic        window_write;
  logic [1:0]  window_kind;
  logic [15:0] window_address;
  logic [31:0] window_wdata;
  logic        window_done;
  logic [31:0] window_rdata;
  logic [31:0] type_rdata;
  logic        stage_write;
  logic [2:0]  stage_word;
  logic [31:0] stage_wdata;
  logic [31:0] stage_rdata;
  logic        target_valid;
  logic        target_write;
  logic [7:0]  target_index;
  logic [31:0] target_wdata;
  logic        target_done;
  logic [31:0] target_rdata;

  nsc_registers registers (
    .clk               (core_clk),
    .rst               (registers_rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .tick_write        (tick_write),
    .tick_value        (tick_value),
    .tick_number       (tick_number),
    .load_waiting      (load_waiting),
    .status_ready      (status_ready),
    .status_active     (status_active),
    .status_pending    (status_pending),
    .status_loaded     (status_loaded),
    .drop              (drop),
    .skip              (skip),
    .skip_spikes_valid (skip_spikes_valid),
    .skip_spikes       (skip_spikes),
    .tick_cycles_valid (tick_cycles_valid),
    .tick_cycles       (tick_cycles),
    .row_valid         (row_valid),
    .row_operations    (row_operations),
    .row_cycles        (row_cycles),
    .window_valid      (window_valid),
    .window_write      (window_write),
    .window_kind       (window_kind),
    .window_address    (window_address),
    .window_wdata      (window_wdata),
    .window_done       (window_done),
    .window_rdata      (window_rdata),
    .type_rdata        (type_rdata),
    .stage_write       (stage_write),
    .stage_word        (stage_word),
    .stage_wdata       (stage_wdata),
    .stage_rdata       (stage_rdata),
    .target_valid      (target_valid),
    .target_write      (target_write),
    .target_index      (target_index),
    .target_wdata      (target_wdata),
    .target_done       (target_done),
    .target_rdata      (target_rdata)
  );

  // SPIKE IN AND SCHEDULER
  logic         ready_next;
  logic [5:0]   reference;
  logic         spike_valid;
  logic [5:0]   spike_slot;
  logic [7:0]   spike_axon;
  logic         clear_valid;
  logic [5:0]   clear_slot;
  logic         read_valid;
  logic [5:0]   read_slot;
  logic         count_valid;
  logic [255:0] slot_data;
  logic [3:0]   sched_read_enable;
  logic [5:0]   sched_read_address;
  logic [63:0]  sched_read_data [4];
  logic [3:0]   sched_write_enable;
  logic [5:0]   sched_write_address;
  logic [63:0]  sched_write_data;
  logic [63:0]  sched_write_mask;

  nsc_spike_in spike_in (
    .clk            (core_clk),
    .rst            (spike_in_rst),
    .scan_en        (scan_en),
    .spike_in_valid (spike_in_valid),
    .spike_in_ready (spike_in_ready),
    .spike_in_data  (spike_in_data),
    .ready_next     (ready_next),
    .reference      (reference),
    .loaded         (status_loaded),
    .write_valid    (spike_valid),
    .write_slot     (spike_slot),
    .write_axon     (spike_axon),
    .drop           (drop)
  );

  nsc_scheduler scheduler (
    .clk               (core_clk),
    .rst               (scheduler_rst),
    .scan_en           (scan_en),
    .spike_valid       (spike_valid),
    .spike_slot        (spike_slot),
    .spike_axon        (spike_axon),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .count_valid       (count_valid),
    .read_data         (slot_data),
    .spikes_valid      (skip_spikes_valid),
    .spikes            (skip_spikes),
    .ram_read_enable   (sched_read_enable),
    .ram_read_address  (sched_read_address),
    .ram_read_data     (sched_read_data),
    .ram_write_enable  (sched_write_enable),
    .ram_write_address (sched_write_address),
    .ram_write_data    (sched_write_data),
    .ram_write_mask    (sched_write_mask)
  );

  for (genvar m = 0; m < 4; m++) begin : g_sched
    nsc_sched_ram sched_ram (
      .clk           (core_clk),
      .read_enable   (sched_read_enable[m]),
      .read_address  (sched_read_address),
      .read_data     (sched_read_data[m]),
      .write_enable  (sched_write_enable[m]),
      .write_address (sched_write_address),
      .write_data    (sched_write_data),
      .write_mask    (sched_write_mask)
    );
  end

  // SEQUENCER
  logic        row_read;
  logic        stage_load;
  logic        stage_store;
  logic [7:0]  axon;
  logic        type_access;
  logic        type_write;
  logic [31:0] type_wdata;
  logic [1:0]  axon_type;
  logic        operation_valid;
  logic        operation_row;
  logic [31:0] operation_data;
  logic [7:0]  south_wake;
  logic [2:0]  south_op [8];
  logic [1:0]  south_type;
  logic [4:0]  south_neuron;
  logic [2:0]  south_field;
  logic [7:0]  north_busy;
  logic [7:0]  north_read_valid;
  logic [31:0] north_read_data [8];

  nsc_sequencer sequencer (
    .clk               (core_clk),
    .rst               (sequencer_rst),
    .scan_en           (scan_en),
    .tick_in           (tick_in),
    .enable            (enable),
    .tick_write        (tick_write),
    .tick_value        (tick_value),
    .tick_number       (tick_number),
    .load_waiting      (load_waiting),
    .status_ready      (status_ready),
    .status_active     (status_active),
    .status_pending    (status_pending),
    .status_loaded     (status_loaded),
    .ready_next        (ready_next),
    .reference         (reference),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .count_valid       (count_valid),
    .read_data         (slot_data),
    .skip              (skip),
    .tick_cycles_valid (tick_cycles_valid),
    .tick_cycles       (tick_cycles),
    .row_valid         (row_valid),
    .row_operations    (row_operations),
    .row_cycles        (row_cycles),
    .window_valid      (window_valid),
    .window_write      (window_write),
    .window_kind       (window_kind),
    .window_address    (window_address),
    .window_wdata      (window_wdata),
    .window_done       (window_done),
    .window_rdata      (window_rdata),
    .row_read          (row_read),
    .stage_load        (stage_load),
    .stage_store       (stage_store),
    .axon              (axon),
    .type_access       (type_access),
    .type_write        (type_write),
    .type_wdata        (type_wdata),
    .axon_type         (axon_type),
    .operation_valid   (operation_valid),
    .operation_row     (operation_row),
    .operation_data    (operation_data),
    .south_wake        (south_wake),
    .south_op          (south_op),
    .south_type        (south_type),
    .south_neuron      (south_neuron),
    .south_field       (south_field),
    .north_busy        (north_busy),
    .north_read_valid  (north_read_valid),
    .north_read_data   (north_read_data)
  );

  // CROSSBAR AND AXON TYPES
  logic [255:0] row;
  logic         xbar_enable;
  logic         xbar_write_enable;
  logic [7:0]   xbar_address;
  logic [255:0] xbar_write_data;
  logic [255:0] xbar_read_data;

  nsc_crossbar crossbar (
    .clk              (core_clk),
    .rst              (crossbar_rst),
    .scan_en          (scan_en),
    .row_read         (row_read),
    .stage_load       (stage_load),
    .stage_store      (stage_store),
    .address          (axon),
    .operation_valid  (operation_valid),
    .operation_row    (operation_row),
    .operation_data   (operation_data),
    .row              (row),
    .word_write       (stage_write),
    .word             (stage_word),
    .word_data        (stage_wdata),
    .word_read        (stage_rdata),
    .ram_enable       (xbar_enable),
    .ram_write_enable (xbar_write_enable),
    .ram_address      (xbar_address),
    .ram_write_data   (xbar_write_data),
    .ram_read_data    (xbar_read_data)
  );

  nsc_crossbar_ram crossbar_ram (
    .clk          (core_clk),
    .enable       (xbar_enable),
    .write_enable (xbar_write_enable),
    .address      (xbar_address),
    .write_data   (xbar_write_data),
    .read_data    (xbar_read_data)
  );

  nsc_axon_types axon_types (
    .clk          (core_clk),
    .rst          (types_rst),
    .scan_en      (scan_en),
    .row_read     (row_read),
    .axon         (axon),
    .axon_type    (axon_type),
    .access       (type_access),
    .access_write (type_write),
    .word         (axon[3:0]),
    .write_data   (type_wdata),
    .read_data    (type_rdata)
  );

  // TILES
  logic [7:0]  tile_rst;
  logic [7:0]  fire_valid;
  logic [4:0]  fire_neuron [8];
  logic [5:0]  fire_tick [8];
  logic [7:0]  fire_ready;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // One reset register beside each tile.
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst[t] <= core_rst;
    end

    nsc_tile tile (
      .core_clk          (core_clk),
      .rst               (tile_rst[t]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[2*t +: 2]),
      .scan_out          (scan_out[2*t +: 2]),
      .south_wake        (south_wake[t]),
      .south_op          (south_op[t]),
      .south_data        (row[32*t +: 32]),
      .south_type        (south_type),
      .south_neuron      (south_neuron),
      .south_field       (south_field),
      .north_fire_valid  (fire_valid[t]),
      .north_fire_neuron (fire_neuron[t]),
      .north_fire_tick   (fire_tick[t]),
      .north_fire_ready  (fire_ready[t]),
      .north_read_valid  (north_read_valid[t]),
      .north_read_data   (north_read_data[t]),
      .north_busy        (north_busy[t])
    );
  end

  assign scan_out[16] = 1'b0;

  // NORTH SPINE
  logic        drain_space;
  logic        entry_valid;
  logic [5:0]  entry_tick;
  logic        target_enable;
  logic        target_write_enable;
  logic [7:0]  target_address;
  logic [31:0] target_write_data;
  logic [31:0] target_read_data;

  nsc_fire_arbiter fire_arbiter (
    .clk              (core_clk),
    .rst              (arbiter_rst),
    .scan_en          (scan_en),
    .fire_valid       (fire_valid),
    .fire_neuron      (fire_neuron),
    .fire_tick        (fire_tick),
    .fire_ready       (fire_ready),
    .drain_space      (drain_space),
    .entry_valid      (entry_valid),
    .entry_tick       (entry_tick),
    .target_valid     (target_valid),
    .target_write     (target_write),
    .target_index     (target_index),
    .target_wdata     (target_wdata),
    .target_done      (target_done),
    .target_rdata     (target_rdata),
    .ram_enable       (target_enable),
    .ram_write_enable (target_write_enable),
    .ram_address      (target_address),
    .ram_write_data   (target_write_data),
    .ram_read_data    (target_read_data)
  );

  nsc_target_ram target_ram (
    .clk          (core_clk),
    .enable       (target_enable),
    .write_enable (target_write_enable),
    .address      (target_address),
    .write_data   (target_write_data),
    .read_data    (target_read_data)
  );

  nsc_spike_out spike_out (
    .clk             (core_clk),
    .rst             (spike_out_rst),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_tick      (entry_tick),
    .entry           (target_read_data),
    .drain_space     (drain_space),
    .spike_out_valid (spike_out_valid),
    .spike_out_ready (spike_out_ready),
    .spike_out_data  (spike_out_data)
  );

endmodule
