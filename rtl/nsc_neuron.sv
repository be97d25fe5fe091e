// One neuron of a tile with its fields, addend stage and membrane.
module nsc_neuron
  import nsc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,
  input  logic [1:0]                         axon_type,
  input  logic                               load,            // addend wanted at the next edge
  input  logic                               sweep,           // leak in place of a weight
  input  logic                               write,           // field write to this neuron
  input  logic [2:0]                         field,
  input  logic [MEMBRANE_BITS-1:0]           write_value,     // zero during reset after its first cycle
  input  logic                               write_minimum,   // write_value is the lowest value
  output logic                               fired,
  output logic [3:0][WEIGHT_BITS-1:0]        weight,
  output logic [WEIGHT_BITS-1:0]             leak,
  output logic signed [MEMBRANE_BITS-1:0]    threshold,
  output logic signed [MEMBRANE_BITS-1:0]    membrane
);

  // FIELDS
  logic threshold_minimum;

  for (genvar i = 0; i < 4; i++) begin : g_weight
    logic [WEIGHT_BITS-1:0] value;
    logic                   weight_enable;
    logic                   weight_clk;

    assign weight_enable = rst | write & field == FIELD_WEIGHT0 + 3'(i);

    nsc_clock_gate weight_gate (
      .clk         (clk),
      .enable      (weight_enable),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      value <= write_value[WEIGHT_BITS-1:0];
    end

    assign weight[i] = value;
  end

  logic leak_enable;
  logic leak_clk;

  assign leak_enable = rst | write & field == FIELD_LEAK;

  nsc_clock_gate leak_gate (
    .clk         (clk),
    .enable      (leak_enable),
    .test_enable (test_enable),
    .gated_clk   (leak_clk)
  );

  always_ff @(posedge leak_clk) begin
    leak <= write_value[WEIGHT_BITS-1:0];
  end

  // The lowest threshold is reached by every saturated sum, which the wide
  // compare below cannot see, so it is flagged when the threshold is written.
  logic threshold_enable;
  logic threshold_clk;

  assign threshold_enable = rst | write & field == FIELD_THRESHOLD;

  nsc_clock_gate threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold         <= write_value;
    threshold_minimum <= write_minimum;
  end

  // ADDEND STAGE
  logic signed [WEIGHT_BITS-1:0] addend;
  logic                          sweeping;
  logic                          update;
  logic                          addend_enable;
  logic                          addend_clk;

  assign addend_enable = rst | load;

  nsc_clock_gate addend_gate (
    .clk         (clk),
    .enable      (addend_enable),
    .test_enable (test_enable),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend   <= sweep ? leak : weight[axon_type];
    sweeping <= sweep;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= load;
    end
  end

  // MEMBRANE
  // The threshold compare takes membrane + addend - threshold at full width
  // beside the add instead of waiting for the saturated sum, so the sweep
  // loop holds one carry chain and the load select.
  logic signed [MEMBRANE_BITS:0]   sum;
  logic signed [MEMBRANE_BITS+1:0] margin;
  logic [MEMBRANE_BITS-1:0]        saturated;
  logic                            overflow;
  logic                            reached;
  logic                            clear;
  logic                            membrane_enable;
  logic                            membrane_clk;

  assign sum       = (MEMBRANE_BITS+1)'(membrane) + (MEMBRANE_BITS+1)'(addend);
  assign margin    = (MEMBRANE_BITS+2)'(membrane) + (MEMBRANE_BITS+2)'(addend) - (MEMBRANE_BITS+2)'(threshold);
  assign overflow  = sum[MEMBRANE_BITS] != sum[MEMBRANE_BITS-1];
  assign saturated = overflow ? {sum[MEMBRANE_BITS], {(MEMBRANE_BITS-1){~sum[MEMBRANE_BITS]}}} : sum[MEMBRANE_BITS-1:0];
  assign reached   = ~margin[MEMBRANE_BITS+1] | threshold_minimum;
  assign clear     = rst | sweeping & reached;
  assign fired     = update & sweeping & reached;

  assign membrane_enable = rst | update;

  nsc_clock_gate membrane_gate (
    .clk         (clk),
    .enable      (membrane_enable),
    .test_enable (test_enable),
    .gated_clk   (membrane_clk)
  );

  always_ff @(posedge membrane_clk) begin
    if (clear) begin
      membrane <= '0;
    end else begin
      membrane <= saturated;
    end
  end

endmodule
