// Rate bench of pqs: the steady-state pace of one stream, held to upper bars
module pqs_rate_tb #(
  parameter int LANES = 2
);

  timeunit 1ps;
  timeprecision 1ps;

  import pqs_tb_pkg::*;

  localparam int SCAN_CHAINS = 27;
  localparam int HCLK_PERIOD_PS = 2500;
  localparam int EDGE_MARGIN_PS = 60;
  localparam int STALL_LIMIT = 5000;
  localparam int IDLE_POLL_LIMIT = 400;
  localparam int MIN_WINDOW_SAMPLES = 200;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic clk_sample = 1'b0;
  logic hclk_sample = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int clk_period_ps = 889;
  int clk_high_ps = 444;
  int hclk_phase_ps = 0;
  int unsigned cycle = 0;

  // query port
  logic query_valid;
  logic query_ready;
  logic [95:0] query_data;

  // result port
  logic result_valid;
  logic result_ready;
  logic [127:0] result_data;
  logic [15:0] result_index;
  logic result_last;

  // slab ports
  logic slab_request_valid;
  logic slab_request_ready;
  logic [31:0] slab_request_page;
  logic slab_refill_valid;
  logic slab_refill_ready;
  logic [255:0] slab_refill_data;

  // through bus, idle in this bench
  logic through_in_valid = 1'b0;
  logic [511:0] through_in_data = '0;
  logic through_out_valid;
  logic [511:0] through_out_data;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pqs #(
    .LANES(LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .query_valid       (query_valid),
    .query_ready       (query_ready),
    .query_data        (query_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_index      (result_index),
    .result_last       (result_last),
    .slab_request_valid(slab_request_valid),
    .slab_request_ready(slab_request_ready),
    .slab_request_page (slab_request_page),
    .slab_refill_valid (slab_refill_valid),
    .slab_refill_ready (slab_refill_ready),
    .slab_refill_data  (slab_refill_data),
    .through_in_valid  (through_in_valid),
    .through_in_data   (through_in_data),
    .through_out_valid (through_out_valid),
    .through_out_data  (through_out_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Reference of the rst_n synchronizer, as in pqs_tb. The sources and the
  // sink restart while core_open is low.
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic core_open;
  bit enable_clear = 1'b1;

  assign core_open = core_sync_second;

  always @(posedge clk_sample) begin
    core_sync_first <= #(DRIVE_DELAY_PS) rst_n;
    core_sync_second <= #(DRIVE_DELAY_PS) core_sync_first;
    cycle <= #(DRIVE_DELAY_PS) cycle + 1;
  end

  pqs_tb_query_source u_query_source (
    .clk_sample  (clk_sample),
    .core_open   (core_open),
    .enable_clear(enable_clear),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_data  (query_data)
  );

  pqs_tb_result_sink u_result_sink (
    .clk_sample  (clk_sample),
    .core_open   (core_open),
    .cycle       (cycle),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .result_index(result_index),
    .result_last (result_last)
  );

  pqs_tb_slab_source u_slab_source (
    .clk_sample        (clk_sample),
    .core_open         (core_open),
    .cycle             (cycle),
    .slab_request_valid(slab_request_valid),
    .slab_request_ready(slab_request_ready),
    .slab_request_page (slab_request_page),
    .slab_refill_valid (slab_refill_valid),
    .slab_refill_ready (slab_refill_ready),
    .slab_refill_data  (slab_refill_data)
  );

  pqs_tb_port_monitor u_port_monitor (
    .clk_sample        (clk_sample),
    .cycle             (cycle),
    .core_open         (core_open),
    .query_valid       (query_valid),
    .query_ready       (query_ready),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_index      (result_index),
    .result_last       (result_last),
    .slab_request_valid(slab_request_valid),
    .slab_request_ready(slab_request_ready),
    .slab_request_page (slab_request_page),
    .slab_refill_valid (slab_refill_valid),
    .slab_refill_ready (slab_refill_ready)
  );

  pqs_tb_ahb_master u_ahb (
    .hclk_sample  (hclk_sample),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp)
  );

  // Reset release

  function automatic bit near_edge(int period, int first_edge, int margin);
    int phase;
    phase = int'((longint'($time) - longint'(first_edge)) % longint'(period));
    if (phase < 0)
      phase += period;
    return phase < margin || phase > period - margin;
  endfunction

  task automatic step_off_edges(bit core, bit host);
    while ((core && near_edge(clk_period_ps, clk_period_ps - clk_high_ps, EDGE_MARGIN_PS))
           || (host && near_edge(HCLK_PERIOD_PS, hclk_phase_ps + HCLK_PERIOD_PS / 2,
                                 EDGE_MARGIN_PS)))
      #(EDGE_MARGIN_PS);
  endtask

  // Register access

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_response_t response;
    logic [31:0] unused;
    if (address == CTRL_ADDRESS && data[0])
      enable_clear = 1'b0;
    u_ahb.transfer(1'b1, address, 3'd2, data, response, unused);
    if (response != AHB_OKAY)
      fail($sformatf("write of %h to %h got %s", data, address, response_name(response)));
    if (address == VOLUME_ADDRESS)
      u_slab_source.volume_size = {data[21:16], data[13:8], data[5:0]};
  endtask

  // After the power-up reset the first reads may still get ERROR
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input int tries = 1);
    ahb_response_t response;
    for (int attempt = 0; attempt < tries; attempt++) begin
      u_ahb.transfer(1'b0, address, 3'd2, '0, response, data);
      if (response == AHB_OKAY)
        return;
    end
    fail($sformatf("read of %h got %s", address, response_name(response)));
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_register(ID_ADDRESS, id, 8);
    if (id[31:8] != ID_CODE)
      fail($sformatf("ID reads %h", id));
    if (int'(id[7:0]) != LANES)
      fail($sformatf("ID gives LANES = %0d, the bench built the block with %0d", id[7:0], LANES));
  endtask

  // Case files

  logic [43:0] config_writes[0:MAX_CONFIG];
  logic [31:0] frame_words[0:1];
  logic [31:0] sample_counts[0:MAX_ENTRIES];
  int config_count = 0;

  task automatic load_case(string case_name);
    string path;
    path = {"tests/cases/", case_name, "/config.hex"};
    config_writes[0] = '1;
    $readmemh(path, config_writes);
    if (config_writes[0] == '1 || int'(config_writes[0]) > MAX_CONFIG
        || config_writes[0] == 0) begin
      fail($sformatf("cannot read %s", path));
      config_count = 0;
    end else begin
      config_count = int'(config_writes[0]);
    end

    path = {"tests/cases/", case_name, "/frame.hex"};
    frame_words[0] = '1;
    $readmemh(path, frame_words);
    if (frame_words[0] != 1)
      fail($sformatf("cannot read %s", path));
    u_slab_source.frame = frame_words[1];

    u_query_source.load(case_name);
    u_result_sink.load(case_name);
    u_slab_source.load(case_name);
    if (u_query_source.count != u_result_sink.count)
      fail($sformatf("case %s has %0d queries and %0d expected results", case_name,
                     u_query_source.count, u_result_sink.count));

    path = {"tests/cases/", case_name, "/samples.hex"};
    sample_counts[0] = '1;
    $readmemh(path, sample_counts);
    if (sample_counts[0] == '1 || int'(sample_counts[0]) != u_result_sink.count)
      fail($sformatf("cannot read %s, or its count differs from the queries", path));
  endtask

  // Stream

  function automatic int progress();
    return u_port_monitor.queries + u_port_monitor.result_beats + u_port_monitor.requests
      + u_port_monitor.refill_beats;
  endfunction

  task automatic report_state();
    $display("  queries taken %0d of %0d, results %0d of %0d (beat %0d), requests %0d,",
             u_port_monitor.queries, u_query_source.count, u_result_sink.received,
             u_result_sink.count, u_result_sink.beat, u_port_monitor.requests);
    $display("  refill beats %0d, pages queued at the source %0d", u_port_monitor.refill_beats,
             u_slab_source.pages.size());
  endtask

  task automatic stream();
    int last_progress;
    int still;
    u_query_source.running = 1'b1;
    last_progress = progress();
    still = 0;
    while (u_result_sink.received < u_result_sink.count) begin
      @(posedge clk_sample);
      if (progress() != last_progress) begin
        last_progress = progress();
        still = 0;
      end else begin
        still++;
        if (still == STALL_LIMIT) begin
          fail($sformatf("no transfer on any port for %0d cycles", STALL_LIMIT));
          report_state();
          break;
        end
      end
    end
    u_query_source.running = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < IDLE_POLL_LIMIT; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[0]) begin
        u_slab_source.check_order_done();
        return;
      end
    end
    fail($sformatf("STATUS.idle not set after %0d reads", IDLE_POLL_LIMIT));
    report_state();
  endtask

  task automatic check_end();
    repeat (8) @(posedge clk_sample);
    if (u_result_sink.received != u_result_sink.count)
      fail($sformatf("%0d of %0d results arrived", u_result_sink.received, u_result_sink.count));
    if (result_valid || slab_request_valid)
      fail("a result or slab request is still offered at the end");
    if (u_slab_source.pages.size() != 0)
      fail($sformatf("%0d refills outstanding at the end", u_slab_source.pages.size()));
    if (u_port_monitor.result_beats != 4 * u_port_monitor.queries)
      fail($sformatf("%0d queries taken but %0d result beats sent", u_port_monitor.queries,
                     u_port_monitor.result_beats));
    if (u_port_monitor.refill_beats != 64 * u_port_monitor.requests)
      fail($sformatf("%0d requests taken but %0d refill beats", u_port_monitor.requests,
                     u_port_monitor.refill_beats));
  endtask

  // Figures and bars
  // A bar is compared at the printed precision of a thousandth of a cycle,
  // so that a figure equal to its bar as printed passes.

  function automatic longint thousandths(real value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  task automatic hold_to_bar(string figure_name, real figure, string bar_name);
    real bar;
    if (!$value$plusargs({bar_name, "=%f"}, bar)) begin
      fail($sformatf("no +%s given for %s", bar_name, figure_name));
      return;
    end
    if (thousandths(figure) > thousandths(bar))
      fail($sformatf("rate: %s %0.3f is over its bar %0.3f", figure_name, figure, bar));
    else
      $display("rate: %s %0.3f within its bar %0.3f", figure_name, figure, bar);
  endtask

  // The window runs from the first result that starts after the last refill
  // beat and after the warm-up, to the last result, trimmed to whole
  // repeats of the stream's pattern. Its samples are those of the queries
  // after the first, since the first query's samples were taken before its
  // result started.
  task automatic measure(string stream_name, int warm_up_queries, int pattern_queries,
                         int min_window_queries, bit hold_samples);
    int first;
    int last;
    int unsigned cycles;
    int unsigned interval;
    int unsigned shortest;
    int unsigned longest;
    longint samples;
    real cycles_per_query;
    real lane_cycles_per_sample;

    last = u_result_sink.count - 1;
    first = -1;
    for (int q = warm_up_queries; q <= last; q++) begin
      if (u_result_sink.first_beat_cycle[q] > u_slab_source.last_beat_cycle) begin
        first = q;
        break;
      end
    end
    if (first >= 0)
      last -= (last - first) % pattern_queries;
    if (u_result_sink.received != u_result_sink.count || first < 0
        || last - first < min_window_queries) begin
      fail($sformatf("%s: fewer than %0d queries in the window, nothing measured", stream_name,
                     min_window_queries));
      return;
    end

    cycles = u_result_sink.first_beat_cycle[last] - u_result_sink.first_beat_cycle[first];
    samples = 0;
    for (int q = first + 1; q <= last; q++)
      samples += longint'(sample_counts[q+1]);
    shortest = cycles;
    longest = 0;
    for (int q = first + pattern_queries; q <= last; q++) begin
      interval = u_result_sink.first_beat_cycle[q]
               - u_result_sink.first_beat_cycle[q-pattern_queries];
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    $display("rate: %s at LANES %0d, queries %0d to %0d, %0d samples, %0d cycles", stream_name,
             LANES, first, last, samples, cycles);
    if (pattern_queries == 1)
      $display("rate: results start %0d to %0d cycles apart", shortest, longest);
    else
      $display("rate: results %0d queries apart start %0d to %0d cycles apart", pattern_queries,
               shortest, longest);

    cycles_per_query = real'(cycles) / real'(last - first);
    $display("FIGURE cycles_per_query %0.3f", cycles_per_query);
    hold_to_bar("cycles_per_query", cycles_per_query, "cycles_per_query_bar");

    if (samples == 0) begin
      if ($test$plusargs("lane_cycles_per_sample_bar"))
        fail($sformatf("%s has no samples, so lane_cycles_per_sample cannot be measured",
                       stream_name));
      return;
    end
    if (samples < longint'(MIN_WINDOW_SAMPLES)) begin
      fail($sformatf("%s: only %0d samples in the window", stream_name, samples));
      return;
    end
    lane_cycles_per_sample = real'(LANES) * real'(cycles) / real'(samples);
    $display("FIGURE lane_cycles_per_sample %0.3f", lane_cycles_per_sample);
    if (hold_samples)
      hold_to_bar("lane_cycles_per_sample", lane_cycles_per_sample, "lane_cycles_per_sample_bar");
    else if ($test$plusargs("lane_cycles_per_sample_bar"))
      fail($sformatf("%s holds cycles_per_query alone, but a lane_cycles_per_sample bar was given",
                     stream_name));
    else
      $display("rate: lane_cycles_per_sample of %s follows from cycles_per_query, no bar",
               stream_name);
  endtask

  // Main sequence

  string stream_name = "";
  string case_name = "";
  int warm_up_queries = 8;
  int pattern_queries = 1;
  int min_window_queries = 24;
  bit hold_samples = 1'b1;
  int seed = 1;
  real period_ns = 0.889;
  int unsigned watchdog_cycles = 100000;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("stream=%s", stream_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($urandom(seed));
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    hclk_phase_ps = $urandom_range(HCLK_PERIOD_PS - 1);
    $display("pqs_rate_tb: stream %s, LANES %0d, seed %0d, clk %0d ps, hclk phase %0d ps",
             stream_name, LANES, seed, clk_period_ps, hclk_phase_ps);
    fork
      forever begin
        #(clk_period_ps - clk_high_ps - SAMPLE_SKEW_PS) clk_sample = 1'b1;
        #(SAMPLE_SKEW_PS) clk = 1'b1;
        #(clk_high_ps - SAMPLE_SKEW_PS) clk_sample = 1'b0;
        #(SAMPLE_SKEW_PS) clk = 1'b0;
      end
      begin
        #(hclk_phase_ps);
        forever begin
          #(HCLK_PERIOD_PS / 2 - SAMPLE_SKEW_PS) hclk_sample = 1'b1;
          #(SAMPLE_SKEW_PS) hclk = 1'b1;
          #(HCLK_PERIOD_PS / 2 - SAMPLE_SKEW_PS) hclk_sample = 1'b0;
          #(SAMPLE_SKEW_PS) hclk = 1'b0;
        end
      end
    join_none
  end

  // watchdog
  always @(posedge clk_sample) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      report_state();
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    // both resets from time zero, released after the specification's overlap
    #1;
    #(4 * HCLK_PERIOD_PS);
    step_off_edges(1, 0);
    rst_n = 1'b1;
    step_off_edges(0, 1);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk_sample);
    check_id();

    case (stream_name)
      "one_view": case_name = "rate_one_view";
      "unseen": case_name = "rate_unseen";
      "workload": case_name = "workload";
      "mixed": begin
        // One seen query then two unseen ones. The projected-query buffer
        // fills while the pages load, and where the projection sets the pace
        // the lanes spend a few dozen queries working off that lead, so the
        // window starts late and holds whole groups of three.
        case_name = "rate_mixed";
        warm_up_queries = 150;
        pattern_queries = 3;
        min_window_queries = 300;
        hold_samples = 1'b0;
      end
      default: fail($sformatf("unknown stream '%s'", stream_name));
    endcase

    if (case_name != "") begin
      // no backpressure on any port
      u_query_source.gap_percent = 0;
      u_query_source.withdraw_percent = 0;
      u_result_sink.ready_percent = 100;
      u_slab_source.request_ready_percent = 100;
      u_slab_source.refill_gap_percent = 0;
      u_slab_source.latency_limit = 0;

      load_case(case_name);
      for (int i = 1; i <= config_count; i++)
        write_register(config_writes[i][43:32], config_writes[i][31:0]);
      stream();
      wait_idle();
      check_end();
      measure(stream_name, warm_up_queries, pattern_queries, min_window_queries, hold_samples);
    end

    $display("pqs_rate_tb: %0d cycles, %0d queries, %0d requests", cycle,
             u_port_monitor.queries, u_port_monitor.requests);
    if (failure_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failure_count);
    $finish;
  end

endmodule
