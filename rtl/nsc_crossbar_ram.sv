// Wrapper of the crossbar SRAM, one 256-neuron row for each axon.
module nsc_crossbar_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 macro (
    .clk     (clk),
    .rd_out  (read_data),
    .we_in   (write_enable),
    .ce_in   (enable),
    .addr_in (address),
    .wd_in   (write_data)
  );

endmodule
