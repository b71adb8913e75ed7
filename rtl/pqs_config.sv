// Configuration and status registers on clk, and the clk side of the handshake.
// A synchronized request starts one access, which is decoded, checked and
// carried out in a single cycle, and the read data and response are held with
// the acknowledge until the request falls. After a clk reset we ignore a
// request until it has been seen low, because it may be left over from an
// access that the hclk side has since given up.
module pqs_config #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              config_request,
  input  logic              config_write,
  input  logic [11:0]       config_address,
  input  logic [31:0]       config_write_data,
  output logic              config_acknowledge,
  output logic [31:0]       config_read_data,
  output logic              config_error,
  output logic              core_in_reset,

  output logic              enable,
  output logic              invalidate,
  output logic [17:0]       volume_size,
  output logic [5:0][143:0] coefficients,

  input  logic              queue_idle,
  input  logic              visibility_idle,
  input  logic              pager_idle,
  input  logic              refill_idle,
  input  logic              sampler_idle,
  input  logic              result_idle,
  input  logic [3:0]        resident_count
);

  localparam logic [23:0] IDENTITY = 24'h505153;

  logic                   request_sync;
  logic                   acknowledge_q;
  logic                   wait_low_q;
  logic                   core_in_reset_q;
  logic                   enable_q;
  logic                   invalidate_q;
  logic                   idle_q;
  logic [17:0]            volume_q;
  logic [5:0][11:0][11:0] coefficient_value;
  logic [31:0]            read_data_q;
  logic                   error_q;

  logic                   access;
  logic                   protected_ok;
  logic                   select_control;
  logic                   select_status;
  logic                   select_volume;
  logic                   select_identity;
  logic                   select_coefficient;
  logic [3:0]             camera;
  logic [3:0]             coefficient_index;
  logic                   access_error;
  logic [31:0]            read_value;
  logic                   volume_write;
  logic [5:0][11:0]       coefficient_write;
  logic                   volume_clock;
  logic [5:0][11:0]       coefficient_clock;

  // Request synchronizer
  // Resets to 1 so that its reset value is not taken for the request being low.
  pqs_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  assign access = request_sync && !acknowledge_q && !wait_low_q;

  // Address decode
  assign camera            = config_address[9:6] - 4'd4;
  assign coefficient_index = config_address[5:2];

  assign select_control     = config_address[11:2] == 10'h000;
  assign select_status      = config_address[11:2] == 10'h001;
  assign select_volume      = config_address[11:2] == 10'h002;
  assign select_identity    = config_address[11:2] == 10'h003;
  assign select_coefficient = (config_address[11:10] == 2'd0)
                           && (config_address[9:6] >= 4'd4)
                           && (config_address[9:6] <= 4'd9)
                           && (coefficient_index < 4'd12);

  // Protected registers
  assign protected_ok = !enable_q && idle_q;

  always_comb begin
    access_error = 1'b0;
    if (select_control) begin
      access_error = config_write && config_write_data[1] && (!protected_ok || config_write_data[0]);
    end else if (select_status || select_identity) begin
      access_error = config_write;
    end else if (select_volume || select_coefficient) begin
      access_error = config_write && !protected_ok;
    end else begin
      access_error = 1'b1;
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (select_control) begin
      read_value[0] = enable_q;
    end
    if (select_status) begin
      read_value[0]    = idle_q;
      read_value[1]    = enable_q;
      read_value[11:8] = resident_count;
    end
    if (select_volume) begin
      read_value[5:0]   = volume_q[5:0];
      read_value[13:8]  = volume_q[11:6];
      read_value[21:16] = volume_q[17:12];
    end
    if (select_identity) begin
      read_value[31:8] = IDENTITY;
      read_value[7:0]  = 8'(LANES);
    end
    if (select_coefficient) begin
      read_value[11:0] = coefficient_value[camera[2:0]][coefficient_index];
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q   <= 1'b0;
      wait_low_q      <= 1'b1;
      core_in_reset_q <= 1'b1;
    end else begin
      core_in_reset_q <= 1'b0;
      if (!request_sync) begin
        wait_low_q <= 1'b0;
      end
      if (access) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Response, held until the acknowledge falls, with no reset
  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= read_value;
      error_q     <= access_error;
    end
  end

  // Control and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q     <= 1'b0;
      invalidate_q <= 1'b0;
      idle_q       <= 1'b0;
    end else begin
      idle_q       <= queue_idle && visibility_idle && pager_idle && refill_idle && sampler_idle && result_idle;
      invalidate_q <= access && config_write && select_control && !access_error && config_write_data[1];
      if (access && config_write && select_control && !access_error) begin
        enable_q <= config_write_data[0];
      end
    end
  end

  // Volume and coefficient registers
  // Each is clock gated by its own write, and the gate also opens in reset
  // so that the synchronous reset reaches the flops.
  assign volume_write = access && config_write && select_volume && !access_error;

  pqs_clock_gate u_volume_gate (
    .clk         (clk),
    .enable      (volume_write || !reset_n),
    .test_enable (test_enable),
    .gated_clock (volume_clock)
  );

  always_ff @(posedge volume_clock) begin
    if (!reset_n) begin
      volume_q <= 18'd0;
    end else begin
      volume_q <= {config_write_data[21:16], config_write_data[13:8], config_write_data[5:0]};
    end
  end

  for (genvar c = 0; c < 6; c++) begin : gen_camera
    for (genvar i = 0; i < 12; i++) begin : gen_coefficient
      logic [11:0] value_q;

      assign coefficient_write[c][i] = access && config_write && select_coefficient && !access_error
                                    && (camera == 4'(c)) && (coefficient_index == 4'(i));

      pqs_clock_gate u_gate (
        .clk         (clk),
        .enable      (coefficient_write[c][i] || !reset_n),
        .test_enable (test_enable),
        .gated_clock (coefficient_clock[c][i])
      );

      always_ff @(posedge coefficient_clock[c][i]) begin
        if (!reset_n) begin
          value_q <= 12'd0;
        end else begin
          value_q <= config_write_data[11:0];
        end
      end

      assign coefficient_value[c][i]      = value_q;
      assign coefficients[c][12*i +: 12] = value_q;
    end
  end

  assign config_acknowledge = acknowledge_q;
  assign config_read_data   = read_data_q;
  assign config_error       = error_q;
  assign core_in_reset      = core_in_reset_q;
  assign enable             = enable_q;
  assign invalidate         = invalidate_q;
  assign volume_size        = volume_q;

endmodule
