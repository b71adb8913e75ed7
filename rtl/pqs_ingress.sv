// Query port: registers each accepted query for its queue write in the next cycle
module pqs_ingress (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        query_valid,
  output logic        query_ready,
  input  logic [95:0] query_data,
  input  logic        enable,

  output logic        write_valid,
  output logic [63:0] write_query,
  output logic [31:0] write_weights,
  input  logic        write_allowed
);

  logic        accept;
  logic        write_valid_q;
  logic [95:0] query_q;

  // write_allowed already looks one cycle ahead to the write, so ready is
  // not registered again here.
  assign query_ready = enable && write_allowed;
  assign accept      = query_valid && query_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      query_q <= query_data;
    end
  end

  assign write_valid   = write_valid_q;
  assign write_query   = query_q[63:0];
  assign write_weights = query_q[95:64];

endmodule
