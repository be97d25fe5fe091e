// Wrapper of the target table SRAM, one entry for each neuron.
module nsc_target_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 macro (
    .clk     (clk),
    .rd_out  (read_data),
    .we_in   (write_enable),
    .ce_in   (enable),
    .addr_in (address),
    .wd_in   (write_data)
  );

endmodule
