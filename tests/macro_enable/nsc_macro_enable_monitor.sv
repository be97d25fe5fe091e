`timescale 1ns/1ps

// Watches the enables of the six SRAM macros and counts each cycle in which a macro is enabled for nothing.
module nsc_macro_enable_monitor (
  input logic        clk,
  input logic [3:0]  sched_read,
  input logic [3:0]  sched_write,
  input logic [63:0] sched_mask,
  input logic        sched_taken,             // slot data loaded into the walk or the skip count
  input logic        xbar_enable,
  input logic        xbar_write,
  input logic        xbar_taken,              // row data loaded into the staging or row register
  input logic        target_enable,
  input logic        target_write,
  input logic        target_taken,            // entry loaded into spike out or the register read data
  input logic        reset                    // any unit reset of the core
);

  localparam int MACROS = 6;
  localparam int SCHEDULERS = 4;

  string names [MACROS] = '{"g_sched[0].sched_ram", "g_sched[1].sched_ram", "g_sched[2].sched_ram",
                            "g_sched[3].sched_ram", "crossbar_ram", "target_ram"};

  logic [MACROS-1:0] enabled;
  logic [MACROS-1:0] reading;
  logic [MACROS-1:0] writing;
  logic [MACROS-1:0] taken;
  logic [MACROS-1:0] pending = '0;

  always_comb begin
    enabled = {target_enable, xbar_enable, sched_read | sched_write};
    reading = {target_enable & ~target_write, xbar_enable & ~xbar_write, sched_read};
    writing = {target_enable & target_write, xbar_enable & xbar_write, sched_write & {4{|sched_mask}}};
    taken   = {target_taken, xbar_taken, {4{sched_taken}}};
  end

  // COUNTS
  longint enabled_cycles [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint unused_reads [MACROS];
  longint empty_writes [MACROS];
  longint stale_takes [MACROS];
  longint reset_reads [MACROS];
  bit trace;

  initial begin
    trace = $test$plusargs("macro_enable_trace");
    for (int m = 0; m < MACROS; m++) begin
      enabled_cycles[m] = 0;
      reads[m] = 0;
      writes[m] = 0;
      unused_reads[m] = 0;
      empty_writes[m] = 0;
      stale_takes[m] = 0;
      reset_reads[m] = 0;
    end
  end

  // A read at one edge must be taken at the next, since the macro holds its data for one cycle only.
  // A reset in that cycle discards the read, and such reads are counted apart.
  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (pending[m] && !taken[m] && reset) begin
        reset_reads[m]++;
      end else if (pending[m] && !taken[m]) begin
        unused_reads[m]++;
        $display("MACRO_ENABLE UNUSED_READ %s %0.3f", names[m], $realtime);
      end
      // The table's read data register also loads after a write access, which is harmless.
      if (taken[m] && !pending[m]) begin
        stale_takes[m]++;
      end
      if (enabled[m]) begin
        enabled_cycles[m]++;
        if (trace) begin
          $display("MACRO_ENABLE CYCLE %s %0.3f", names[m], $realtime);
        end
      end
      if (reading[m]) begin
        reads[m]++;
      end
      if (writing[m]) begin
        writes[m]++;
      end
      if (enabled[m] && m < SCHEDULERS && sched_write[m] && !(|sched_mask)) begin
        empty_writes[m]++;
        $display("MACRO_ENABLE EMPTY_WRITE %s %0.3f", names[m], $realtime);
      end
    end
    pending <= reading;
  end

  final begin
    for (int m = 0; m < MACROS; m++) begin
      $display("MACRO_ENABLE SUMMARY %s enabled %0d reads %0d writes %0d unused_reads %0d empty_writes %0d stale_takes %0d reset_reads %0d",
               names[m], enabled_cycles[m], reads[m], writes[m], unused_reads[m], empty_writes[m], stale_takes[m],
               reset_reads[m]);
    end
  end

endmodule

bind nsc_core nsc_macro_enable_monitor macro_enable_monitor (
  .clk           (core_clk),
  .sched_read    (sched_read_enable),
  .sched_write   (sched_write_enable),
  .sched_mask    (sched_write_mask),
  .sched_taken   (sequencer.active_load | sequencer.count_valid),
  .xbar_enable   (xbar_enable),
  .xbar_write    (xbar_write_enable),
  .xbar_taken    (crossbar.stage_fill | crossbar.operation_valid & crossbar.operation_row),
  .target_enable (target_enable),
  .target_write  (target_write_enable),
  .target_taken  (fire_arbiter.target_reading | fire_arbiter.entry_valid),
  .reset         (core_rst | sequencer_rst | crossbar_rst | scheduler_rst | arbiter_rst | spike_out_rst)
);
