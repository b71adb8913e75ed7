// Two-stage through bus from the camera backbone to the BEV decoder
module pqs_through_bus (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage_one_valid_q;
  logic [511:0] stage_one_data_q;
  logic         stage_two_valid_q;
  logic [511:0] stage_two_data_q;
  logic         stage_one_clock;
  logic         stage_two_clock;

  // Valid flops, never gated and never reset
  always_ff @(posedge clk) begin
    stage_one_valid_q <= in_valid;
    stage_two_valid_q <= stage_one_valid_q;
  end

  // Data stages, each gated by the valid entering it
  pqs_clock_gate u_stage_one_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clock (stage_one_clock)
  );

  always_ff @(posedge stage_one_clock) begin
    stage_one_data_q <= in_data;
  end

  pqs_clock_gate u_stage_two_gate (
    .clk         (clk),
    .enable      (stage_one_valid_q),
    .test_enable (test_enable),
    .gated_clock (stage_two_clock)
  );

  always_ff @(posedge stage_two_clock) begin
    stage_two_data_q <= stage_one_data_q;
  end

  assign out_valid = stage_two_valid_q;
  assign out_data  = stage_two_data_q;

endmodule
