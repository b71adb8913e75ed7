// Projection of one point into one camera: the three dot products, the depth
// reciprocal from a seed table and one Newton step, and the scaled image
// coordinates, all on two shared 18 x 18 multipliers. Every point follows the
// same 18-cycle schedule, stepped by a one-hot phase register. Multiplier 0
// takes eight dot-product terms in phases 2 to 9 and multiplier 1 the rest in
// phases 8 to 15, so a new point can start every eight cycles or later.
module pqs_projection (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [143:0] coefficients,
  input  logic         start,
  input  logic [47:0]  point,
  output logic         busy,
  output logic         done,
  output logic         view_ok,
  output logic [14:0]  u0,
  output logic [14:0]  v0,
  output logic [14:0]  d0
);

  localparam int LATENCY = 18;

  // Seed table
  function automatic logic [255:0][15:0] reciprocal_table();
    for (int index = 0; index < 256; index++) begin
      reciprocal_table[index] = 16'((64'd1 << 31) / (64'd32768 + 64'd128 * 64'(index) + 64'd64));
    end
  endfunction

  localparam logic [255:0][15:0] RECIPROCAL_SEED = reciprocal_table();

  // Carry-save adder: three rows in, sum and carry rows out
  function automatic logic [1:0][35:0] compress(input logic [35:0] first,
                                                 input logic [35:0] second,
                                                 input logic [35:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Multiplier 0 terms by operand phase: w, then v, then u
  localparam int FIRST_ROW    [1:8] = '{2, 2, 2, 1, 1, 0, 0, 0};
  localparam int FIRST_COLUMN [1:8] = '{0, 1, 2, 0, 1, 0, 1, 2};

  // Rows after each carry-save level, from nine Booth rows, the negation
  // bits and an addend
  localparam int ROW_COUNT [6] = '{11, 8, 6, 4, 3, 2};

  logic [LATENCY:1]      phase_q;

  logic                  point_clock;
  logic [47:0]           point_q;
  logic [2:0][17:0]      coordinate;
  logic [2:0][3:0][17:0] coefficient;
  logic [2:0][28:0]      offset;

  logic                  first_operand_clock;
  logic                  second_a_clock;
  logic                  second_b_clock;
  logic [17:0]           first_a_next;
  logic [17:0]           first_b_next;
  logic [17:0]           second_a_next;
  logic [17:0]           second_b_next;
  logic [17:0]           first_a_q;
  logic [17:0]           first_b_q;
  logic [17:0]           second_a_q;
  logic [17:0]           second_b_q;
  logic [1:0][17:0]      operand_a;
  logic [1:0][17:0]      operand_b;
  logic [1:0][35:0]      addend;
  logic [1:0]            stage_enable;
  logic [1:0][35:0]      sum;
  logic [1:0][35:0]      carry;

  logic                  product_clock;
  logic [35:0]           product_q;

  logic                  depth_clock;
  logic                  vertical_clock;
  logic                  horizontal_clock;
  logic [28:0]           depth_sum_q;
  logic [28:0]           vertical_sum_q;
  logic [28:0]           horizontal_sum_q;
  logic [28:0]           accumulate_base;
  logic [1:0][35:0]      accumulate_rows;
  logic [28:0]           accumulate;

  logic                  normalise_clock;
  logic [27:0]           normalise_step [6];
  logic [4:0]            leading_zeros;
  logic [15:0]           mantissa_q;
  logic [4:0]            leading_zeros_q;
  logic [15:0]           seed;

  logic [15:0]           correction;
  logic [15:0]           reciprocal;
  logic [4:0]            scale_shift;
  logic [28:0]           scaled_sum;
  logic                  scaled_ok;
  logic                  precision_clock;
  logic [2:0]            precision_q;
  logic [23:0]           coordinate_scaled;
  logic                  coordinate_ok;
  logic                  depth_ok;

  logic                  output_depth_clock;
  logic                  output_ok_clock;
  logic                  output_u_clock;
  logic                  output_v_clock;
  logic                  ok_next;
  logic                  view_ok_q;
  logic [14:0]           u0_q;
  logic [14:0]           v0_q;
  logic [14:0]           d0_q;

  // Phase register, one bit per cycle of the schedule
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[LATENCY-1:1], start};
    end
  end

  assign busy = |phase_q;
  assign done = phase_q[LATENCY];

  // The schedule holds only for starts at least eight cycles apart.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      start_spacing : assert (!(start && |phase_q[7:1]));
    end
  end

  // Point register
  pqs_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clock (point_clock)
  );

  always_ff @(posedge point_clock) begin
    point_q <= point;
  end

  // Operands widened to the multiplier
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      coordinate[axis] = {{2{point_q[16*axis+15]}}, point_q[16*axis +: 16]};
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        coefficient[row][column] = {{6{coefficients[12*(4*row+column)+11]}},
                                    coefficients[12*(4*row+column) +: 12]};
      end
      offset[row] = {{10{coefficients[12*(4*row+3)+11]}}, coefficients[12*(4*row+3) +: 12], 7'd0};
    end
  end

  // Multiplier 0 operands: one dot-product term per phase
  always_comb begin
    first_a_next = '0;
    first_b_next = '0;
    for (int step = 1; step <= 8; step++) begin
      first_a_next |= {18{phase_q[step]}} & coordinate[FIRST_COLUMN[step]];
      first_b_next |= {18{phase_q[step]}} & coefficient[FIRST_ROW[step]][FIRST_COLUMN[step]];
    end
  end

  pqs_clock_gate u_first_operand_gate (
    .clk         (clk),
    .enable      (|phase_q[8:1]),
    .test_enable (test_enable),
    .gated_clock (first_operand_clock)
  );

  always_ff @(posedge first_operand_clock) begin
    first_a_q <= first_a_next;
    first_b_q <= first_b_next;
  end

  // Multiplier 1 operands: M * T0 in phase 8, z * C[1][2] plus the partial
  // A_v in phase 9, t * T0 in phase 11, a * R in 14 and b * R in 15
  assign seed = RECIPROCAL_SEED[mantissa_q[14:7]];

  always_comb begin
    second_a_next = ({18{phase_q[7]}} & {2'd0, mantissa_q})
                  | ({18{phase_q[8]}} & coordinate[2])
                  | ({18{phase_q[10]}} & {2'd0, correction})
                  | ({18{phase_q[13] | phase_q[14]}} & {1'b0, scaled_sum[16:0]});
    second_b_next = ({18{phase_q[7] | phase_q[10]}} & {2'd0, seed})
                  | ({18{phase_q[8]}} & coefficient[1][2])
                  | ({18{phase_q[13]}} & {2'd0, reciprocal});
  end

  pqs_clock_gate u_second_a_gate (
    .clk         (clk),
    .enable      (phase_q[7] | phase_q[8] | phase_q[10] | phase_q[13] | phase_q[14]),
    .test_enable (test_enable),
    .gated_clock (second_a_clock)
  );

  // R stays in the b operand for both scalings.
  pqs_clock_gate u_second_b_gate (
    .clk         (clk),
    .enable      (phase_q[7] | phase_q[8] | phase_q[10] | phase_q[13]),
    .test_enable (test_enable),
    .gated_clock (second_b_clock)
  );

  always_ff @(posedge second_a_clock) begin
    second_a_q <= second_a_next;
  end

  always_ff @(posedge second_b_clock) begin
    second_b_q <= second_b_next;
  end

  // Multipliers: radix-4 Booth rows and a carry-save tree in the first stage.
  // Multiplier 0 leaves its sum and carry to the accumulate adder, and
  // multiplier 1 adds them into product_q in its second stage.
  assign operand_a = {second_a_q, first_a_q};
  assign operand_b = {second_b_q, first_b_q};
  assign addend[0] = '0;
  assign addend[1] = {36{phase_q[9]}} & {{7{vertical_sum_q[28]}}, vertical_sum_q};
  assign stage_enable[0] = |phase_q[9:2];
  assign stage_enable[1] = phase_q[8] | phase_q[9] | phase_q[11] | phase_q[14] | phase_q[15];

  for (genvar unit = 0; unit < 2; unit++) begin : gen_multiplier
    logic [18:0]  multiplier_bits;
    logic [35:0]  tree [6][11];
    logic         stage_clock;
    logic [35:0]  sum_q;
    logic [35:0]  carry_q;

    assign multiplier_bits = {operand_b[unit], 1'b0};

    always_comb begin
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic        negative;
      logic [18:0] magnitude;
      logic [18:0] row;

      for (int level = 0; level < 6; level++) begin
        for (int index = 0; index < 11; index++) begin
          tree[level][index] = '0;
        end
      end

      // Partial products, with the +1 of each negated row gathered in row 9
      for (int digit = 0; digit < 9; digit++) begin
        triplet   = multiplier_bits[2*digit +: 3];
        one       = triplet[1] ^ triplet[0];
        two       = (triplet == 3'b011) || (triplet == 3'b100);
        negative  = triplet[2] && !(triplet[1] && triplet[0]);
        magnitude = ({19{one}} & {operand_a[unit][17], operand_a[unit]})
                  | ({19{two}} & {operand_a[unit], 1'b0});
        row       = magnitude ^ {19{negative}};
        tree[0][digit] = {{17{row[18]}}, row} << (2 * digit);
        tree[0][9][2*digit] = negative;
      end
      tree[0][10] = addend[unit];

      for (int level = 0; level < 5; level++) begin
        for (int group = 0; group < ROW_COUNT[level] / 3; group++) begin
          {tree[level+1][2*group+1], tree[level+1][2*group]} =
            compress(tree[level][3*group], tree[level][3*group+1], tree[level][3*group+2]);
        end
        for (int index = 3 * (ROW_COUNT[level] / 3); index < ROW_COUNT[level]; index++) begin
          tree[level+1][index - ROW_COUNT[level] / 3] = tree[level][index];
        end
      end
    end

    pqs_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[unit]),
      .test_enable (test_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      sum_q   <= tree[5][0];
      carry_q <= tree[5][1];
    end

    assign sum[unit]   = sum_q;
    assign carry[unit] = carry_q;
  end

  pqs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase_q[9] | phase_q[10] | phase_q[12] | phase_q[15] | phase_q[16]),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_q <= sum[1] + carry[1];
  end

  // Dot products: w in phases 3 to 5, v in 6 and 7 (finished by multiplier 1
  // and loaded from its product in phase 11), u in 8 to 10
  always_comb begin
    accumulate_base = ({29{phase_q[3]}} & offset[2])
                    | ({29{phase_q[4] | phase_q[5]}} & depth_sum_q)
                    | ({29{phase_q[6]}} & offset[1])
                    | ({29{phase_q[7]}} & vertical_sum_q)
                    | ({29{phase_q[8]}} & offset[0])
                    | ({29{phase_q[9] | phase_q[10]}} & horizontal_sum_q);
    accumulate_rows = compress(sum[0], carry[0], 36'(accumulate_base));
    accumulate      = accumulate_rows[0][28:0] + accumulate_rows[1][28:0];
  end

  pqs_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (phase_q[3] | phase_q[4] | phase_q[5]),
    .test_enable (test_enable),
    .gated_clock (depth_clock)
  );

  pqs_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (phase_q[6] | phase_q[7] | phase_q[11]),
    .test_enable (test_enable),
    .gated_clock (vertical_clock)
  );

  pqs_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (phase_q[8] | phase_q[9] | phase_q[10]),
    .test_enable (test_enable),
    .gated_clock (horizontal_clock)
  );

  always_ff @(posedge depth_clock) begin
    depth_sum_q <= accumulate;
  end

  always_ff @(posedge vertical_clock) begin
    vertical_sum_q <= phase_q[11] ? product_q[28:0] : accumulate;
  end

  always_ff @(posedge horizontal_clock) begin
    horizontal_sum_q <= accumulate;
  end

  // Leading-one normalisation of W in phase 6
  always_comb begin
    normalise_step[0] = depth_sum_q[27:0];
    leading_zeros[4]  = normalise_step[0][27:12] == '0;
    normalise_step[1] = leading_zeros[4] ? normalise_step[0] << 16 : normalise_step[0];
    leading_zeros[3]  = normalise_step[1][27:20] == '0;
    normalise_step[2] = leading_zeros[3] ? normalise_step[1] << 8 : normalise_step[1];
    leading_zeros[2]  = normalise_step[2][27:24] == '0;
    normalise_step[3] = leading_zeros[2] ? normalise_step[2] << 4 : normalise_step[2];
    leading_zeros[1]  = normalise_step[3][27:26] == '0;
    normalise_step[4] = leading_zeros[1] ? normalise_step[3] << 2 : normalise_step[3];
    leading_zeros[0]  = !normalise_step[4][27];
    normalise_step[5] = leading_zeros[0] ? normalise_step[4] << 1 : normalise_step[4];
  end

  pqs_clock_gate u_normalise_gate (
    .clk         (clk),
    .enable      (phase_q[6]),
    .test_enable (test_enable),
    .gated_clock (normalise_clock)
  );

  always_ff @(posedge normalise_clock) begin
    mantissa_q      <= normalise_step[5][27:12];
    leading_zeros_q <= leading_zeros;
  end

  // Newton step: t = (2^32 - e) >> 16 in phase 10, R in phase 13
  // R takes no clamp at 65535, because (T0 * t) >> 15 is at most 65535 for
  // every mantissa from 2^15 to 2^16 - 1 (reached at M = 2^15).
  assign correction = ~product_q[31:16] + 16'(product_q[15:0] == '0);
  assign reciprocal = product_q[30:15];

  // With k = 27 - leading_zeros: s = max(0, k - 5) and p - 12 = min(5, k)
  assign scale_shift = leading_zeros_q <= 5'd22 ? 5'd22 - leading_zeros_q : 5'd0;

  pqs_clock_gate u_precision_gate (
    .clk         (clk),
    .enable      (phase_q[13]),
    .test_enable (test_enable),
    .gated_clock (precision_clock)
  );

  always_ff @(posedge precision_clock) begin
    precision_q <= leading_zeros_q <= 5'd22 ? 3'd5 : 3'(5'd27 - leading_zeros_q);
  end

  // a = A_u >> s in phase 13 and b = A_v >> s in phase 14, both in [0, 2^17)
  always_comb begin
    scaled_sum = $signed(phase_q[13] ? horizontal_sum_q : vertical_sum_q) >>> scale_shift;
    scaled_ok  = scaled_sum[28:17] == '0;
  end

  // u0 = (a * R) >> p in phase 16 and v0 = (b * R) >> p in phase 17
  always_comb begin
    coordinate_scaled = product_q[35:12] >> precision_q;
    coordinate_ok     = coordinate_scaled[23:15] == '0;
  end

  // A_w > 0 and d0 = A_w >> 7 below 2^15
  // A view whose u0, v0 or d0 does not fit in 15 bits is dropped here as
  // well, because no volume size can make it visible.
  assign depth_ok = (depth_sum_q[28:22] == '0) && (depth_sum_q[21:0] != '0);

  // Outputs, each loaded after the previous point's done
  pqs_clock_gate u_output_depth_gate (
    .clk         (clk),
    .enable      (phase_q[10]),
    .test_enable (test_enable),
    .gated_clock (output_depth_clock)
  );

  pqs_clock_gate u_output_ok_gate (
    .clk         (clk),
    .enable      (phase_q[10] | phase_q[13] | phase_q[14] | phase_q[16] | phase_q[17]),
    .test_enable (test_enable),
    .gated_clock (output_ok_clock)
  );

  pqs_clock_gate u_output_u_gate (
    .clk         (clk),
    .enable      (phase_q[16]),
    .test_enable (test_enable),
    .gated_clock (output_u_clock)
  );

  pqs_clock_gate u_output_v_gate (
    .clk         (clk),
    .enable      (phase_q[17]),
    .test_enable (test_enable),
    .gated_clock (output_v_clock)
  );

  assign ok_next = phase_q[10] ? depth_ok
                 : view_ok_q && (phase_q[13] || phase_q[14] ? scaled_ok : coordinate_ok);

  always_ff @(posedge output_depth_clock) begin
    d0_q <= depth_sum_q[21:7];
  end

  always_ff @(posedge output_ok_clock) begin
    view_ok_q <= ok_next;
  end

  always_ff @(posedge output_u_clock) begin
    u0_q <= coordinate_scaled[14:0];
  end

  always_ff @(posedge output_v_clock) begin
    v0_q <= coordinate_scaled[14:0];
  end

  assign view_ok = view_ok_q;
  assign u0      = u0_q;
  assign v0      = v0_q;
  assign d0      = d0_q;

endmodule
