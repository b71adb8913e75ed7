// Sample sequencer: bank reads, crossbar control, lane bundle and results.
//
// The sampler walks the projected-query buffer in the same order as the pager
// and prepares each sample through three stages, the last of which (next) is
// the sample due to start. Each cycle we look up the candidate's corner pages
// by tag among the resident slots and register the answer, so a sample starts
// from registered state once the pager has passed it and its pages are in.
// The candidate is itself a register, loaded from the stages' next state.
// A started sample reads word 0 to 3 of its corners every 8/LANES cycles.
module pqs_sampler #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic [17:0]      volume_size,

  input  logic [7:0]       buffer_valid,
  input  logic [2:0]       buffer_head,
  output logic [2:0]       sampler_select,
  input  logic [296:0]     sampler_entry,
  output logic             query_release,

  output logic             weight_request,
  input  logic             weight_valid,
  input  logic [31:0]      weight_data,

  input  logic [7:0][31:0] slot_tag,
  input  logic [7:0]       slot_resident,
  input  logic [7:0]       lookup_sequence,
  input  logic             head_walked,
  output logic             completion_valid,
  output logic [7:0]       completion_sequence,

  output logic [7:0]       read_enable,
  output logic [7:0][7:0]  read_address,
  output logic [2:0]       crossbar_parity,
  output logic [7:0]       crossbar_clamp,

  output logic             lane_load,
  output logic             lane_op_valid,
  output logic [2:0]       lane_op_byte,
  output logic [4:0]       lane_op_slot,
  output logic [11:0]      lane_op_fraction,
  output logic [7:0]       lane_op_weight,
  output logic             lane_op_last,

  output logic             result_open,
  output logic [15:0]      result_open_index,
  output logic             result_open_empty,
  input  logic             result_done,

  output logic             idle
);

  localparam int OPERATIONS = 8 / LANES;

  typedef struct packed {
    logic [8:0] page;
    logic [8:0] page_next;
    logic [1:0] base_low;
    logic [3:0] fraction;
    logic       clamp;
    logic       crossing;
  } axis_t;

  typedef struct packed {
    logic        empty;
    logic        last;
    logic [15:0] query_index;
    logic [7:0]  number;
    logic [4:0]  group;
    axis_t       x;
    axis_t       y;
    axis_t       z;
  } token_t;

  function automatic logic [2:0] lowest_view(input logic [5:0] views);
    lowest_view = 3'd0;
    for (int camera = 5; camera >= 0; camera--)
      if (views[camera])
        lowest_view = 3'(camera);
  endfunction

  // The upper corner is outside the level exactly when the base voxel is the
  // last one, which needs only the coordinate's top bits and a run of ones.
  function automatic axis_t axis_setup(input logic [14:0] coordinate,
                                       input logic [1:0]  level,
                                       input logic [5:0]  size);
    logic [14:0] scaled;
    logic        last_voxel;
    scaled = coordinate >> level;
    case (level)
      2'd0:    last_voxel = &coordinate[8:4];
      2'd1:    last_voxel = &coordinate[8:5];
      2'd2:    last_voxel = &coordinate[8:6];
      default: last_voxel = &coordinate[8:7];
    endcase
    axis_setup.clamp     = coordinate[14:9] == size && last_voxel;
    axis_setup.page      = scaled[14:6];
    axis_setup.page_next = scaled[14:6] + 9'd1;
    axis_setup.base_low  = scaled[5:4];
    axis_setup.fraction  = axis_setup.clamp ? 4'd0 : scaled[3:0];
    axis_setup.crossing  = scaled[5:4] == 2'b11 && !axis_setup.clamp;
  endfunction

  // Bank b holds corner b ^ parity. Along an axis the bank's parity bit
  // differs from the base voxel's exactly when it holds the upper corner.
  function automatic logic [7:0] bank_reads(input token_t token);
    logic upper_x;
    logic upper_y;
    logic upper_z;
    for (int bank = 0; bank < 8; bank++) begin
      upper_x = 1'(bank) ^ token.x.base_low[0];
      upper_y = 1'(bank >> 1) ^ token.y.base_low[0];
      upper_z = 1'(bank >> 2) ^ token.z.base_low[0];
      bank_reads[bank] = !((upper_x && token.x.clamp) || (upper_y && token.y.clamp) || (upper_z && token.z.clamp));
    end
  endfunction

  function automatic logic [2:0] bank_sub(input token_t token, input int bank);
    bank_sub = {token.z.base_low[1] ^ (token.z.base_low[0] && !1'(bank >> 2)),
                token.y.base_low[1] ^ (token.y.base_low[0] && !1'(bank >> 1)),
                token.x.base_low[1] ^ (token.x.base_low[0] && !1'(bank))};
  endfunction

  function automatic logic [7:0] corner_clamps(input token_t token);
    for (int corner = 0; corner < 8; corner++)
      corner_clamps[corner] = (1'(corner) && token.x.clamp)
                           || (1'(corner >> 1) && token.y.clamp)
                           || (1'(corner >> 2) && token.z.clamp);
  endfunction

  // Truncating division by the view count, in two stages. For 3, 5 and 6 we
  // multiply by 171 or 205 as a sum of shifts, which is exact for every
  // 8-bit weight (171 / 2^9 for 3, 205 / 2^10 for 5, 171 / 2^10 for 6).
  typedef struct packed {
    logic [7:0]  weight;
    logic [15:0] high;
    logic [11:0] low;
  } partial_t;

  function automatic partial_t divide_first(input logic [7:0] weight, input logic [2:0] views);
    divide_first.weight = weight;
    divide_first.high   = {1'b0, weight, 7'd0} + (views == 3'd5 ? {2'b0, weight, 6'd0} : {3'b0, weight, 5'd0});
    divide_first.low    = {1'b0, weight, 3'd0} + (views == 3'd5 ? {2'b0, weight, 2'd0} : {3'b0, weight, 1'd0})
                        + {4'd0, weight};
  endfunction

  function automatic logic [7:0] divide_second(input partial_t partial, input logic [2:0] views);
    logic [15:0] product;
    product = partial.high + {4'd0, partial.low};
    case (views)
      3'd1:       divide_second = partial.weight;
      3'd2:       divide_second = {1'b0, partial.weight[7:1]};
      3'd3:       divide_second = {1'b0, product[15:9]};
      3'd4:       divide_second = {2'b0, partial.weight[7:2]};
      3'd5, 3'd6: divide_second = {2'b0, product[15:10]};
      default:    divide_second = 8'd0;
    endcase
  endfunction

  // Buffer walk
  logic [3:0]       walk_ahead_q;
  logic             walk_started_q;
  logic [2:0]       walk_select_q;
  logic [2:0]       walk_camera_q;
  logic [1:0]       walk_level_q;
  logic [7:0]       walk_sequence_q;

  logic [5:0][44:0] entry_cameras;
  logic [5:0]       entry_views;
  logic             walk_copy_clock;
  logic [5:0][44:0] walk_cameras_q;
  logic [5:0]       walk_views_q;
  logic [5:0]       later_views;
  logic             entry_available;
  logic             walk_enter;
  logic             walk_emit;
  logic             walk_leave;
  logic             walk_accept;
  logic             sample_load;

  // Sample, page set and next stages
  logic             sample_valid_q;
  logic             sample_empty_q;
  logic             sample_last_q;
  logic [15:0]      sample_query_index_q;
  logic [7:0]       sample_sequence_q;
  logic [4:0]       sample_group_q;
  logic [14:0]      sample_u_q;
  logic [14:0]      sample_v_q;
  logic [14:0]      sample_d_q;

  logic             pages_valid_q;
  token_t           pages_q;
  logic             next_valid_q;
  token_t           next_q;

  logic             next_accept;
  logic             pages_move;
  logic             pages_accept;
  logic             sample_move;
  token_t           pages_setup;
  logic             pages_valid_update;
  token_t           pages_update;
  logic             next_valid_update;
  token_t           next_update;

  // Page lookup
  logic             candidate_valid_q;
  token_t           candidate_q;
  logic [7:0]       group_hits;
  logic [1:0][7:0]  x_hits;
  logic [1:0][7:0]  y_hits;
  logic [1:0][7:0]  z_hits;
  logic [7:0][7:0]  bank_hits;
  logic [7:0]       bank_found;
  logic [7:0][2:0]  bank_slot;
  logic             ready_next;
  logic             ready_q;
  logic             ready_valid_q;
  logic [7:0][2:0]  bank_slot_q;

  // Weights
  logic [3:0][2:0]  weight_views_q;
  logic [3:0][31:0] weight_quotient_q;
  logic [1:0]       weight_reserve_q;
  logic [1:0]       weight_arrive_q;
  logic [1:0]       weight_fill_q;
  logic [1:0]       weight_read_q;
  logic [2:0]       weight_reserved_q;
  logic [2:0]       weight_ready_q;
  logic             weight_capture_valid_q;
  logic [31:0]      weight_capture_q;
  logic [2:0]       weight_capture_views_q;
  logic             weight_partial_valid_q;
  partial_t [3:0]   weight_partial_q;
  logic [2:0]       weight_partial_views_q;
  logic             weight_request_q;
  logic [31:0]      weight_head;
  logic             weight_available;
  logic             weight_pop;

  // Issue
  logic [1:0]       issue_wait_q;
  logic             reading_q;
  logic [1:0]       next_word_q;
  logic             issue_word;
  logic             start;
  logic             open_empty;
  logic             result_free;
  logic             result_busy_q;

  // Read, load and operation stages
  logic [7:0]       read_enable_q;
  logic [7:0][7:0]  read_address_q;
  logic             read_valid_q;
  logic [1:0]       read_word_q;
  logic [7:0]       current_reads_q;
  logic [2:0]       current_parity_q;
  logic [7:0]       current_clamp_q;
  logic [11:0]      current_fraction_q;
  logic [7:0]       current_weight_q;
  logic             current_last_q;
  logic [7:0]       current_sequence_q;
  logic             completion_valid_q;
  logic [7:0]       completion_sequence_q;

  logic             lane_load_q;
  logic [2:0]       crossbar_parity_q;
  logic [7:0]       crossbar_clamp_q;
  logic [1:0]       load_word_q;
  logic [11:0]      load_fraction_q;
  logic [7:0]       load_weight_q;
  logic             load_last_q;

  logic             op_valid_q;
  logic [2:0]       op_byte_q;
  logic [4:0]       op_slot_q;
  logic [11:0]      op_fraction_q;
  logic [7:0]       op_weight_q;
  logic             op_last_q;

  logic             result_open_q;
  logic [15:0]      result_open_index_q;
  logic             result_open_empty_q;
  logic             query_release_q;

  // Buffer walk
  // walk_ahead_q counts the entries that the walk has entered and that are
  // not yet released. walk_select_q points at the entry being walked, or the
  // next one to enter, which is always buffer_head + walk_ahead_q because a
  // release moves both. Keeping it in a register takes the adder out of the
  // buffer read.
  assign sampler_select  = walk_select_q;
  assign entry_available = buffer_valid[walk_select_q] && !walk_ahead_q[3];
  assign entry_views     = sampler_entry[21:16];
  assign entry_cameras   = sampler_entry[294:25];
  assign later_views     = walk_views_q & (6'b111110 << walk_camera_q);

  // The walk loads the sample stage only when one of the three stages is
  // empty, which guarantees that the stage moves on in this cycle. That keeps
  // the start decision out of the walk and the buffer read, at the cost of a
  // cycle when all three stages are full.
  assign walk_accept = !sample_valid_q || !pages_valid_q || !next_valid_q;

  // Every query, seen or not, reserves a weight entry when the walk enters it,
  // which keeps the queue's weight reads in step with the buffer.
  assign walk_enter  = !walk_started_q && entry_available && weight_reserved_q != 3'd4
                    && (entry_views != 6'd0 || walk_accept);
  assign walk_emit   = walk_started_q && walk_accept;
  assign walk_leave  = (walk_enter && entry_views == 6'd0)
                    || (walk_emit && walk_level_q == 2'd3 && later_views == 6'd0);
  assign sample_load = walk_emit || (walk_enter && entry_views == 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_ahead_q    <= 4'd0;
      walk_select_q   <= 3'd0;
      walk_started_q  <= 1'b0;
      walk_camera_q   <= 3'd0;
      walk_level_q    <= 2'd0;
      walk_sequence_q <= 8'd0;
    end else begin
      walk_ahead_q <= walk_ahead_q + {3'd0, walk_enter} - {3'd0, query_release_q};
      if (walk_leave)
        walk_select_q <= walk_select_q + 3'd1;
      if (walk_enter && entry_views != 6'd0) begin
        walk_started_q <= 1'b1;
        walk_camera_q  <= lowest_view(entry_views);
        walk_level_q   <= 2'd0;
      end else if (walk_emit) begin
        walk_sequence_q <= walk_sequence_q + 8'd1;
        walk_level_q    <= walk_level_q + 2'd1;
        if (walk_level_q == 2'd3) begin
          walk_camera_q <= lowest_view(later_views);
          if (later_views == 6'd0)
            walk_started_q <= 1'b0;
        end
      end
    end
  end

  // Walked entry
  // As in the pager, the entry under the walk is copied while no walk is
  // under way, and the samples take their coordinates from the copy.
  pqs_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (!walk_started_q),
    .test_enable (test_enable),
    .gated_clock (walk_copy_clock)
  );

  always_ff @(posedge walk_copy_clock) begin
    walk_cameras_q <= entry_cameras;
    walk_views_q   <= entry_views;
  end

  // Pipeline flow
  assign next_accept  = !next_valid_q || start || open_empty;
  assign pages_move   = pages_valid_q && next_accept;
  assign pages_accept = !pages_valid_q || next_accept;
  assign sample_move  = sample_valid_q && pages_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      pages_valid_q  <= 1'b0;
      next_valid_q   <= 1'b0;
    end else begin
      if (sample_load)
        sample_valid_q <= 1'b1;
      else if (sample_move)
        sample_valid_q <= 1'b0;
      pages_valid_q <= pages_valid_update;
      next_valid_q  <= next_valid_update;
    end
  end

  always_comb begin
    pages_setup.empty       = sample_empty_q;
    pages_setup.last        = sample_last_q;
    pages_setup.query_index = sample_query_index_q;
    pages_setup.number      = sample_sequence_q;
    pages_setup.group       = sample_group_q;
    pages_setup.x           = axis_setup(sample_u_q, sample_group_q[1:0], volume_size[5:0]);
    pages_setup.y           = axis_setup(sample_v_q, sample_group_q[1:0], volume_size[11:6]);
    pages_setup.z           = axis_setup(sample_d_q, sample_group_q[1:0], volume_size[17:12]);
    pages_valid_update = pages_accept ? sample_valid_q : pages_valid_q;
    pages_update       = sample_move ? pages_setup : pages_q;
    next_valid_update  = next_accept ? pages_valid_q : next_valid_q;
    next_update        = pages_move ? pages_q : next_q;
  end

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_empty_q       <= !walk_started_q;
      sample_last_q        <= !walk_started_q || (walk_level_q == 2'd3 && later_views == 6'd0);
      sample_query_index_q <= sampler_entry[15:0];
      sample_sequence_q    <= walk_sequence_q;
      sample_group_q       <= {walk_camera_q, walk_level_q};
      sample_u_q           <= walk_cameras_q[walk_camera_q][14:0];
      sample_v_q           <= walk_cameras_q[walk_camera_q][29:15];
      sample_d_q           <= walk_cameras_q[walk_camera_q][44:30];
    end
    if (sample_move)
      pages_q <= pages_setup;
    if (pages_move)
      next_q <= pages_q;
  end

  // Page lookup. The candidate is the next sample, or the one behind an empty
  // query, so the answer is already registered when an empty query leaves.
  // It is registered from the stages' next state, so in every cycle it holds
  // exactly what a selection between next_q and pages_q would give. Its pages
  // are looked up only once the pager has passed it, because before that a
  // page found resident may still be replaced for another page.
  always_ff @(posedge clk) begin
    if (!reset_n)
      candidate_valid_q <= 1'b0;
    else
      candidate_valid_q <= (next_valid_update && !next_update.empty) || (pages_valid_update && !pages_update.empty);
  end

  always_ff @(posedge clk) begin
    candidate_q <= next_valid_update && !next_update.empty ? next_update : pages_update;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      group_hits[slot] = slot_resident[slot] && slot_tag[slot][31:27] == candidate_q.group;
      x_hits[0][slot]  = slot_tag[slot][8:0] == candidate_q.x.page;
      x_hits[1][slot]  = slot_tag[slot][8:0] == candidate_q.x.page_next;
      y_hits[0][slot]  = slot_tag[slot][17:9] == candidate_q.y.page;
      y_hits[1][slot]  = slot_tag[slot][17:9] == candidate_q.y.page_next;
      z_hits[0][slot]  = slot_tag[slot][26:18] == candidate_q.z.page;
      z_hits[1][slot]  = slot_tag[slot][26:18] == candidate_q.z.page_next;
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_hits[bank] = group_hits
                      & x_hits[candidate_q.x.crossing && !1'(bank)]
                      & y_hits[candidate_q.y.crossing && !1'(bank >> 1)]
                      & z_hits[candidate_q.z.crossing && !1'(bank >> 2)];
      bank_found[bank] = bank_hits[bank] != 8'd0;
      bank_slot[bank]  = 3'd0;
      for (int slot = 0; slot < 8; slot++)
        if (bank_hits[bank][slot])
          bank_slot[bank] = bank_slot[bank] | 3'(slot);
    end
    ready_next = candidate_valid_q && lookup_sequence != candidate_q.number
              && (bank_found | ~bank_reads(candidate_q)) == 8'hff;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      ready_valid_q <= 1'b0;
    end else begin
      ready_q       <= ready_next;
      ready_valid_q <= !start;
    end
  end

  always_ff @(posedge clk) begin
    bank_slot_q <= bank_slot;
  end

  // Weights, requested when the walk enters a query and divided on arrival
  assign weight_head      = weight_quotient_q[weight_read_q];
  assign weight_available = weight_ready_q != 3'd0;
  assign weight_pop       = (start && next_q.last) || open_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_request_q       <= 1'b0;
      weight_capture_valid_q <= 1'b0;
      weight_partial_valid_q <= 1'b0;
      weight_reserve_q       <= 2'd0;
      weight_arrive_q        <= 2'd0;
      weight_fill_q          <= 2'd0;
      weight_read_q          <= 2'd0;
      weight_reserved_q      <= 3'd0;
      weight_ready_q         <= 3'd0;
    end else begin
      weight_request_q       <= walk_enter;
      weight_capture_valid_q <= weight_valid;
      weight_partial_valid_q <= weight_capture_valid_q;
      if (walk_enter)
        weight_reserve_q <= weight_reserve_q + 2'd1;
      if (weight_valid)
        weight_arrive_q <= weight_arrive_q + 2'd1;
      if (weight_partial_valid_q)
        weight_fill_q <= weight_fill_q + 2'd1;
      if (weight_pop)
        weight_read_q <= weight_read_q + 2'd1;
      weight_reserved_q <= weight_reserved_q + {2'd0, walk_enter} - {2'd0, weight_pop};
      weight_ready_q    <= weight_ready_q + {2'd0, weight_partial_valid_q} - {2'd0, weight_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_enter)
      weight_views_q[weight_reserve_q] <= sampler_entry[24:22];
    if (weight_valid) begin
      weight_capture_q       <= weight_data;
      weight_capture_views_q <= weight_views_q[weight_arrive_q];
    end
    if (weight_capture_valid_q) begin
      for (int level = 0; level < 4; level++)
        weight_partial_q[level] <= divide_first(weight_capture_q[8 * level +: 8], weight_capture_views_q);
      weight_partial_views_q <= weight_capture_views_q;
    end
    if (weight_partial_valid_q)
      for (int level = 0; level < 4; level++)
        weight_quotient_q[weight_fill_q][8 * level +: 8] <= divide_second(weight_partial_q[level], weight_partial_views_q);
  end

  assign weight_request = weight_request_q;

  // Issue. Reads go out every OPERATIONS cycles. A query with no view opens
  // its result without a read, and a last sample starts only when the result
  // unit is free, because it opens its query's result.
  assign result_free = !result_busy_q || result_done;
  assign issue_word  = issue_wait_q == 2'd0 && reading_q;
  assign start       = issue_wait_q == 2'd0 && !reading_q && next_valid_q && !next_q.empty
                    && ready_q && ready_valid_q && weight_available
                    && (!next_q.last || result_free);
  assign open_empty  = !reading_q && next_valid_q && next_q.empty && head_walked
                    && !query_release_q && weight_available && result_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_wait_q  <= 2'd0;
      reading_q     <= 1'b0;
      next_word_q   <= 2'd0;
      result_busy_q <= 1'b0;
    end else begin
      if (start || issue_word)
        issue_wait_q <= 2'(OPERATIONS - 1);
      else if (issue_wait_q != 2'd0)
        issue_wait_q <= issue_wait_q - 2'd1;
      if (start) begin
        reading_q   <= 1'b1;
        next_word_q <= 2'd1;
      end else if (issue_word) begin
        next_word_q <= next_word_q + 2'd1;
        if (next_word_q == 2'd3)
          reading_q <= 1'b0;
      end
      if (weight_pop)
        result_busy_q <= 1'b1;
      else if (result_done)
        result_busy_q <= 1'b0;
    end
  end

  // Bank reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q      <= 8'd0;
      read_valid_q       <= 1'b0;
      completion_valid_q <= 1'b0;
    end else begin
      read_enable_q      <= start ? bank_reads(next_q) : issue_word ? current_reads_q : 8'd0;
      read_valid_q       <= start || issue_word;
      completion_valid_q <= issue_word && next_word_q == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int bank = 0; bank < 8; bank++)
        read_address_q[bank] <= {bank_slot_q[bank], bank_sub(next_q, bank), 2'd0};
      read_word_q        <= 2'd0;
      current_reads_q    <= bank_reads(next_q);
      current_parity_q   <= {next_q.z.base_low[0], next_q.y.base_low[0], next_q.x.base_low[0]};
      current_clamp_q    <= corner_clamps(next_q);
      current_fraction_q <= {next_q.z.fraction, next_q.y.fraction, next_q.x.fraction};
      current_weight_q   <= weight_head[8 * next_q.group[1:0] +: 8];
      current_last_q     <= next_q.last;
      current_sequence_q <= next_q.number;
    end else if (issue_word) begin
      for (int bank = 0; bank < 8; bank++)
        read_address_q[bank][1:0] <= next_word_q;
      read_word_q <= next_word_q;
    end
    if (issue_word && next_word_q == 2'd3)
      completion_sequence_q <= current_sequence_q;
  end

  assign read_enable         = read_enable_q;
  assign read_address        = read_address_q;
  assign completion_valid    = completion_valid_q;
  assign completion_sequence = completion_sequence_q;

  // Crossbar and lane load, the cycle after each read
  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_load_q <= 1'b0;
    else
      lane_load_q <= read_valid_q;
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      crossbar_parity_q <= current_parity_q;
      crossbar_clamp_q  <= current_clamp_q;
      load_word_q       <= read_word_q;
      load_fraction_q   <= current_fraction_q;
      load_weight_q     <= current_weight_q;
      load_last_q       <= current_last_q;
    end
  end

  assign lane_load       = lane_load_q;
  assign crossbar_parity = crossbar_parity_q;
  assign crossbar_clamp  = crossbar_clamp_q;

  // Lane operations, one byte of the loaded word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
      op_byte_q  <= 3'd0;
      op_slot_q  <= 5'd0;
    end else if (lane_load_q) begin
      op_valid_q <= 1'b1;
      op_byte_q  <= 3'd0;
      op_slot_q  <= 5'(load_word_q * OPERATIONS);
    end else if (op_valid_q && op_byte_q != 3'(OPERATIONS - 1)) begin
      op_byte_q <= op_byte_q + 3'd1;
      op_slot_q <= op_slot_q + 5'd1;
    end else begin
      op_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load_q) begin
      op_fraction_q <= load_fraction_q;
      op_weight_q   <= load_weight_q;
      op_last_q     <= load_last_q;
    end
  end

  assign lane_op_valid    = op_valid_q;
  assign lane_op_byte     = op_byte_q;
  assign lane_op_slot     = op_slot_q;
  assign lane_op_fraction = op_fraction_q;
  assign lane_op_weight   = op_weight_q;
  assign lane_op_last     = op_last_q;

  // Results and release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_open_q       <= 1'b0;
      result_open_empty_q <= 1'b0;
      query_release_q     <= 1'b0;
    end else begin
      result_open_q       <= weight_pop;
      result_open_empty_q <= open_empty;
      query_release_q     <= weight_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_pop)
      result_open_index_q <= next_q.query_index;
  end

  assign result_open       = result_open_q;
  assign result_open_index = result_open_index_q;
  assign result_open_empty = result_open_empty_q;
  assign query_release     = query_release_q;

  assign idle = !walk_started_q && !sample_valid_q && !pages_valid_q && !next_valid_q
             && !reading_q && !read_valid_q && !lane_load_q && !op_valid_q
             && !result_busy_q && weight_reserved_q == 3'd0;

endmodule
