// Configuration and status registers on clk, and the clk side of the handshake.
// When the synchronized request is seen we copy the held address, direction
// and write data into clk registers, decode them in the next cycle and carry
// out the access in the one after, so the crossing ends at the copies. The
// read data and response are then held with the acknowledge until the request
// falls. After a clk reset we ignore a request until it has been seen low,
// because it may be left over from an access that the hclk side has given up.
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

  // Access pipeline: capture, decode, execute
  logic                   capture;
  logic                   decode_valid_q;
  logic                   execute_valid_q;
  logic                   capture_write_q;
  logic [11:0]            capture_address_q;
  logic [31:0]            capture_data_q;

  logic                   select_control_q;
  logic                   select_status_q;
  logic                   select_volume_q;
  logic                   select_identity_q;
  logic                   select_coefficient_q;
  logic [5:0]             camera_select_q;
  logic [11:0]            index_select_q;

  logic                   protected_ok;
  logic                   access_error;
  logic                   write_ok;
  logic [11:0]            coefficient_read;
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

  assign capture = request_sync && !acknowledge_q && !wait_low_q && !decode_valid_q && !execute_valid_q;

  // Held transfer copies
  // The hclk registers are stable while the request is up, and these copies
  // are the only clk flops that read them. No reset, like the held registers.
  always_ff @(posedge clk) begin
    if (capture) begin
      capture_write_q   <= config_write;
      capture_address_q <= config_address;
      capture_data_q    <= config_write_data;
    end
  end

  // Address decode
  always_ff @(posedge clk) begin
    if (decode_valid_q) begin
      select_control_q     <= capture_address_q[11:2] == 10'h000;
      select_status_q      <= capture_address_q[11:2] == 10'h001;
      select_volume_q      <= capture_address_q[11:2] == 10'h002;
      select_identity_q    <= capture_address_q[11:2] == 10'h003;
      select_coefficient_q <= capture_address_q[11:10] == 2'd0
                           && capture_address_q[9:6] >= 4'd4
                           && capture_address_q[9:6] <= 4'd9
                           && capture_address_q[5:2] < 4'd12;
      for (int c = 0; c < 6; c++)
        camera_select_q[c] <= capture_address_q[9:6] == 4'(c + 4);
      for (int i = 0; i < 12; i++)
        index_select_q[i] <= capture_address_q[5:2] == 4'(i);
    end
  end

  // Protected registers
  assign protected_ok = !enable_q && idle_q;

  always_comb begin
    access_error = 1'b0;
    if (select_control_q) begin
      access_error = capture_write_q && capture_data_q[1] && (!protected_ok || capture_data_q[0]);
    end else if (select_status_q || select_identity_q) begin
      access_error = capture_write_q;
    end else if (select_volume_q || select_coefficient_q) begin
      access_error = capture_write_q && !protected_ok;
    end else begin
      access_error = 1'b1;
    end
  end

  assign write_ok = execute_valid_q && capture_write_q && !access_error;

  // Read data
  always_comb begin
    coefficient_read = 12'd0;
    for (int c = 0; c < 6; c++)
      for (int i = 0; i < 12; i++)
        if (camera_select_q[c] && index_select_q[i])
          coefficient_read = coefficient_read | coefficient_value[c][i];
  end

  always_comb begin
    read_value = 32'd0;
    if (select_control_q) begin
      read_value[0] = enable_q;
    end
    if (select_status_q) begin
      read_value[0]    = idle_q;
      read_value[1]    = enable_q;
      read_value[11:8] = resident_count;
    end
    if (select_volume_q) begin
      read_value[5:0]   = volume_q[5:0];
      read_value[13:8]  = volume_q[11:6];
      read_value[21:16] = volume_q[17:12];
    end
    if (select_identity_q) begin
      read_value[31:8] = IDENTITY;
      read_value[7:0]  = 8'(LANES);
    end
    if (select_coefficient_q) begin
      read_value[11:0] = coefficient_read;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q   <= 1'b0;
      wait_low_q      <= 1'b1;
      core_in_reset_q <= 1'b1;
      decode_valid_q  <= 1'b0;
      execute_valid_q <= 1'b0;
    end else begin
      core_in_reset_q <= 1'b0;
      decode_valid_q  <= capture;
      execute_valid_q <= decode_valid_q;
      if (!request_sync) begin
        wait_low_q <= 1'b0;
      end
      if (execute_valid_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Response, held until the acknowledge falls, with no reset
  always_ff @(posedge clk) begin
    if (execute_valid_q) begin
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
      invalidate_q <= write_ok && select_control_q && capture_data_q[1];
      if (write_ok && select_control_q) begin
        enable_q <= capture_data_q[0];
      end
    end
  end

  // Volume and coefficient registers
  // Each is clock gated by its own write, and the gate also opens in reset
  // so that the synchronous reset reaches the flops.
  assign volume_write = write_ok && select_volume_q;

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
      volume_q <= {capture_data_q[21:16], capture_data_q[13:8], capture_data_q[5:0]};
    end
  end

  for (genvar c = 0; c < 6; c++) begin : gen_camera
    for (genvar i = 0; i < 12; i++) begin : gen_coefficient
      logic [11:0] value_q;

      assign coefficient_write[c][i] = write_ok && select_coefficient_q && camera_select_q[c] && index_select_q[i];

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
          value_q <= capture_data_q[11:0];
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
