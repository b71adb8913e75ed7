// AHB-Lite slave on hclk and the hclk side of the configuration handshake.
// The address phase is registered, and the slave answers in the data phase:
// a transfer with a bad size or alignment, or one that starts while clk is
// seen in reset, gets an ERROR without a handshake, and every other transfer
// raises the request with its held address, direction and write data and
// keeps ahb_hreadyout low until the clk side acknowledges. A request is only
// raised once the acknowledge of the one before has been seen low, so a late
// acknowledge is never taken for a new access.
//
// The slave acts on bus signals only once its reset synchronizer has shown
// that hresetn was high at the edge that sampled them. Address and control
// are sampled at the address phase, where AHB-Lite has the bus idle in
// reset. Write data is sampled at the first data-phase edge, which a master
// in reset may drive freely, so a write raises its request two edges later,
// when the synchronizer has carried hresetn of that edge.
module pqs_ahb_slave (
  input  logic        hclk,
  input  logic        hreset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        config_request,
  output logic        config_write,
  output logic [11:0] config_address,
  output logic [31:0] config_write_data,
  input  logic        config_acknowledge,
  input  logic [31:0] config_read_data,
  input  logic        config_error,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_DATA,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        hresp_q;
  logic        request_q;
  logic        phase_q;
  logic        held_q;
  logic        phase_seen;
  logic        format_error_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        address_phase;

  // Synchronizers
  // The acknowledge resets to 1, so that after an hclk reset no request is
  // raised before the real acknowledge has been seen low. Both synchronizers
  // leave reset together, so the clk reset state is known by then.
  pqs_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hreset_n),
    .data_in  (config_acknowledge),
    .data_out (acknowledge_sync)
  );

  pqs_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset_n  (hreset_n),
    .data_in  (core_in_reset),
    .data_out (core_reset_sync)
  );

  // Address phase
  // phase_q has no reset: the synchronizer holds the slave in reset for two
  // edges after hresetn rises, and a master may start a transfer at the
  // first of them. phase_q follows the bus in every cycle, and the bus is
  // idle while hresetn is asserted, so it is low in reset. held_q keeps an
  // address phase that the state machine's last reset edge did not see, so
  // that such a transfer is held with ahb_hreadyout low and served once the
  // state machine runs. Both follow the bus and need no reset.
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign phase_seen    = phase_q || held_q;

  always_ff @(posedge hclk) begin
    phase_q <= address_phase;
    held_q  <= phase_q && !hreset_n;
    if (address_phase) begin
      write_q        <= ahb_hwrite;
      address_q      <= ahb_haddr;
      format_error_q <= (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
    end
  end

  // Data phase and handshake
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      state_q   <= STATE_IDLE;
      ready_q   <= 1'b1;
      hresp_q   <= 1'b0;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        // A write's data was sampled at the edge that left IDLE. This state
        // holds the request back until that edge's hresetn has come through
        // the synchronizer: had it been low, the state machine is in reset
        // at the edge that would raise the request.
        STATE_HOLD: begin
          state_q <= STATE_DATA;
        end

        STATE_DATA: begin
          if (core_reset_sync) begin
            state_q <= STATE_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!acknowledge_sync) begin
            state_q   <= STATE_WAIT;
            request_q <= 1'b1;
          end
        end

        STATE_WAIT: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            if (config_error) begin
              state_q <= STATE_ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              state_q <= STATE_IDLE;
              ready_q <= 1'b1;
            end
          end else if (core_reset_sync) begin
            state_q   <= STATE_ERROR_FIRST;
            request_q <= 1'b0;
            hresp_q   <= 1'b1;
          end
        end

        STATE_ERROR_FIRST: begin
          state_q <= STATE_ERROR_SECOND;
          ready_q <= 1'b1;
        end

        default: begin
          hresp_q <= 1'b0;
          if (!phase_seen) begin
            state_q <= STATE_IDLE;
          end else if (format_error_q || core_reset_sync) begin
            state_q <= STATE_ERROR_FIRST;
            ready_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (write_q) begin
            state_q <= STATE_HOLD;
            ready_q <= 1'b0;
          end else if (!acknowledge_sync) begin
            state_q   <= STATE_WAIT;
            ready_q   <= 1'b0;
            request_q <= 1'b1;
          end else begin
            state_q <= STATE_DATA;
            ready_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held transfer registers
  // No reset, so that a reset on either side cannot change what a
  // handshake in flight delivers. The write data is taken at the first
  // data-phase edge only (phase_q is high there and nowhere else in the
  // data phase), and held until the next transfer's.
  always_ff @(posedge hclk) begin
    if (phase_q) begin
      write_data_q <= ahb_hwdata;
    end
    if (state_q == STATE_WAIT && acknowledge_sync) begin
      read_data_q <= config_read_data;
    end
  end

  assign config_request    = request_q;
  assign config_write      = write_q;
  assign config_address    = address_q;
  assign config_write_data = write_data_q;

  // The first data-phase cycle is a wait state, before the state machine
  // has seen the registered address phase, and so is a cycle with an
  // address phase held from the state machine's reset.
  assign ahb_hrdata    = read_data_q;
  assign ahb_hreadyout = ready_q && !phase_seen;
  assign ahb_hresp     = hresp_q;

endmodule
