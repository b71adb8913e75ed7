// Reset synchronizer, assertion and release both on clk
module pqs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage_q;

  // These two flops carry the reset itself, so they take none.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], reset_in_n};
  end

  assign reset_out_n = test_mode ? reset_in_n : stage_q[1];

endmodule
