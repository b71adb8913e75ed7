// Channel lane LANE of LANES. It handles channels LANE, LANE + LANES, ... of
// every sample. On lane_load the feature registers take this lane's bytes of
// all eight corner words. Each op then picks one byte of every corner into
// the operand registers, beside its own copy of the op's controls, and runs
// them through the x, y and z lerps, the weight product, the accumulator sum
// and the accumulator write. On the query's last sample the sum of each
// channel goes to the result unit, saturated, and the accumulator restarts
// from zero.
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
  logic                       feature_clock;
  logic [7:0][BYTES-1:0][7:0] feature_q;
  logic [7:0][BYTES-1:0][7:0] feature_next;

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

  // byte select into the operand registers
  logic [7:0][7:0] feature_byte_next;

  for (genvar corner = 0; corner < 8; corner++) begin : gen_corner
    if (BYTES == 1) begin : gen_single_byte
      assign feature_byte_next[corner] = feature_q[corner][0];
    end else begin : gen_byte_select
      assign feature_byte_next[corner] = feature_q[corner][lane_op_byte[BYTE_BITS-1:0]];
    end
  end

  logic                 operand_clock;
  logic                 operand_valid_q;
  logic [7:0][7:0]      feature_byte_q;
  logic [11:0]          operand_fraction_q;
  logic [7:0]           operand_weight_q;
  logic [SLOT_BITS-1:0] operand_slot_q;
  logic                 operand_last_q;

  pqs_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (lane_op_valid),
      .test_enable (test_enable),
      .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    feature_byte_q     <= feature_byte_next;
    operand_fraction_q <= lane_op_fraction;
    operand_weight_q   <= lane_op_weight;
    operand_slot_q     <= lane_op_slot[SLOT_BITS-1:0];
    operand_last_q     <= lane_op_last;
  end

  // x lerps
  logic                 lerp_x_clock;
  logic                 lerp_x_valid_q;
  logic [3:0][7:0]      lerp_x_q;
  logic [7:0]           lerp_x_fraction_q;
  logic [7:0]           lerp_x_weight_q;
  logic [SLOT_BITS-1:0] lerp_x_slot_q;
  logic                 lerp_x_last_q;

  pqs_clock_gate u_lerp_x_gate (
      .clk         (clk),
      .enable      (operand_valid_q),
      .test_enable (test_enable),
      .gated_clock (lerp_x_clock)
  );

  always_ff @(posedge lerp_x_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      lerp_x_q[pair] <= lerp(feature_byte_q[2 * pair], feature_byte_q[2 * pair + 1], operand_fraction_q[3:0]);
    end
    lerp_x_fraction_q <= operand_fraction_q[11:4];
    lerp_x_weight_q   <= operand_weight_q;
    lerp_x_slot_q     <= operand_slot_q;
    lerp_x_last_q     <= operand_last_q;
  end

  // y lerps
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
    for (int pair = 0; pair < 2; pair++) begin
      lerp_y_q[pair] <= lerp(lerp_x_q[2 * pair], lerp_x_q[2 * pair + 1], lerp_x_fraction_q[3:0]);
    end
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

  // The accumulator is read two cycles before it is written back. Two ops on
  // one slot are a whole sample apart (32/LANES cycles, at least four), so the
  // read never misses a write still in flight.
  always_ff @(posedge product_clock) begin
    product_q          <= product_next[15:0];
    product_slot_q     <= lerp_z_slot_q;
    product_last_q     <= lerp_z_last_q;
    accumulator_read_q <= accumulator_q[lerp_z_slot_q];
  end

  // accumulator sum
  logic                 sum_clock;
  logic                 sum_valid_q;
  logic [23:0]          accumulator_sum_q;
  logic [SLOT_BITS-1:0] sum_slot_q;
  logic                 sum_last_q;

  pqs_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (product_valid_q),
      .test_enable (test_enable),
      .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    accumulator_sum_q <= accumulator_read_q + 24'(product_q);
    sum_slot_q        <= product_slot_q;
    sum_last_q        <= product_last_q;
  end

  // accumulator write
  // The accumulator gate also opens during reset, because the accumulators
  // are state and take the synchronous reset through the gated clock.
  logic accumulator_clock;

  pqs_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (sum_valid_q | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (!reset_n) begin
      accumulator_q <= '0;
    end else begin
      accumulator_q[sum_slot_q] <= sum_last_q ? 24'd0 : accumulator_sum_q;
    end
  end

  // saturation and result write
  logic [15:0] saturated;

  assign saturated = (!accumulator_sum_q[23] && (accumulator_sum_q[22:15] != 8'h00)) ? 16'h7fff
                   : (accumulator_sum_q[23] && (accumulator_sum_q[22:15] != 8'hff))  ? 16'h8000
                   : accumulator_sum_q[15:0];

  logic                 result_clock;
  logic                 result_write_q;
  logic [SLOT_BITS-1:0] result_slot_q;
  logic [15:0]          result_value_q;

  pqs_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (sum_valid_q & sum_last_q),
      .test_enable (test_enable),
      .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_slot_q  <= sum_slot_q;
    result_value_q <= saturated;
  end

  // stage valids, on the free-running clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
      lerp_x_valid_q  <= 1'b0;
      lerp_y_valid_q  <= 1'b0;
      lerp_z_valid_q  <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
      result_write_q  <= 1'b0;
    end else begin
      operand_valid_q <= lane_op_valid;
      lerp_x_valid_q  <= operand_valid_q;
      lerp_y_valid_q  <= lerp_x_valid_q;
      lerp_z_valid_q  <= lerp_y_valid_q;
      product_valid_q <= lerp_z_valid_q;
      sum_valid_q     <= product_valid_q;
      result_write_q  <= sum_valid_q & sum_last_q;
    end
  end

  assign result_write = result_write_q;
  assign result_slot  = 5'(result_slot_q);
  assign result_value = result_value_q;

endmodule
