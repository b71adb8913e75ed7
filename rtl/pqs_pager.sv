// Slot table and lookahead page walk.
//
// The pager walks the projected-query buffer ahead of the sampler and gives
// every sample the same sequence number that the sampler will count. Each
// distinct page of a sample goes through a lookup pipeline, one page a cycle:
// the page is formed, compared against the eight tags (registered), and then
// hits or takes a slot and queues a slab request. The queue feeds an offer
// register, so the request port is driven straight from flops.
// lookup_sequence tells the sampler which sample is still being looked up.
module pqs_pager (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic [17:0]      volume_size,
  input  logic             invalidate,

  input  logic [7:0]       buffer_valid,
  input  logic [2:0]       buffer_head,
  output logic [2:0]       pager_select,
  input  logic [296:0]     pager_entry,
  input  logic             query_release,

  output logic             slab_request_valid,
  input  logic             slab_request_ready,
  output logic [31:0]      slab_request_page,

  output logic             request_accepted,
  output logic [2:0]       request_slot,
  input  logic             resident_valid,
  input  logic [2:0]       resident_slot,

  input  logic             completion_valid,
  input  logic [7:0]       completion_sequence,
  output logic [7:0][31:0] slot_tag,
  output logic [7:0]       slot_resident,
  output logic [7:0]       lookup_sequence,
  output logic             head_walked,

  output logic [3:0]       resident_count,
  output logic             idle
);

  typedef struct packed {
    logic [8:0] page;
    logic [8:0] page_next;
    logic       crossing;
  } axis_t;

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
    axis_setup.page      = scaled[14:6];
    axis_setup.page_next = scaled[14:6] + 9'd1;
    axis_setup.crossing  = scaled[5:4] == 2'b11 && !(coordinate[14:9] == size && last_voxel);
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

  // Sample, page set, lookup and match stages
  logic             sample_valid_q;
  logic [4:0]       sample_group_q;
  logic [14:0]      sample_u_q;
  logic [14:0]      sample_v_q;
  logic [14:0]      sample_d_q;
  logic [7:0]       sample_sequence_q;

  logic             pages_valid_q;
  logic [4:0]       pages_group_q;
  axis_t            pages_x_q;
  axis_t            pages_y_q;
  axis_t            pages_z_q;
  logic [7:0]       pages_sequence_q;
  logic [2:0]       pages_index_q;
  logic [2:0]       pages_crossing;
  logic             pages_last;
  logic [31:0]      pages_page;

  logic             lookup_valid_q;
  logic [31:0]      lookup_page_q;
  logic [7:0]       lookup_sample_q;
  logic             lookup_last_q;

  logic             match_valid_q;
  logic [31:0]      match_page_q;
  logic [7:0]       match_sequence_q;
  logic             match_last_q;
  logic [7:0]       match_slots_q;
  logic             match_hit_q;

  logic             match_hit;
  logic             match_done;
  logic             match_accept;
  logic             lookup_move;
  logic             lookup_accept;
  logic             pages_emit;
  logic             pages_accept;
  logic             sample_move;

  // Slot table. A slot is free, resident or, with neither bit, filling.
  logic [7:0][31:0] slot_tag_q;
  logic [7:0]       slot_free_q;
  logic [7:0]       slot_resident_q;
  logic [7:0][7:0]  slot_last_use_q;
  logic [7:0]       slot_in_use_q;
  logic [7:0]       lookup_sequence_q;
  logic [3:0]       resident_count_q;

  logic [7:0]       filling_slots;
  logic [7:0]       reclaimable_slots;
  logic [7:0]       candidate_slots;
  logic [7:0]       victim_slots;
  logic [2:0]       victim_index;
  logic             victim_found;
  logic             allocate;
  logic [7:0]       allocate_slots;
  logic [7:0]       use_slots;
  logic [7:0]       lookup_hits;
  logic [7:0]       match_slots_next;

  // Request queue and offer buffer
  logic [7:0][2:0]  request_slot_q;
  logic [3:0]       request_write_q;
  logic [7:0]       request_read_q;
  logic             request_read_wrap_q;
  logic             request_waiting;
  logic             request_pop;
  logic [2:0]       request_head;
  logic [1:0]       offer_full_q;
  logic [1:0][2:0]  offer_slot_q;
  logic [1:0][31:0] offer_page_q;
  logic             offer_write_q;
  logic             offer_read_q;
  logic             offer_valid;

  // Buffer walk
  // walk_ahead_q counts the entries that the walk has entered and that are
  // not yet released. walk_select_q points at the entry being walked, or the
  // next one to enter, which is always buffer_head + walk_ahead_q because a
  // release moves both. Keeping it in a register takes the adder out of the
  // buffer read.
  assign pager_select    = walk_select_q;
  assign entry_available = buffer_valid[walk_select_q] && !walk_ahead_q[3];
  assign walk_enter      = !walk_started_q && entry_available;
  assign entry_views     = pager_entry[21:16];
  assign entry_cameras   = pager_entry[294:25];
  assign later_views     = walk_views_q & (6'b111110 << walk_camera_q);

  // The walk loads the sample stage only when the stage is sure to move on
  // in this cycle, judged from registers alone, which keeps the slot
  // allocation out of the walk and the buffer read.
  assign walk_accept = !sample_valid_q || !pages_valid_q
                    || (pages_last && (!lookup_valid_q || !match_valid_q));
  assign walk_emit   = walk_started_q && walk_accept;
  assign walk_leave  = (walk_enter && entry_views == 6'd0)
                    || (walk_emit && walk_level_q == 2'd3 && later_views == 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_ahead_q    <= 4'd0;
      walk_select_q   <= 3'd0;
      walk_started_q  <= 1'b0;
      walk_camera_q   <= 3'd0;
      walk_level_q    <= 2'd0;
      walk_sequence_q <= 8'd0;
    end else begin
      walk_ahead_q <= walk_ahead_q + {3'd0, walk_enter} - {3'd0, query_release};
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

  assign head_walked = walk_ahead_q != 4'd0;

  // Walked entry
  // The entry under the walk is copied in every cycle in which no walk is
  // under way, so the copy holds the entry from the cycle of walk_enter on.
  // The samples then take their coordinates from the copy, which keeps the
  // buffer read port and its select fanout out of the camera selection.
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
  assign match_hit     = match_hit_q;
  assign match_done    = match_valid_q && (match_hit || victim_found);
  assign match_accept  = !match_valid_q || match_done;
  assign lookup_move   = lookup_valid_q && match_accept;
  assign lookup_accept = !lookup_valid_q || match_accept;
  assign pages_emit    = pages_valid_q && lookup_accept;
  assign pages_accept  = !pages_valid_q || (pages_emit && pages_last);
  assign sample_move   = sample_valid_q && pages_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      pages_valid_q  <= 1'b0;
      pages_index_q  <= 3'd0;
      lookup_valid_q <= 1'b0;
      match_valid_q  <= 1'b0;
    end else begin
      if (walk_emit)
        sample_valid_q <= 1'b1;
      else if (sample_move)
        sample_valid_q <= 1'b0;
      if (pages_accept)
        pages_valid_q <= sample_valid_q;
      if (sample_move)
        pages_index_q <= 3'd0;
      else if (pages_emit && !pages_last)
        pages_index_q <= ((pages_index_q | ~pages_crossing) + 3'd1) & pages_crossing;
      if (lookup_accept)
        lookup_valid_q <= pages_valid_q;
      if (match_accept)
        match_valid_q <= lookup_valid_q;
    end
  end

  // Sample from the entry
  always_ff @(posedge clk) begin
    if (walk_emit) begin
      sample_group_q    <= {walk_camera_q, walk_level_q};
      sample_u_q        <= walk_cameras_q[walk_camera_q][14:0];
      sample_v_q        <= walk_cameras_q[walk_camera_q][29:15];
      sample_d_q        <= walk_cameras_q[walk_camera_q][44:30];
      sample_sequence_q <= walk_sequence_q;
    end
  end

  // Page set of the sample
  always_ff @(posedge clk) begin
    if (sample_move) begin
      pages_group_q    <= sample_group_q;
      pages_x_q        <= axis_setup(sample_u_q, sample_group_q[1:0], volume_size[5:0]);
      pages_y_q        <= axis_setup(sample_v_q, sample_group_q[1:0], volume_size[11:6]);
      pages_z_q        <= axis_setup(sample_d_q, sample_group_q[1:0], volume_size[17:12]);
      pages_sequence_q <= sample_sequence_q;
    end
  end

  assign pages_crossing = {pages_z_q.crossing, pages_y_q.crossing, pages_x_q.crossing};
  assign pages_last  = pages_index_q == pages_crossing;
  assign pages_page  = {pages_group_q,
                        pages_index_q[2] ? pages_z_q.page_next : pages_z_q.page,
                        pages_index_q[1] ? pages_y_q.page_next : pages_y_q.page,
                        pages_index_q[0] ? pages_x_q.page_next : pages_x_q.page};

  // Lookup
  always_ff @(posedge clk) begin
    if (pages_emit) begin
      lookup_page_q   <= pages_page;
      lookup_sample_q <= pages_sequence_q;
      lookup_last_q   <= pages_last;
    end
  end

  // A slot that is allocated in this cycle compares against its new tag, so
  // the lookup behind gets the same answer as if it had waited a cycle.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      lookup_hits[slot]      = !slot_free_q[slot] && slot_tag_q[slot] == lookup_page_q;
      match_slots_next[slot] = allocate_slots[slot] ? lookup_page_q == match_page_q : lookup_hits[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_move) begin
      match_page_q     <= lookup_page_q;
      match_sequence_q <= lookup_sample_q;
      match_last_q     <= lookup_last_q;
      match_slots_q    <= match_slots_next;
      match_hit_q      <= match_slots_next != 8'd0;
    end
  end

  // Hit or allocate
  always_comb begin
    filling_slots     = ~slot_free_q & ~slot_resident_q;
    reclaimable_slots = slot_resident_q & ~slot_in_use_q;
    candidate_slots   = slot_free_q != 8'd0 ? slot_free_q : reclaimable_slots;
    victim_found      = slot_free_q != 8'd0 || reclaimable_slots != 8'd0;
    for (int slot = 0; slot < 8; slot++)
      victim_slots[slot] = candidate_slots[slot] && (candidate_slots & ((8'd1 << slot) - 8'd1)) == 8'd0;
    victim_index    = 3'd0;
    for (int slot = 7; slot >= 0; slot--)
      if (candidate_slots[slot])
        victim_index = 3'(slot);
    allocate       = match_valid_q && !match_hit && victim_found;
    allocate_slots = allocate ? victim_slots : 8'd0;
    use_slots      = match_valid_q ? (match_hit ? match_slots_q : allocate_slots) : 8'd0;
  end

  // Slot table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free_q       <= 8'hff;
      slot_resident_q   <= 8'd0;
      slot_in_use_q     <= 8'd0;
      lookup_sequence_q <= 8'd0;
      resident_count_q  <= 4'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (invalidate) begin
          slot_free_q[slot]     <= 1'b1;
          slot_resident_q[slot] <= 1'b0;
          slot_in_use_q[slot]   <= 1'b0;
        end else begin
          if (allocate_slots[slot]) begin
            slot_free_q[slot]     <= 1'b0;
            slot_resident_q[slot] <= 1'b0;
          end else if (resident_valid && resident_slot == 3'(slot)) begin
            slot_resident_q[slot] <= 1'b1;
          end
          // A hit in the cycle of a completion keeps the slot in use.
          if (use_slots[slot])
            slot_in_use_q[slot] <= 1'b1;
          else if (completion_valid && slot_last_use_q[slot] == completion_sequence)
            slot_in_use_q[slot] <= 1'b0;
        end
      end
      if (match_done && match_last_q)
        lookup_sequence_q <= match_sequence_q + 8'd1;
      resident_count_q <= 4'($countones(slot_resident_q));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (allocate_slots[slot])
        slot_tag_q[slot] <= match_page_q;
      if (use_slots[slot])
        slot_last_use_q[slot] <= match_sequence_q;
    end
  end

  assign slot_tag        = slot_tag_q;
  assign slot_resident   = slot_resident_q;
  assign lookup_sequence = lookup_sequence_q;
  assign resident_count  = resident_count_q;

  // Request queue. It holds one entry per filling slot, so it never
  // overflows. A slot stays filling, with its tag, until long after its
  // request has left, so the queue keeps the slot and reads the page from
  // the tag when the entry moves into the offer buffer. Both pointers carry
  // a wrap bit.
  //
  // slab_request_ready arrives late from the north edge, so the port drives
  // only the offer buffer's read pointer and full bits. The buffer has two
  // entries, and the queue moves an entry into it whenever one is empty,
  // which keeps a request on the port in every cycle of a ready port.
  assign request_waiting = request_read_q != 8'(1 << request_write_q[2:0])
                        || request_read_wrap_q != request_write_q[3];
  assign request_pop     = offer_full_q != 2'b11 && request_waiting;
  assign offer_valid     = offer_full_q[offer_read_q];

  always_comb begin
    request_head = 3'd0;
    for (int entry = 0; entry < 8; entry++)
      if (request_read_q[entry])
        request_head = request_head | request_slot_q[entry];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_write_q     <= 4'd0;
      request_read_q      <= 8'd1;
      request_read_wrap_q <= 1'b0;
      offer_full_q        <= 2'b00;
      offer_write_q       <= 1'b0;
      offer_read_q        <= 1'b0;
    end else begin
      if (allocate)
        request_write_q <= request_write_q + 4'd1;
      if (request_pop) begin
        request_read_q      <= {request_read_q[6:0], request_read_q[7]};
        request_read_wrap_q <= request_read_wrap_q ^ request_read_q[7];
        offer_write_q       <= !offer_write_q;
      end
      if (request_accepted)
        offer_read_q <= !offer_read_q;
      for (int entry = 0; entry < 2; entry++) begin
        if (request_pop && offer_write_q == 1'(entry))
          offer_full_q[entry] <= 1'b1;
        else if (request_accepted && offer_read_q == 1'(entry))
          offer_full_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      request_slot_q[request_write_q[2:0]] <= victim_index;
    if (request_pop) begin
      offer_slot_q[offer_write_q] <= request_head;
      offer_page_q[offer_write_q] <= slot_tag_q[request_head];
    end
  end

  assign slab_request_valid = offer_valid;
  assign slab_request_page  = offer_page_q[offer_read_q];
  assign request_accepted   = offer_valid && slab_request_ready;
  assign request_slot       = offer_slot_q[offer_read_q];

  assign idle = !walk_started_q && !sample_valid_q && !pages_valid_q && !lookup_valid_q
             && !match_valid_q && !request_waiting && offer_full_q == 2'b00 && filling_slots == 8'd0;

endmodule
