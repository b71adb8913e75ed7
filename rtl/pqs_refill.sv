// Slab refill: beats into the banks, one word a cycle, and slot residency.
//
// Beats are taken into a two-entry buffer, each tagged with the slot at the
// head of the slot queue (filled in request order) and its beat number. The
// write stage offers one word at a time to the beat's bank and moves on when
// the bank takes it. A slot is reported resident in the cycle in which the
// last word of its beat 63 is written.
module pqs_refill (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            slab_refill_valid,
  output logic            slab_refill_ready,
  input  logic [255:0]    slab_refill_data,

  input  logic            request_accepted,
  input  logic [2:0]      request_slot,

  output logic [7:0]      write_enable,
  output logic [7:0][7:0] write_address,
  output logic [63:0]     write_data,
  input  logic [7:0]      write_taken,

  output logic            resident_valid,
  output logic [2:0]      resident_slot,
  output logic            idle
);

  // Slot queue
  logic [7:0][2:0]    slot_queue_q;
  logic [3:0]         slot_write_q;
  logic [3:0]         slot_read_q;
  logic [5:0]         beat_q;
  logic               beat_bank_last_q;
  logic               beat_last_q;
  logic               slot_pop;

  // Beat buffer
  logic [1:0][255:0]  buffer_data_q;
  logic [1:0][2:0]    buffer_slot_q;
  logic [1:0][5:0]    buffer_beat_q;
  logic [1:0]         buffer_full_q;
  logic [1:0]         buffer_full_next;
  logic               ready_q;
  logic               buffer_write_q;
  logic               buffer_read_q;
  logic               accept;

  // Write stage
  logic               write_valid_q;
  logic [7:0]         write_enable_q;
  logic [7:0]         write_address_q;
  logic [63:0]        write_data_q;
  logic               write_last_q;
  logic [1:0]         word_q;
  logic               taken;
  logic               write_advance;
  logic               head_full;
  logic [255:0]       head_data;
  logic [5:0]         head_beat;
  logic               head_pop;

  // The port signals arrive late in the cycle, so they only enable
  // increments. The pointers carry a wrap bit, so the queue needs no count.
  // The beat number counts in two 3-bit halves, and the carry between them
  // and the last beat of a page are known from registers.
  assign slab_refill_ready = ready_q;
  assign accept            = slab_refill_valid && ready_q;
  assign slot_pop          = accept && beat_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write_q <= 4'd0;
      slot_read_q  <= 4'd0;
      beat_q           <= 6'd0;
      beat_bank_last_q <= 1'b0;
      beat_last_q      <= 1'b0;
    end else begin
      if (request_accepted)
        slot_write_q <= slot_write_q + 4'd1;
      if (slot_pop)
        slot_read_q <= slot_read_q + 4'd1;
      if (accept) begin
        beat_q[2:0]      <= beat_q[2:0] + 3'd1;
        beat_bank_last_q <= beat_q[2:0] == 3'd6;
        beat_last_q      <= beat_q == 6'd62;
      end
      if (accept && beat_bank_last_q)
        beat_q[5:3] <= beat_q[5:3] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accepted)
      slot_queue_q[slot_write_q[2:0]] <= request_slot;
  end

  // A free entry samples the refill data in every cycle, so the port's valid
  // only sets the full flag and never drives the 256 data enables.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!buffer_full_q[entry])
        buffer_data_q[entry] <= slab_refill_data;
    end
    if (accept) begin
      buffer_slot_q[buffer_write_q] <= slot_queue_q[slot_read_q[2:0]];
      buffer_beat_q[buffer_write_q] <= beat_q;
    end
  end

  assign head_full = buffer_full_q[buffer_read_q];
  assign head_data = buffer_data_q[buffer_read_q];
  assign head_beat = buffer_beat_q[buffer_read_q];

  assign taken         = (write_taken & write_enable_q) != 8'd0;
  assign write_advance = !write_valid_q || taken;
  assign head_pop      = write_advance && head_full && word_q == 2'd3;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && buffer_write_q == 1'(entry))
        buffer_full_next[entry] = 1'b1;
      else if (head_pop && buffer_read_q == 1'(entry))
        buffer_full_next[entry] = 1'b0;
      else
        buffer_full_next[entry] = buffer_full_q[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full_q  <= 2'b00;
      ready_q        <= 1'b1;
      buffer_write_q <= 1'b0;
      buffer_read_q  <= 1'b0;
      write_valid_q  <= 1'b0;
      write_enable_q <= 8'd0;
      word_q         <= 2'd0;
    end else begin
      buffer_full_q <= buffer_full_next;
      ready_q       <= buffer_full_next != 2'b11;
      if (accept)
        buffer_write_q <= !buffer_write_q;
      if (head_pop)
        buffer_read_q <= !buffer_read_q;
      if (write_advance) begin
        write_valid_q  <= head_full;
        write_enable_q <= head_full ? 8'd1 << head_beat[2:0] : 8'd0;
        if (head_full)
          word_q <= word_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_advance && head_full) begin
      write_address_q <= {buffer_slot_q[buffer_read_q], head_beat[5:3], word_q};
      write_data_q    <= head_data[64 * word_q +: 64];
      write_last_q    <= head_beat == 6'd63 && word_q == 2'd3;
    end
  end

  assign write_enable = write_enable_q;
  assign write_data   = write_data_q;
  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      write_address[bank] = write_address_q;
  end

  assign resident_valid = write_valid_q && write_last_q && taken;
  assign resident_slot  = write_address_q[7:5];

  assign idle = buffer_full_q == 2'b00 && !write_valid_q && slot_write_q == slot_read_q && beat_q == 6'd0;

endmodule
