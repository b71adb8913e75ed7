// Visibility filter and the eight-entry projected-query buffer. We request a
// point from the queue at most every 16 cycles, and only while an entry is
// free for it and for every point already in flight. A point's index is
// written into its entry when its projection starts. The volume check is
// registered in the cycle the projection is done, and the visible mask, view
// count and coordinates are written in the cycle after, from outputs that the
// projections hold for that cycle, so that each entry's clock gate is enabled
// from a flop.
module pqs_visibility (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [17:0]      volume_size,

  input  logic             point_available,
  output logic             point_request,
  input  logic             point_valid,
  input  logic [63:0]      point_data,

  output logic             projection_start,
  input  logic [5:0]       projection_done,
  input  logic [5:0]       projection_view_ok,
  input  logic [5:0][14:0] projection_u0,
  input  logic [5:0][14:0] projection_v0,
  input  logic [5:0][14:0] projection_d0,

  output logic [7:0]       buffer_valid,
  output logic [2:0]       buffer_head,
  input  logic [2:0]       pager_select,
  output logic [296:0]     pager_entry,
  input  logic [2:0]       sampler_select,
  output logic [296:0]     sampler_entry,
  input  logic             query_release,
  output logic             idle
);

  // pqs_projection takes a new point every 16 cycles at most.
  localparam logic [3:0] REQUEST_SPACING = 4'd15;

  logic              point_request_q;
  logic [3:0]        spacing_q;
  logic [3:0]        reserved_q;
  logic              issue;

  logic [2:0]        start_pointer_q;
  logic [2:0]        write_pointer_q;
  logic [7:0]        write_select_q;
  logic [2:0]        head_q;
  logic [7:0]        valid_q;

  logic [5:0]        visible;
  logic [5:0]        visible_q;
  logic [2:0]        view_count;
  logic [278:0]      result;
  logic [7:0][296:0] entry;

  // Point requests
  // reserved_q counts entries that hold a query or are promised to a point
  // already requested, so it rises on a request and falls on a release.
  assign issue = point_available && spacing_q == '0 && !reserved_q[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_request_q <= 1'b0;
      spacing_q       <= '0;
      reserved_q      <= '0;
    end else begin
      point_request_q <= issue;
      if (issue) begin
        spacing_q <= REQUEST_SPACING;
      end else if (spacing_q != '0) begin
        spacing_q <= spacing_q - 4'd1;
      end
      if (issue && !query_release) begin
        reserved_q <= reserved_q + 4'd1;
      end else if (!issue && query_release) begin
        reserved_q <= reserved_q - 4'd1;
      end
    end
  end

  assign point_request    = point_request_q;
  assign projection_start = point_valid;
  assign idle             = reserved_q == '0;

  // Volume check
  always_comb begin
    for (int camera = 0; camera < 6; camera++) begin
      visible[camera] = projection_view_ok[camera]
                     && projection_u0[camera][14:9] <= volume_size[5:0]
                     && projection_v0[camera][14:9] <= volume_size[11:6]
                     && projection_d0[camera][14:9] <= volume_size[17:12];
    end
  end

  always_ff @(posedge clk) begin
    if (projection_done[0]) begin
      visible_q <= visible;
    end
  end

  // View count and entry contents
  always_comb begin
    view_count = '0;
    for (int camera = 0; camera < 6; camera++) begin
      view_count += 3'(visible_q[camera]);
    end
    result[5:0] = visible_q;
    result[8:6] = view_count;
    for (int camera = 0; camera < 6; camera++) begin
      result[9+45*camera +: 45] = {projection_d0[camera], projection_v0[camera],
                                   projection_u0[camera]};
    end
  end

  // Buffer pointers and valid bits
  // The six units run in lockstep, so camera 0's done stands for all.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pointer_q <= '0;
      write_pointer_q <= '0;
      write_select_q  <= '0;
      head_q          <= '0;
      valid_q         <= '0;
    end else begin
      if (point_valid) begin
        start_pointer_q <= start_pointer_q + 3'd1;
      end
      write_select_q <= '0;
      if (projection_done[0]) begin
        write_pointer_q                 <= write_pointer_q + 3'd1;
        write_select_q[write_pointer_q] <= 1'b1;
      end
      valid_q <= valid_q | write_select_q;
      if (query_release) begin
        head_q          <= head_q + 3'd1;
        valid_q[head_q] <= 1'b0;
      end
    end
  end

  // Buffer entries
  // Each entry's result is written once per query, so it sits behind its own
  // clock gate instead of a hold multiplexer on every bit.
  for (genvar slot = 0; slot < 8; slot++) begin : gen_entry
    logic [15:0]  index_q;
    logic [278:0] result_q;
    logic         index_write;
    logic         result_clock;

    assign index_write = point_valid && start_pointer_q == 3'(slot);

    pqs_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (write_select_q[slot]),
      .test_enable (test_enable),
      .gated_clock (result_clock)
    );

    always_ff @(posedge clk) begin
      if (index_write) begin
        index_q <= point_data[63:48];
      end
    end

    always_ff @(posedge result_clock) begin
      result_q <= result;
    end

    // Entry bits 296:295 are spare and read as zero.
    assign entry[slot] = {2'b00, result_q, index_q};
  end

  assign buffer_valid  = valid_q;
  assign buffer_head   = head_q;
  assign pager_entry   = entry[pager_select];
  assign sampler_entry = entry[sampler_select];

endmodule
