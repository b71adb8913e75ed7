// Result buffer for one query. Lane writes land in the channel registers
// (channel slot * LANES + lane) and are marked as written. Once the sampler
// has opened the result and all 32 channels are in, or at once for a query
// with no view, the four beats go out on the result port. result_done pulses
// in the cycle after beat 3 is taken.
module pqs_result #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   result_open,
    input  logic [15:0]            result_open_index,
    input  logic                   result_open_empty,
    input  logic [LANES-1:0]       lane_result_write,
    input  logic [LANES-1:0][4:0]  lane_result_slot,
    input  logic [LANES-1:0][15:0] lane_result_value,
    output logic                   result_valid,
    input  logic                   result_ready,
    output logic [127:0]           result_data,
    output logic [15:0]            result_index,
    output logic                   result_last,
    output logic                   result_done,
    output logic                   idle
);

  // channel writes
  logic [31:0]       channel_write;
  logic [31:0][15:0] channel_q;

  always_comb begin
    for (int channel = 0; channel < 32; channel++) begin
      channel_write[channel] = lane_result_write[channel % LANES]
                             && (lane_result_slot[channel % LANES] == 5'(channel / LANES));
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 32; channel++) begin
      if (channel_write[channel]) begin
        channel_q[channel] <= lane_result_value[channel % LANES];
      end
    end
  end

  // open result
  logic        open_q;
  logic        empty_q;
  logic [15:0] index_q;
  logic [31:0] written_q;
  logic        valid_q;
  logic [1:0]  beat_q;
  logic        done_q;
  logic        idle_q;
  logic [3:0]  beat_select_q;

  logic        open_next;
  logic        empty_next;
  logic [31:0] written_next;
  logic        complete;
  logic        take;
  logic        final_take;
  logic [1:0]  beat_next;

  // Lane writes may arrive before, with or after result_open, so the beats
  // start on whichever of the two completes the result.
  always_comb begin
    open_next    = open_q | result_open;
    empty_next   = result_open ? result_open_empty : empty_q;
    written_next = written_q | channel_write;
    complete     = open_next & (empty_next | (&written_next));
    take         = valid_q & result_ready;
    final_take   = take & (beat_q == 2'd3);
    beat_next    = final_take ? 2'd0 : take ? beat_q + 2'd1 : beat_q;
  end

  always_ff @(posedge clk) begin
    if (result_open) begin
      index_q <= result_open_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q        <= 1'b0;
      empty_q       <= 1'b1;
      written_q     <= '0;
      valid_q       <= 1'b0;
      beat_q        <= 2'd0;
      beat_select_q <= 4'd0;
      done_q        <= 1'b0;
      idle_q        <= 1'b1;
    end else begin
      done_q        <= final_take;
      empty_q       <= empty_next;
      beat_q        <= beat_next;
      beat_select_q <= empty_next ? 4'd0 : 4'd1 << beat_next;
      if (final_take) begin
        open_q    <= 1'b0;
        written_q <= '0;
        valid_q   <= 1'b0;
        idle_q    <= 1'b1;
      end else begin
        open_q    <= open_next;
        written_q <= written_next;
        valid_q   <= valid_q | complete;
        idle_q    <= ~open_next & ~(|written_next);
      end
    end
  end

  // beat select
  // The beat is selected one-hot from a register that is zero for a query
  // with no view, so the port sees two levels of AND-OR after the flops.
  logic [127:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < 4; beat++) begin
      beat_data |= beat_select_q[beat] ? channel_q[8 * beat +: 8] : 128'd0;
    end
  end

  assign result_valid = valid_q;
  assign result_data  = beat_data;
  assign result_index = index_q;
  assign result_last  = (beat_q == 2'd3);
  assign result_done  = done_q;
  assign idle         = idle_q;

endmodule
