`timescale 1ns/1ps

// Runs the bench on the gate-level core and writes the activity of one window as SAIF.
module nsc_power_harness;

  nsc_core_tb bench ();

  real   from_ns;
  real   to_ns;
  string path;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_saif=%s", path) || to_ns <= from_ns) begin
      $display("POWER_WINDOW FAIL no window given");
      $finish;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $display("POWER_WINDOW start %0.3f", $realtime);
    #(to_ns - from_ns);
    $display("POWER_WINDOW end %0.3f", $realtime);
    $finish;
  end

endmodule
