// Channel lane LANE of LANES. It handles channels LANE, LANE + LANES, ... of
// every sample. On lane_load the feature registers take this lane's bytes of
// all eight corner words, and each op then runs one of those bytes through the
// x, y and z lerps, the weight product and the accumulate stage. On the
// query's last sample the accumulate stage sends the saturated sum of each
// channel to the result unit and restarts that accumulator from zero.
module pqs_lane #(
    parameter int LANES = 4,
    parameter int LANE  = 0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_enable,
    input  logic [7:0][63:0] corner_data,
    input  logic             lane_load,
    input  logic             lane_op_valid,
    input  logic [2:0]       lane_op_byte,
    input  logic [4:0]       lane_op_slot,
    input  logic [11:0]      lane_op_fraction,
    input  logic [7:0]       lane_op_weight,
    input  logic             lane_op_last,
    output logic             result_write,
    output logic [4:0]       result_slot,
    output logic [15:0]      result_value
);

  localparam int BYTES     = 8 / LANES;
  localparam int SLOTS     = 32 / LANES;
  localparam int BYTE_BITS = (LANES == 2) ? 2 : 1;
  localparam int SLOT_BITS = (LANES == 2) ? 4 : (LANES == 4) ? 3 : 2;

  // a + (((b - a) * f + 8) >> 4), which always lies between a and b. We
  // use 16 a + (b - a) f = a + sum of 2^k (f[k] ? b : a), so that synthesis
  // sees one sum of five terms and builds a carry-save tree with a single
  // carry chain, instead of a subtract, a multiply and an add in series.
  function automatic logic signed [7:0] lerp(input logic signed [7:0] low,
                                             input logic signed [7:0] high,
                                             input logic [3:0]        fraction);
    // The sum lies in [-2048, 2047], so twelve bits hold it exactly.
    logic signed [11:0] pick [4];
    logic signed [11:0] sum;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      pick[bit_index] = fraction[bit_index] ? 12'(high) : 12'(low);
    end
    sum = 12'(low) + pick[0] + (pick[1] <<< 1) + (pick[2] <<< 2) + (pick[3] <<< 3) + 12'sd8;
    return sum[11:4];
  endfunction

  // feature registers
  logic                          feature_clock;
  logic [7:0][BYTES-1:0][7:0]    feature_q;
  logic [7:0][BYTES-1:0][7:0]    feature_next;

  for (genvar corner = 0; corner < 8; corner++) begin : gen_feature
    for (genvar index = 0; index < BYTES; index++) begin : gen_byte
      assign feature_next[corner][index] = corner_data[corner][8 * (LANE + LANES * index) + 7 : 8 * (LANE + LANES * index)];
    end
  end

  pqs_clock_gate u_feature_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (test_enable),
      .gated_clock (feature_clock)
  );

  always_ff @(posedge feature_clock) begin
    feature_q <= feature_next;
  end

  // byte select and x lerps
  logic signed [7:0] corner_feature [8];
  logic [3:0][7:0]   lerp_x_next;

  for (genvar corner = 0; corner < 8; corner++) begin : gen_corner
    if (BYTES == 1) begin : gen_single_byte
      assign corner_feature[corner] = feature_q[corner][0];
    end else begin : gen_byte_select
      assign corner_feature[corner] = feature_q[corner][lane_op_byte[BYTE_BITS-1:0]];
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : gen_lerp_x
    assign lerp_x_next[pair] = lerp(corner_feature[2 * pair], corner_feature[2 * pair + 1], lane_op_fraction[3:0]);
  end

  logic                 lerp_x_clock;
  logic                 lerp_x_valid_q;
  logic [3:0][7:0]      lerp_x_q;
  logic [7:0]           lerp_x_fraction_q;
  logic [7:0]           lerp_x_weight_q;
  logic [SLOT_BITS-1:0] lerp_x_slot_q;
  logic                 lerp_x_last_q;

  pqs_clock_gate u_lerp_x_gate (
      .clk         (clk),
      .enable      (lane_op_valid),
      .test_enable (test_enable),
      .gated_clock (lerp_x_clock)
  );

  always_ff @(posedge lerp_x_clock) begin
    lerp_x_q          <= lerp_x_next;
    lerp_x_fraction_q <= lane_op_fraction[11:4];
    lerp_x_weight_q   <= lane_op_weight;
    lerp_x_slot_q     <= lane_op_slot[SLOT_BITS-1:0];
    lerp_x_last_q     <= lane_op_last;
  end

  // y lerps
  logic [1:0][7:0]      lerp_y_next;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_lerp_y
    assign lerp_y_next[pair] = lerp(lerp_x_q[2 * pair], lerp_x_q[2 * pair + 1], lerp_x_fraction_q[3:0]);
  end

  logic                 lerp_y_clock;
  logic                 lerp_y_valid_q;
  logic [1:0][7:0]      lerp_y_q;
  logic [3:0]           lerp_y_fraction_q;
  logic [7:0]           lerp_y_weight_q;
  logic [SLOT_BITS-1:0] lerp_y_slot_q;
  logic                 lerp_y_last_q;

  pqs_clock_gate u_lerp_y_gate (
      .clk         (clk),
      .enable      (lerp_x_valid_q),
      .test_enable (test_enable),
      .gated_clock (lerp_y_clock)
  );

  always_ff @(posedge lerp_y_clock) begin
    lerp_y_q          <= lerp_y_next;
    lerp_y_fraction_q <= lerp_x_fraction_q[7:4];
    lerp_y_weight_q   <= lerp_x_weight_q;
    lerp_y_slot_q     <= lerp_x_slot_q;
    lerp_y_last_q     <= lerp_x_last_q;
  end

  // z lerp
  logic                 lerp_z_clock;
  logic                 lerp_z_valid_q;
  logic signed [7:0]    lerp_z_q;
  logic [7:0]           lerp_z_weight_q;
  logic [SLOT_BITS-1:0] lerp_z_slot_q;
  logic                 lerp_z_last_q;

  pqs_clock_gate u_lerp_z_gate (
      .clk         (clk),
      .enable      (lerp_y_valid_q),
      .test_enable (test_enable),
      .gated_clock (lerp_z_clock)
  );

  always_ff @(posedge lerp_z_clock) begin
    lerp_z_q        <= lerp(lerp_y_q[0], lerp_y_q[1], lerp_y_fraction_q);
    lerp_z_weight_q <= lerp_y_weight_q;
    lerp_z_slot_q   <= lerp_y_slot_q;
    lerp_z_last_q   <= lerp_y_last_q;
  end

  // weight product, INT8 by unsigned 8 bits, and the accumulator read
  logic signed [8:0]      weight_signed;
  logic signed [16:0]     product_next;
  logic [SLOTS-1:0][23:0] accumulator_q;

  always_comb begin
    weight_signed = {1'b0, lerp_z_weight_q};
    product_next  = lerp_z_q * weight_signed;
  end

  logic                 product_clock;
  logic                 product_valid_q;
  logic signed [15:0]   product_q;
  logic [SLOT_BITS-1:0] product_slot_q;
  logic                 product_last_q;
  logic [23:0]          accumulator_read_q;

  pqs_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (lerp_z_valid_q),
      .test_enable (test_enable),
      .gated_clock (product_clock)
  );

  // The accumulator is read a cycle ahead, beside the multiplier, to keep the
  // slot multiplexer out of the accumulate stage. This needs two ops on one
  // slot to be at least two cycles apart, and they are a whole sample apart
  // (32/LANES cycles or more).
  always_ff @(posedge product_clock) begin
    product_q          <= product_next[15:0];
    product_slot_q     <= lerp_z_slot_q;
    product_last_q     <= lerp_z_last_q;
    accumulator_read_q <= accumulator_q[lerp_z_slot_q];
  end

  // accumulate and saturate
  logic signed [23:0] accumulated;
  logic [15:0]        saturated;

  assign accumulated = signed'(accumulator_read_q) + 24'(product_q);

  assign saturated = (!accumulated[23] && (accumulated[22:15] != 8'h00)) ? 16'h7fff
                   : (accumulated[23] && (accumulated[22:15] != 8'hff))  ? 16'h8000
                   : accumulated[15:0];

  // The accumulator gate also opens during reset, because the accumulators
  // are state and take the synchronous reset through the gated clock.
  logic accumulator_clock;

  pqs_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (product_valid_q | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (!reset_n) begin
      accumulator_q <= '0;
    end else begin
      accumulator_q[product_slot_q] <= product_last_q ? 24'd0 : accumulated;
    end
  end

  // result write
  logic                 result_clock;
  logic                 result_write_q;
  logic [SLOT_BITS-1:0] result_slot_q;
  logic [15:0]          result_value_q;

  pqs_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (product_valid_q & product_last_q),
      .test_enable (test_enable),
      .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_slot_q  <= product_slot_q;
    result_value_q <= saturated;
  end

  // stage valids, on the free-running clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lerp_x_valid_q  <= 1'b0;
      lerp_y_valid_q  <= 1'b0;
      lerp_z_valid_q  <= 1'b0;
      product_valid_q <= 1'b0;
      result_write_q  <= 1'b0;
    end else begin
      lerp_x_valid_q  <= lane_op_valid;
      lerp_y_valid_q  <= lerp_x_valid_q;
      lerp_z_valid_q  <= lerp_y_valid_q;
      product_valid_q <= lerp_z_valid_q;
      result_write_q  <= product_valid_q & product_last_q;
    end
  end

  assign result_write = result_write_q;
  assign result_slot  = 5'(result_slot_q);
  assign result_value = result_value_q;

endmodule
