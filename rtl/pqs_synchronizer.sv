// Two-flop synchronizer
module pqs_synchronizer #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_q <= {2{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[0], data_in};
    end
  end

  assign data_out = stage_q[1];

endmodule
