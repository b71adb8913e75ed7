// Projection of one point into one camera: the three dot products, the depth
// reciprocal from a seed table and one Newton step, and the scaled image
// coordinates, all 13 products on one 18 x 18 multiplier. Every point follows
// the same 20-cycle schedule, stepped by a one-hot phase register, and a new
// point can start every 16 cycles or later. The multiplier's second stage can
// add the product register back in, so a dot product runs up in place, and
// every select and clock-gate enable comes from a flop loaded one cycle ahead.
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

  localparam int LATENCY = 20;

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

  // Dot-product terms in load order: w, then v, then u
  localparam int TERM_PHASE  [9] = '{2, 3, 4, 5, 6, 7, 8, 10, 11};
  localparam int TERM_ROW    [9] = '{2, 2, 2, 1, 1, 1, 0, 0, 0};
  localparam int TERM_COLUMN [9] = '{0, 1, 2, 0, 1, 2, 0, 1, 2};

  // Rows after each carry-save level, from nine Booth rows, the negation
  // bits and an addend
  localparam int ROW_COUNT [6] = '{11, 8, 6, 4, 3, 2};

  logic [LATENCY:1]      phase_q;
  logic [LATENCY:1]      phase_next;

  logic                  operand_a_enable_q;
  logic                  operand_b_enable_q;
  logic [2:0]            axis_select_q;
  logic                  seed_load_q;
  logic                  scaled_load_q;
  logic                  first_stage_enable_q;
  logic [2:0]            offset_select_q;
  logic                  second_stage_enable_q;
  logic                  accumulate_continue_q;
  logic                  view_update_q;

  logic                  point_clock;
  logic [47:0]           point_q;
  logic [2:0][17:0]      coordinate;
  logic [2:0][3:0][17:0] coefficient;
  logic [2:0][28:0]      offset;

  logic                  operand_a_clock;
  logic                  operand_b_clock;
  logic [17:0]           operand_a_next;
  logic [17:0]           operand_b_next;
  logic [17:0]           operand_a_q;
  logic [17:0]           operand_b_q;

  logic [28:0]           offset_next;
  logic [35:0]           addend;
  logic [18:0]           multiplier_bits;
  logic [35:0]           tree [6][11];
  logic                  first_stage_clock;
  logic [35:0]           sum_q;
  logic [35:0]           carry_q;

  logic [1:0][35:0]      product_rows;
  logic [32:0]           product_next;
  logic                  product_clock;
  logic [32:0]           product_q;

  logic                  depth_clock;
  logic                  vertical_clock;
  logic                  horizontal_clock;
  logic [28:0]           depth_sum_q;
  logic [28:0]           vertical_sum_q;
  logic [28:0]           horizontal_sum_q;

  logic                  normalise_clock;
  logic [31:0]           normalise_source;
  logic [1:0]            zero_sixteen;
  logic [3:0]            zero_eight;
  logic [7:0]            zero_four;
  logic [15:0]           zero_two;
  logic [4:0]            leading_zeros;
  logic [27:0]           normalised;
  logic [15:0]           mantissa_q;
  logic [4:0]            leading_zeros_q;
  logic                  seed_clock;
  logic [15:0]           seed_q;
  logic [4:0]            scale_shift_q;

  logic                  low_zero_q;
  logic [15:0]           reciprocal;
  logic [28:0]           scaled_source;
  logic [28:0]           scaled_sum;
  logic                  scaled_ok;
  logic [20:0]           coordinate_scaled;
  logic                  coordinate_ok;
  logic                  depth_ok;

  logic                  late_clock;
  logic [2:0]            precision_q;
  logic                  output_u_clock;
  logic                  output_v_clock;
  logic                  view_ok_q;
  logic [14:0]           u0_q;
  logic [14:0]           v0_q;
  logic [14:0]           d0_q;

  // Phase register, one bit per cycle of the schedule
  // The six units run in lockstep, so synthesis would merge their identical
  // phase and control flops into one set that drives all six across the
  // block. keep holds one set in each unit.
  assign phase_next = {phase_q[LATENCY-1:1], start};

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_next;
    end
  end

  assign busy = |phase_q;
  assign done = phase_q[LATENCY];

  // The schedule holds only for starts at least 16 cycles apart.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      start_spacing : assert (!(start && |phase_q[15:1]));
    end
  end

  // Controls, each valid in the phases named
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_a_enable_q    <= 1'b0;
      operand_b_enable_q    <= 1'b0;
      axis_select_q         <= '0;
      seed_load_q           <= 1'b0;
      scaled_load_q         <= 1'b0;
      first_stage_enable_q  <= 1'b0;
      offset_select_q       <= '0;
      second_stage_enable_q <= 1'b0;
      accumulate_continue_q <= 1'b0;
      view_update_q         <= 1'b0;
    end else begin
      operand_a_enable_q    <= |phase_next[12:2] | phase_next[15] | phase_next[16];
      operand_b_enable_q    <= |phase_next[12:2] | phase_next[15];
      axis_select_q[0]      <= phase_next[2] | phase_next[5] | phase_next[8];
      axis_select_q[1]      <= phase_next[3] | phase_next[6] | phase_next[10];
      axis_select_q[2]      <= phase_next[4] | phase_next[7] | phase_next[11];
      seed_load_q           <= phase_next[9] | phase_next[12];
      scaled_load_q         <= phase_next[15] | phase_next[16];
      first_stage_enable_q  <= |phase_next[13:3] | phase_next[16] | phase_next[17];
      offset_select_q       <= {phase_next[3], phase_next[6], phase_next[9]};
      second_stage_enable_q <= |phase_next[14:4] | phase_next[17] | phase_next[18];
      accumulate_continue_q <= phase_next[5] | phase_next[6] | phase_next[8] | phase_next[9]
                             | phase_next[13];
      view_update_q         <= phase_next[15] | phase_next[16] | phase_next[18] | phase_next[19];
    end
  end

  // Point register
  // The queue holds the point until its next read returns, so it is taken in
  // phase 1 under a gate enabled from a local flop.
  pqs_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (phase_q[1]),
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

  // Operand selection
  // Dot-product terms in phases 2 to 8, 10 and 11, M * T0 in 9, t * T0 in 12,
  // a * R in 15 and b * R in 16. R stays in the b operand for both scalings.
  // t = ~e[31:16] + (e[15:0] == 0) is never formed. We multiply ~e[31:16] by
  // T0 and add T0 as the addend when e[15:0] was zero, to keep an incrementer
  // out of the operand path.
  assign reciprocal = product_q[30:15];

  always_ff @(posedge clk) begin
    low_zero_q <= product_q[15:0] == '0;
  end

  // a = A_u >> s in phase 15 and b = A_v >> s in phase 16
  always_comb begin
    scaled_source = phase_q[15] ? horizontal_sum_q : vertical_sum_q;
    scaled_sum    = $signed(scaled_source) >>> scale_shift_q;
    scaled_ok     = scaled_sum[28:17] == '0;
  end

  always_comb begin
    operand_a_next = ({18{phase_q[9]}} & {2'd0, mantissa_q})
                   | ({18{phase_q[12]}} & {2'd0, ~product_q[31:16]})
                   | ({18{scaled_load_q}} & {1'b0, scaled_sum[16:0]});
    for (int axis = 0; axis < 3; axis++) begin
      operand_a_next |= {18{axis_select_q[axis]}} & coordinate[axis];
    end
    operand_b_next = ({18{seed_load_q}} & {2'd0, seed_q})
                   | ({18{phase_q[15]}} & {2'd0, reciprocal});
    for (int term = 0; term < 9; term++) begin
      operand_b_next |= {18{phase_q[TERM_PHASE[term]]}}
                      & coefficient[TERM_ROW[term]][TERM_COLUMN[term]];
    end
  end

  pqs_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (operand_a_enable_q),
    .test_enable (test_enable),
    .gated_clock (operand_a_clock)
  );

  pqs_clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (operand_b_enable_q),
    .test_enable (test_enable),
    .gated_clock (operand_b_clock)
  );

  always_ff @(posedge operand_a_clock) begin
    operand_a_q <= operand_a_next;
  end

  always_ff @(posedge operand_b_clock) begin
    operand_b_q <= operand_b_next;
  end

  // Stage-1 addend
  // A row's offset enters with the row's first term, so the coefficients
  // meet the unit only at the multiplier inputs. The partial u of phase 10 is
  // in product_q only in phase 11, because e takes the register next, so it
  // joins y * C[0][1] here rather than in stage 2.
  always_comb begin
    offset_next = ({29{offset_select_q[2]}} & offset[2])
                | ({29{offset_select_q[1]}} & offset[1])
                | ({29{offset_select_q[0]}} & offset[0]);
    addend      = {{7{offset_next[28]}}, offset_next}
                | ({36{phase_q[11]}} & {{7{product_q[28]}}, product_q[28:0]})
                | ({36{phase_q[13] && low_zero_q}} & {20'd0, seed_q});
  end

  // Stage 1: radix-4 Booth rows and a carry-save tree
  assign multiplier_bits = {operand_b_q, 1'b0};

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
      magnitude = ({19{one}} & {operand_a_q[17], operand_a_q})
                | ({19{two}} & {operand_a_q, 1'b0});
      row       = magnitude ^ {19{negative}};
      tree[0][digit] = {{17{row[18]}}, row} << (2 * digit);
      tree[0][9][2*digit] = negative;
    end
    tree[0][10] = addend;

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

  pqs_clock_gate u_first_stage_gate (
    .clk         (clk),
    .enable      (first_stage_enable_q),
    .test_enable (test_enable),
    .gated_clock (first_stage_clock)
  );

  always_ff @(posedge first_stage_clock) begin
    sum_q   <= tree[5][0];
    carry_q <= tree[5][1];
  end

  // Stage 2: sum, carry and the running product
  // The running sum is added from a row's second term on. a * R stays below
  // 2^33 whenever a is in range, so 33 bits of the product are enough for
  // every use.
  always_comb begin
    product_rows = compress(sum_q, carry_q, 36'({33{accumulate_continue_q}} & product_q));
    product_next = product_rows[0][32:0] + product_rows[1][32:0];
  end

  pqs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (second_stage_enable_q),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_q <= product_next;
  end

  // Dot products: w in phase 6, v in 9 and u in 13
  pqs_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (phase_q[6]),
    .test_enable (test_enable),
    .gated_clock (depth_clock)
  );

  pqs_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (phase_q[9]),
    .test_enable (test_enable),
    .gated_clock (vertical_clock)
  );

  pqs_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (phase_q[13]),
    .test_enable (test_enable),
    .gated_clock (horizontal_clock)
  );

  always_ff @(posedge depth_clock) begin
    depth_sum_q <= product_next[28:0];
  end

  always_ff @(posedge vertical_clock) begin
    vertical_sum_q <= product_next[28:0];
  end

  always_ff @(posedge horizontal_clock) begin
    horizontal_sum_q <= product_next[28:0];
  end

  // Leading-one normalisation of W in phase 7
  // The zero flags of every aligned field are formed in parallel, and each
  // count bit picks its field by the bits above it, so the count does not
  // wait for a shift. W = 0 gives any count, since that view is dropped.
  always_comb begin
    normalise_source = {depth_sum_q[27:0], 4'd0};
    for (int field = 0; field < 16; field++) begin
      zero_two[field] = normalise_source[2*field +: 2] == '0;
    end
    for (int field = 0; field < 8; field++) begin
      zero_four[field] = normalise_source[4*field +: 4] == '0;
    end
    for (int field = 0; field < 4; field++) begin
      zero_eight[field] = normalise_source[8*field +: 8] == '0;
    end
    for (int field = 0; field < 2; field++) begin
      zero_sixteen[field] = normalise_source[16*field +: 16] == '0;
    end
    leading_zeros[4] = zero_sixteen[1];
    leading_zeros[3] = zero_eight[{~leading_zeros[4], 1'b1}];
    leading_zeros[2] = zero_four[{~leading_zeros[4:3], 1'b1}];
    leading_zeros[1] = zero_two[{~leading_zeros[4:2], 1'b1}];
    leading_zeros[0] = !normalise_source[{~leading_zeros[4:1], 1'b1}];
    normalised       = depth_sum_q[27:0] << leading_zeros;
  end

  pqs_clock_gate u_normalise_gate (
    .clk         (clk),
    .enable      (phase_q[7]),
    .test_enable (test_enable),
    .gated_clock (normalise_clock)
  );

  always_ff @(posedge normalise_clock) begin
    mantissa_q      <= normalised[27:12];
    leading_zeros_q <= leading_zeros;
  end

  // Seed lookup and the scale shift in phase 8
  // With k = 27 - leading_zeros: s = max(0, k - 5) and p - 12 = min(5, k)
  pqs_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (phase_q[8]),
    .test_enable (test_enable),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_q        <= RECIPROCAL_SEED[mantissa_q[14:7]];
    scale_shift_q <= leading_zeros_q <= 5'd22 ? 5'd22 - leading_zeros_q : 5'd0;
  end

  // Newton step: t * T0 from e in phase 12, R in phase 15
  // R takes no clamp at 65535, because (T0 * t) >> 15 is at most 65535 for
  // every mantissa from 2^15 to 2^16 - 1 (reached at M = 2^15).

  // u0 = (a * R) >> p in phase 18 and v0 = (b * R) >> p in phase 19
  always_comb begin
    coordinate_scaled = product_q[32:12] >> precision_q;
    coordinate_ok     = coordinate_scaled[20:15] == '0;
  end

  // A_w > 0 and d0 = A_w >> 7 below 2^15
  // A view whose u0, v0 or d0 does not fit in 15 bits is dropped here as
  // well, because no volume size can make it visible.
  assign depth_ok = (depth_sum_q[28:22] == '0) && (depth_sum_q[21:0] != '0);

  // Outputs, each loaded after the previous point's outputs were last used
  pqs_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (phase_q[14]),
    .test_enable (test_enable),
    .gated_clock (late_clock)
  );

  pqs_clock_gate u_output_u_gate (
    .clk         (clk),
    .enable      (phase_q[18]),
    .test_enable (test_enable),
    .gated_clock (output_u_clock)
  );

  pqs_clock_gate u_output_v_gate (
    .clk         (clk),
    .enable      (phase_q[19]),
    .test_enable (test_enable),
    .gated_clock (output_v_clock)
  );

  always_ff @(posedge late_clock) begin
    d0_q        <= depth_sum_q[21:7];
    precision_q <= leading_zeros_q <= 5'd22 ? 3'd5 : 3'(5'd27 - leading_zeros_q);
  end

  // view_ok_q starts from depth_ok in phase 14, then takes the range checks
  // of a and b in phases 15 and 16 and of u0 and v0 in 18 and 19.
  always_ff @(posedge clk) begin
    if (phase_q[14]) begin
      view_ok_q <= depth_ok;
    end else if (view_update_q) begin
      view_ok_q <= view_ok_q && (scaled_load_q ? scaled_ok : coordinate_ok);
    end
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
