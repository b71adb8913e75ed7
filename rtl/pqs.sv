// marmande-pqs point-query deformable sampler, top level
module pqs #(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 27
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   query_valid,
  output logic                   query_ready,
  input  logic [95:0]            query_data,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [127:0]           result_data,
  output logic [15:0]            result_index,
  output logic                   result_last,

  output logic                   slab_request_valid,
  input  logic                   slab_request_ready,
  output logic [31:0]            slab_request_page,

  input  logic                   slab_refill_valid,
  output logic                   slab_refill_ready,
  input  logic [255:0]           slab_refill_data,

  input  logic                   through_in_valid,
  input  logic [511:0]           through_in_data,
  output logic                   through_out_valid,
  output logic [511:0]           through_out_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic reset_n;
  logic hreset_n;

  pqs_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  pqs_reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (hreset_n)
  );

  // Configuration
  logic                config_request;
  logic                config_write;
  logic [11:0]         config_address;
  logic [31:0]         config_write_data;
  logic                config_acknowledge;
  logic [31:0]         config_read_data;
  logic                config_error;
  logic                core_in_reset;
  logic                enable;
  logic                invalidate;
  logic [17:0]         volume_size;
  logic [5:0][143:0]   coefficients;

  pqs_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hreset_n           (hreset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_acknowledge (config_acknowledge),
    .config_read_data   (config_read_data),
    .config_error       (config_error),
    .core_in_reset      (core_in_reset)
  );

  // Unit status
  logic       queue_empty;
  logic       visibility_idle;
  logic       pager_idle;
  logic       refill_idle;
  logic       sampler_idle;
  logic       result_idle;
  logic [3:0] resident_count;

  pqs_config #(
    .LANES (LANES)
  ) u_config (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_acknowledge (config_acknowledge),
    .config_read_data   (config_read_data),
    .config_error       (config_error),
    .core_in_reset      (core_in_reset),
    .enable             (enable),
    .invalidate         (invalidate),
    .volume_size        (volume_size),
    .coefficients       (coefficients),
    .queue_idle         (queue_empty),
    .visibility_idle    (visibility_idle),
    .pager_idle         (pager_idle),
    .refill_idle        (refill_idle),
    .sampler_idle       (sampler_idle),
    .result_idle        (result_idle),
    .resident_count     (resident_count)
  );

  // Query port and queue
  logic        ingress_query_ready;
  logic        write_valid;
  logic [63:0] write_query;
  logic [31:0] write_weights;
  logic        write_allowed;
  logic        point_available;
  logic        point_request;
  logic        point_valid;
  logic [63:0] point_data;
  logic        weight_request;
  logic        weight_valid;
  logic [31:0] weight_data;
  logic        query_release;

  pqs_ingress u_ingress (
    .clk           (clk),
    .reset_n       (reset_n),
    .query_valid   (query_valid),
    .query_ready   (ingress_query_ready),
    .query_data    (query_data),
    .enable        (enable),
    .write_valid   (write_valid),
    .write_query   (write_query),
    .write_weights (write_weights),
    .write_allowed (write_allowed)
  );

  pqs_queue u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .write_valid     (write_valid),
    .write_query     (write_query),
    .write_weights   (write_weights),
    .write_allowed   (write_allowed),
    .point_available (point_available),
    .point_request   (point_request),
    .point_valid     (point_valid),
    .point_data      (point_data),
    .weight_request  (weight_request),
    .weight_valid    (weight_valid),
    .weight_data     (weight_data),
    .query_release   (query_release),
    .empty           (queue_empty)
  );

  // Projection, six cameras in lockstep
  logic              projection_start;
  logic [5:0]        projection_busy;
  logic [5:0]        projection_done;
  logic [5:0]        projection_view_ok;
  logic [5:0][14:0]  projection_u0;
  logic [5:0][14:0]  projection_v0;
  logic [5:0][14:0]  projection_d0;

  for (genvar c = 0; c < 6; c++) begin : gen_projection
    pqs_projection u_projection (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_enable  (scan_en),
      .coefficients (coefficients[c]),
      .start        (projection_start),
      .point        (point_data[47:0]),
      .busy         (projection_busy[c]),
      .done         (projection_done[c]),
      .view_ok      (projection_view_ok[c]),
      .u0           (projection_u0[c]),
      .v0           (projection_v0[c]),
      .d0           (projection_d0[c])
    );
  end

  // Projected-query buffer
  logic [7:0]   buffer_valid;
  logic [2:0]   buffer_head;
  logic [2:0]   pager_select;
  logic [296:0] pager_entry;
  logic [2:0]   sampler_select;
  logic [296:0] sampler_entry;

  pqs_visibility u_visibility (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .volume_size        (volume_size),
    .point_available    (point_available),
    .point_request      (point_request),
    .point_valid        (point_valid),
    .point_data         (point_data),
    .projection_start   (projection_start),
    .projection_done    (projection_done),
    .projection_view_ok (projection_view_ok),
    .projection_u0      (projection_u0),
    .projection_v0      (projection_v0),
    .projection_d0      (projection_d0),
    .buffer_valid       (buffer_valid),
    .buffer_head        (buffer_head),
    .pager_select       (pager_select),
    .pager_entry        (pager_entry),
    .sampler_select     (sampler_select),
    .sampler_entry      (sampler_entry),
    .query_release      (query_release),
    .idle               (visibility_idle)
  );

  // Paging and refill
  logic             pager_request_valid;
  logic             request_accepted;
  logic [2:0]       request_slot;
  logic             resident_valid;
  logic [2:0]       resident_slot;
  logic             completion_valid;
  logic [7:0]       completion_sequence;
  logic [7:0][31:0] slot_tag;
  logic [7:0]       slot_resident;
  logic [7:0]       lookup_sequence;
  logic             head_walked;
  logic             refill_ready;
  logic [7:0]       refill_write_enable;
  logic [7:0][7:0]  refill_write_address;
  logic [63:0]      refill_write_data;
  logic [7:0]       refill_write_taken;

  pqs_pager u_pager (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .volume_size         (volume_size),
    .invalidate          (invalidate),
    .buffer_valid        (buffer_valid),
    .buffer_head         (buffer_head),
    .pager_select        (pager_select),
    .pager_entry         (pager_entry),
    .query_release       (query_release),
    .slab_request_valid  (pager_request_valid),
    .slab_request_ready  (slab_request_ready),
    .slab_request_page   (slab_request_page),
    .request_accepted    (request_accepted),
    .request_slot        (request_slot),
    .resident_valid      (resident_valid),
    .resident_slot       (resident_slot),
    .completion_valid    (completion_valid),
    .completion_sequence (completion_sequence),
    .slot_tag            (slot_tag),
    .slot_resident       (slot_resident),
    .lookup_sequence     (lookup_sequence),
    .head_walked         (head_walked),
    .resident_count      (resident_count),
    .idle                (pager_idle)
  );

  pqs_refill u_refill (
    .clk               (clk),
    .reset_n           (reset_n),
    .slab_refill_valid (slab_refill_valid),
    .slab_refill_ready (refill_ready),
    .slab_refill_data  (slab_refill_data),
    .request_accepted  (request_accepted),
    .request_slot      (request_slot),
    .write_enable      (refill_write_enable),
    .write_address     (refill_write_address),
    .write_data        (refill_write_data),
    .write_taken       (refill_write_taken),
    .resident_valid    (resident_valid),
    .resident_slot     (resident_slot),
    .idle              (refill_idle)
  );

  // Sampler
  logic [7:0]       read_enable;
  logic [7:0][7:0]  read_address;
  logic [2:0]       crossbar_parity;
  logic [7:0]       crossbar_clamp;
  logic             lane_load;
  logic             lane_op_valid;
  logic [2:0]       lane_op_byte;
  logic [4:0]       lane_op_slot;
  logic [11:0]      lane_op_fraction;
  logic [7:0]       lane_op_weight;
  logic             lane_op_last;
  logic             result_open;
  logic [15:0]      result_open_index;
  logic             result_open_empty;
  logic             result_done;

  pqs_sampler #(
    .LANES (LANES)
  ) u_sampler (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .volume_size         (volume_size),
    .buffer_valid        (buffer_valid),
    .buffer_head         (buffer_head),
    .sampler_select      (sampler_select),
    .sampler_entry       (sampler_entry),
    .query_release       (query_release),
    .weight_request      (weight_request),
    .weight_valid        (weight_valid),
    .weight_data         (weight_data),
    .slot_tag            (slot_tag),
    .slot_resident       (slot_resident),
    .lookup_sequence     (lookup_sequence),
    .head_walked         (head_walked),
    .completion_valid    (completion_valid),
    .completion_sequence (completion_sequence),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .crossbar_parity     (crossbar_parity),
    .crossbar_clamp      (crossbar_clamp),
    .lane_load           (lane_load),
    .lane_op_valid       (lane_op_valid),
    .lane_op_byte        (lane_op_byte),
    .lane_op_slot        (lane_op_slot),
    .lane_op_fraction    (lane_op_fraction),
    .lane_op_weight      (lane_op_weight),
    .lane_op_last        (lane_op_last),
    .result_open         (result_open),
    .result_open_index   (result_open_index),
    .result_open_empty   (result_open_empty),
    .result_done         (result_done),
    .idle                (sampler_idle)
  );

  // Slab banks and corner crossbar
  logic [7:0][63:0] bank_data;
  logic [7:0][63:0] corner_data;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    pqs_slab_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .write_enable  (refill_write_enable[b]),
      .write_address (refill_write_address[b]),
      .write_data    (refill_write_data),
      .read_data     (bank_data[b]),
      .write_taken   (refill_write_taken[b])
    );
  end

  pqs_crossbar u_crossbar (
    .bank_data       (bank_data),
    .crossbar_parity (crossbar_parity),
    .crossbar_clamp  (crossbar_clamp),
    .corner_data     (corner_data)
  );

  // Lanes
  logic [LANES-1:0]       lane_result_write;
  logic [LANES-1:0][4:0]  lane_result_slot;
  logic [LANES-1:0][15:0] lane_result_value;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    pqs_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (scan_en),
      .corner_data      (corner_data),
      .lane_load        (lane_load),
      .lane_op_valid    (lane_op_valid),
      .lane_op_byte     (lane_op_byte),
      .lane_op_slot     (lane_op_slot),
      .lane_op_fraction (lane_op_fraction),
      .lane_op_weight   (lane_op_weight),
      .lane_op_last     (lane_op_last),
      .result_write     (lane_result_write[l]),
      .result_slot      (lane_result_slot[l]),
      .result_value     (lane_result_value[l])
    );
  end

  // Results
  logic result_unit_valid;

  pqs_result #(
    .LANES (LANES)
  ) u_result (
    .clk               (clk),
    .reset_n           (reset_n),
    .result_open       (result_open),
    .result_open_index (result_open_index),
    .result_open_empty (result_open_empty),
    .lane_result_write (lane_result_write),
    .lane_result_slot  (lane_result_slot),
    .lane_result_value (lane_result_value),
    .result_valid      (result_unit_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_index      (result_index),
    .result_last       (result_last),
    .result_done       (result_done),
    .idle              (result_idle)
  );

  // Handshake outputs
  // Gated with the registered reset, so that no port offers or accepts a
  // transfer at an edge at which the logic behind it is in reset.
  assign query_ready        = ingress_query_ready && reset_n;
  assign result_valid       = result_unit_valid && reset_n;
  assign slab_request_valid = pager_request_valid && reset_n;
  assign slab_refill_ready  = refill_ready && reset_n;

  // Through bus
  pqs_through_bus u_through_bus (
    .clk         (clk),
    .test_enable (scan_en),
    .in_valid    (through_in_valid),
    .in_data     (through_in_data),
    .out_valid   (through_out_valid),
    .out_data    (through_out_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
