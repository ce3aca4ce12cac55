module ftx_gearbox
  import ftx_pkg::*;
(
  input  logic              clk,
  input  logic              clk_gated,
  input  logic              rst,
  input  logic [3:0]        unit_number,

  input  logic              pick_valid,
  input  cell_desc_t        pick_desc,
  output logic              slot_empty,
  output logic [4:0]        slot_cell,
  output logic [3:0]        slot_beats,
  output logic              link_idle,
  output logic              work,

  input  logic              grant,
  input  logic              read_active,
  output logic              room,
  output logic [4:0]        words_held,
  input  logic              fifo_write,
  input  logic              fifo_bank,
  input  logic [1:0][255:0] fifo_data,

  output logic              cell_sent,
  output logic              link_valid,
  input  logic              link_ready,
  output logic [63:0]       link_data,
  output logic              link_first,
  output logic              link_last
);

  // next-cell slot, on the ungated clock
  cell_desc_t slot;
  logic       take;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_empty <= 1'b1;
    end else if (pick_valid) begin
      slot_empty <= 1'b0;
    end else if (take) begin
      slot_empty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      slot <= pick_desc;
    end
  end

  assign slot_cell  = slot.cell_id;
  assign slot_beats = slot.beats;

  // header word
  logic [63:0] header;

  always_comb begin
    header[10:0]  = slot.dest;
    header[18:11] = slot.context_id;
    header[34:19] = slot.seq;
    header[42:35] = slot.bytes_m1;
    header[50:43] = slot.start_present ? slot.start_offset : 8'd0;
    header[51]    = slot.start_present;
    header[55:52] = unit_number;
    header[63:56] = header[7:0] ^ header[15:8] ^ header[23:16] ^ header[31:24] ^
                    header[39:32] ^ header[47:40] ^ header[55:48];
  end

  // beats held for this gearbox, in the FIFO and in flight
  localparam int FIFO_BEATS = 4;

  logic [2:0] held;
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      if (grant && !pop) begin
        held <= held + 3'd1;
      end else if (pop && !grant) begin
        held <= held - 3'd1;
      end
    end
  end

  assign room = held != 3'(FIFO_BEATS);

  // beat FIFO, one-hot pointers, written from the east register of the beat's bank
  logic [FIFO_BEATS-1:0][255:0] fifo_beat;
  logic [FIFO_BEATS-1:0]        fifo_write_ptr;
  logic [FIFO_BEATS-1:0]        fifo_read_ptr;
  logic [2:0]                   fifo_count;
  logic                         fifo_filled;
  logic [255:0]                 fifo_in;

  assign fifo_filled = fifo_count != 3'd0;
  assign fifo_in     = fifo_data[fifo_bank];

  always_ff @(posedge clk_gated) begin
    for (int entry = 0; entry < FIFO_BEATS; entry++) begin
      if (fifo_write && fifo_write_ptr[entry]) begin
        fifo_beat[entry] <= fifo_in;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      fifo_write_ptr <= FIFO_BEATS'(1);
      fifo_read_ptr  <= FIFO_BEATS'(1);
      fifo_count     <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_ptr <= {fifo_write_ptr[FIFO_BEATS-2:0], fifo_write_ptr[FIFO_BEATS-1]};
      end
      if (pop) begin
        fifo_read_ptr <= {fifo_read_ptr[FIFO_BEATS-2:0], fifo_read_ptr[FIFO_BEATS-1]};
      end
      if (fifo_write && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !fifo_write) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // current cell
  logic       cur_active;
  logic [2:0] cur_beat;
  logic [1:0] cur_word;
  logic [2:0] cur_final_beat;
  logic       cur_pad;
  logic [4:0] cur_keep;

  logic       pad_word;
  logic       final_word;
  logic       header_ready;
  logic       word_ready;
  logic       load;
  logic       advance;

  assign pad_word   = cur_pad & cur_beat[0];
  assign final_word = (cur_word == 2'd3) && (cur_beat == cur_final_beat);

  // The header waits until the cell's first beat enters the FIFO and its second beat is granted. The payload
  // then follows the header at once, and the cell starts with about four cycles of reads in hand.
  assign header_ready = ~slot_empty & (fifo_filled | fifo_write) & ((held >= 3'd2) | (slot.beats == 4'd1));
  assign word_ready   = cur_active ? (pad_word | fifo_filled) : header_ready;
  assign load         = ~link_valid | link_ready;
  assign advance      = load & word_ready;
  assign take         = advance & ~cur_active;
  assign pop          = advance & cur_active & ~pad_word & (cur_word == 2'd3);

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      cur_active <= 1'b0;
    end else if (take) begin
      cur_active <= 1'b1;
    end else if (advance && final_word) begin
      cur_active <= 1'b0;
    end
  end

  // The cursor is reset, because words_held reads it while no cell is current.
  always_ff @(posedge clk_gated) begin
    if (rst || take) begin
      cur_beat <= '0;
      cur_word <= '0;
    end else if (advance) begin
      {cur_beat, cur_word} <= {cur_beat, cur_word} + 5'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take) begin
      cur_final_beat <= (slot.beats == 4'd1) ? 3'd1 : 3'(slot.beats - 4'd1);
      cur_pad        <= slot.beats == 4'd1;
      cur_keep       <= (slot.bytes_m1[7:5] != 3'd0) ? 5'd31 : slot.bytes_m1[4:0];
    end
  end

  // payload word from the FIFO head, bytes past the count of a short cell cleared
  logic [255:0] head_beat;
  logic [63:0]  head_word;
  logic [7:0]   keep_byte;
  logic [63:0]  payload;

  always_comb begin
    head_beat = '0;
    for (int entry = 0; entry < FIFO_BEATS; entry++) begin
      head_beat = head_beat | ({256{fifo_read_ptr[entry]}} & fifo_beat[entry]);
    end
  end

  assign head_word = head_beat[cur_word*64 +: 64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      keep_byte[lane] = {cur_word, 3'(lane)} <= cur_keep;
      payload[lane*8 +: 8] = (keep_byte[lane] && !pad_word) ? head_word[lane*8 +: 8] : 8'd0;
    end
  end

  // output register
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_last  <= 1'b0;
    end else if (load) begin
      link_valid <= word_ready;
      link_first <= take;
      link_last  <= advance & cur_active & final_word;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (advance) begin
      link_data <= cur_active ? payload : header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_sent <= 1'b0;
    end else begin
      cell_sent <= link_valid & link_ready & link_last;
    end
  end

  // words left to send before the FIFO runs dry, for the read order
  assign words_held = {held, 2'b00} - 5'(cur_word);

  // region status
  assign work      = pick_valid | ~slot_empty | cur_active | link_valid | fifo_filled | (held != 3'd0) | read_active;
  assign link_idle = slot_empty & ~cur_active & ~link_valid;

  // invariants
  logic gated_change;

  assign gated_change = fifo_write | advance | (load & link_valid);

  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fifo_write |-> fifo_count != 3'(FIFO_BEATS));

  fifo_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> fifo_filled);

  held_covers_fifo: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    held >= fifo_count && held <= 3'(FIFO_BEATS) && !(grant && held == 3'(FIFO_BEATS)));

  // inside a cell the output register is refilled whenever its word leaves
  no_underrun_in_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cur_active && load |-> word_ready);

  pick_into_empty_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pick_valid |-> slot_empty);

  gate_open_for_change: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    gated_change |-> $past(work));

  word_held_until_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    link_valid && !link_ready |=> link_valid && $stable(link_data) && $stable(link_first) && $stable(link_last));

endmodule
