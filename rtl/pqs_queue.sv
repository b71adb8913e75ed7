// Query queue over the query and weight SRAMs. A read requested in cycle T
// uses its SRAM in cycle T+1. Weight data returns straight from the SRAM in
// T+2, while the point is registered here and leaves in T+3, so that the six
// projections load it from a flop, and it holds until the next point read
// returns. The ingress writes both SRAMs at the tail in the cycle after it
// accepts a query, so write_allowed is low while a read request is up and
// when that write could overfill the queue.
module pqs_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_valid,
  input  logic [63:0] write_query,
  input  logic [31:0] write_weights,
  output logic        write_allowed,

  output logic        point_available,
  input  logic        point_request,
  output logic        point_valid,
  output logic [63:0] point_data,

  input  logic        weight_request,
  output logic        weight_valid,
  output logic [31:0] weight_data,

  input  logic        query_release,
  output logic        empty
);

  logic [8:0]  tail_q;
  logic [8:0]  lookahead_q;
  logic [7:0]  weight_pointer_q;
  logic [8:0]  head_q;
  logic [8:0]  tail_next;
  logic [8:0]  lookahead_next;
  logic [8:0]  head_next;
  logic [8:0]  occupancy_next;
  logic        full_q;
  logic        nearly_full_q;
  logic        point_available_q;

  logic        point_read_q;
  logic        point_return_q;
  logic        point_valid_q;
  logic [7:0]  point_address_q;
  logic [63:0] point_read_data;
  logic [63:0] point_data_q;
  logic        weight_read_q;
  logic        weight_valid_q;
  logic [7:0]  weight_address_q;

  // Pointers
  // The weight pointer never meets another pointer in a compare, so it has
  // no wrap bit.
  assign tail_next      = tail_q + 9'(write_valid);
  assign lookahead_next = lookahead_q + 9'(point_request);
  assign head_next      = head_q + 9'(query_release);
  assign occupancy_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q            <= '0;
      lookahead_q       <= '0;
      weight_pointer_q  <= '0;
      head_q            <= '0;
      full_q            <= 1'b0;
      nearly_full_q     <= 1'b0;
      point_available_q <= 1'b0;
    end else begin
      tail_q            <= tail_next;
      lookahead_q       <= lookahead_next;
      head_q            <= head_next;
      full_q            <= occupancy_next == 9'd256;
      nearly_full_q     <= occupancy_next == 9'd255;
      point_available_q <= lookahead_next != tail_next;
      if (weight_request) begin
        weight_pointer_q <= weight_pointer_q + 8'd1;
      end
    end
  end

  assign write_allowed   = !point_request && !weight_request
                        && !full_q && !(nearly_full_q && write_valid);
  // A query that the ingress has accepted but not yet written keeps the
  // queue from reading as empty.
  assign point_available = point_available_q;
  assign empty           = tail_q == head_q && !write_valid;

  // Read requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_read_q   <= 1'b0;
      point_return_q <= 1'b0;
      point_valid_q  <= 1'b0;
      weight_read_q  <= 1'b0;
      weight_valid_q <= 1'b0;
    end else begin
      point_read_q   <= point_request;
      point_return_q <= point_read_q;
      point_valid_q  <= point_return_q;
      weight_read_q  <= weight_request;
      weight_valid_q <= weight_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (point_request) begin
      point_address_q <= lookahead_q[7:0];
    end
    if (weight_request) begin
      weight_address_q <= weight_pointer_q;
    end
  end

  // One port per SRAM
  always_ff @(posedge clk) begin
    if (reset_n) begin
      read_wins : assert (!(write_valid && (point_read_q || weight_read_q)));
    end
  end

  // SRAMs, both written at the tail in the same cycle
  pqs_sram_256x64 u_query_sram (
    .clk          (clk),
    .chip_enable  (point_read_q || write_valid),
    .write_enable (!point_read_q),
    .address      (point_read_q ? point_address_q : tail_q[7:0]),
    .write_data   (write_query),
    .read_data    (point_read_data)
  );

  // Point register
  always_ff @(posedge clk) begin
    if (point_return_q) begin
      point_data_q <= point_read_data;
    end
  end

  pqs_sram_256x32 u_weight_sram (
    .clk          (clk),
    .chip_enable  (weight_read_q || write_valid),
    .write_enable (!weight_read_q),
    .address      (weight_read_q ? weight_address_q : tail_q[7:0]),
    .write_data   (write_weights),
    .read_data    (weight_data)
  );

  assign point_valid  = point_valid_q;
  assign point_data   = point_data_q;
  assign weight_valid = weight_valid_q;

endmodule
