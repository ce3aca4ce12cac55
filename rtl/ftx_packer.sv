module ftx_packer
  import ftx_pkg::*;
(
  input  logic         clk,
  input  logic         clk_gated,
  input  logic         rst,
  input  logic         test_en,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,
  input  logic         block_enable,
  input  logic [15:0]  flush_half,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_bytes,
  input  logic [7:0]   beat_context,
  input  logic [10:0]  beat_dest,
  output logic         accept_allowed,
  output logic         work,

  input  logic         free_cell_valid,
  input  logic [4:0]   free_cell_id,
  input  logic [5:0]   free_cells,
  input  logic [5:0]   queue_free,
  output logic         cell_alloc,

  output logic         cb_wr_valid,
  output logic [4:0]   cb_wr_cell,
  output logic [2:0]   cb_wr_beat,
  output logic [255:0] cb_wr_data,

  output logic         close_valid,
  output cell_desc_t   close_desc,

  output logic         flush_event,
  output logic         dest_error_event
);

  // dq_ready falls at these free cells or free queue entries. Up to four items can still take a cell after the
  // counts lowered accept_allowed (three pipeline slots and the beat behind the registered dq_ready), and up to
  // five can still need an entry (those, the open cell and the close register, less one because a flush in
  // merge leaves the slot behind it empty). A flush starts only with the same room as a beat.
  localparam int CELL_RESERVE = 4;
  localparam int QUEUE_RESERVE = 5;
  localparam int WRITEBACK_ENTRIES = 4;

  // context state word: count, destination, sequence, start flag, start offset
  localparam int STATE_BITS = 38;

  function automatic logic [STATE_BITS-1:0] pack_state(
    input logic [4:0]  count,
    input logic [10:0] dest,
    input logic [15:0] seq,
    input logic        start,
    input logic [4:0]  offset
  );
    return {offset, start, seq, dest, count};
  endfunction

  function automatic logic [30:0] below(input logic [4:0] limit);
    logic [30:0] mask;
    for (int index = 0; index < 31; index++) begin
      mask[index] = (5'(index) < limit);
    end
    return mask;
  endfunction

  // input slot: a beat from the dequeue stage, or a flush beat in a bubble

  logic        flush_inject;
  logic [7:0]  flush_context;
  logic        flush_bubble;
  logic        flush_busy;
  logic        flush_room;

  logic        in_packet;
  logic        s1_continue;
  logic        s1_start;
  logic        s1_read;
  logic [7:0]  s1_context;

  logic        s2_valid;
  logic        s2_flush;
  logic        s2_start;
  logic        s2_continue;
  logic [7:0]  s2_context;
  logic [255:0] s2_data;
  logic        s2_sop;
  logic        s2_eop;
  logic [5:0]  s2_bytes;
  logic [10:0] s2_dest;

  assign s1_continue = beat_valid & (in_packet | (s2_valid & (s2_context == beat_context)));
  assign s1_start    = beat_valid & ~s1_continue;
  assign s1_read     = s1_start | flush_inject;
  assign s1_context  = flush_inject ? flush_context : beat_context;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (beat_valid) begin
      in_packet <= ~beat_eop;
    end
  end

  // context and remainder memories, one access a cycle: init sweep, state read, queued write-back
  logic                  port_free;
  logic                  writeback_write;
  logic [7:0]            writeback_write_context;
  logic [STATE_BITS-1:0] writeback_write_state;
  logic [247:0]          writeback_write_remainder;

  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_rdata;
  logic        rem_enable;
  logic        rem_write;
  logic [255:0] rem_wdata;
  logic [255:0] rem_rdata;

  assign port_free  = ~init_busy & ~s1_read;
  assign ctx_enable = init_busy | s1_read | writeback_write;
  assign ctx_write  = init_busy | ~s1_read;
  assign ctx_addr   = init_busy ? init_addr : (s1_read ? s1_context : writeback_write_context);
  assign ctx_wdata  = init_busy ? 64'd0 : {{(64-STATE_BITS){1'b0}}, writeback_write_state};
  assign rem_enable = ~init_busy & (s1_read | writeback_write);
  assign rem_write  = ~s1_read;
  assign rem_wdata  = {8'h00, writeback_write_remainder};

  ftx_sram_256x64 u_ctx (
    .clk   (clk_gated),
    .enable(ctx_enable),
    .write (ctx_write),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  ftx_sram_256x128 u_rem0 (
    .clk   (clk_gated),
    .enable(rem_enable),
    .write (rem_write),
    .addr  (ctx_addr),
    .wdata (rem_wdata[127:0]),
    .rdata (rem_rdata[127:0])
  );

  ftx_sram_256x128 u_rem1 (
    .clk   (clk_gated),
    .enable(rem_enable),
    .write (rem_write),
    .addr  (ctx_addr),
    .wdata (rem_wdata[255:128]),
    .rdata (rem_rdata[255:128])
  );

  // read stage

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
    end else begin
      s2_valid <= beat_valid;
      s2_flush <= flush_inject;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (beat_valid || flush_inject) begin
      s2_start    <= s1_start;
      s2_continue <= s1_continue;
      s2_context  <= s1_context;
    end
    if (beat_valid) begin
      s2_data  <= beat_data;
      s2_sop   <= beat_sop;
      s2_eop   <= beat_eop;
      s2_bytes <= beat_bytes;
      s2_dest  <= beat_dest;
    end
  end

  // state resolve: the newest copy is in the write-back queue when the context is there
  logic                  lookup_hit;
  logic [STATE_BITS-1:0] lookup_state;
  logic [247:0]          lookup_remainder;
  logic [STATE_BITS-1:0] resolved_state;
  logic [247:0]          resolved_remainder;
  logic [4:0]            resolved_count;
  logic [10:0]           resolved_dest;
  logic [15:0]           resolved_seq;
  logic                  resolved_start;
  logic [4:0]            resolved_offset;

  assign resolved_state     = lookup_hit ? lookup_state : ctx_rdata[STATE_BITS-1:0];
  assign resolved_remainder = lookup_hit ? lookup_remainder : rem_rdata[247:0];

  assign {resolved_offset, resolved_start, resolved_seq, resolved_dest, resolved_count} = resolved_state;

  // carry count and masks for the item entering merge
  logic        s2_burst_start;
  logic        s3_valid;
  logic        s3_flush;
  logic [4:0]  s3_count_after;
  logic [4:0]  active_count;
  logic [4:0]  count_now;
  logic [4:0]  count_in;
  logic [4:0]  rotate_in;
  logic [5:0]  sum_in;
  logic        emit_in;

  assign s2_burst_start = s2_valid & s2_start;
  assign count_now      = s3_valid ? s3_count_after : active_count;
  assign count_in       = s2_burst_start ? resolved_count : count_now;
  assign rotate_in      = s2_flush ? 5'd0 : count_in;
  assign sum_in         = {1'b0, rotate_in} + s2_bytes;
  assign emit_in        = s2_flush | sum_in[5];

  // merge stage

  logic [7:0]   s3_context;
  logic [255:0] s3_data;
  logic         s3_sop;
  logic         s3_eop;
  logic [10:0]  s3_dest;
  logic [4:0]   s3_rotate;
  logic         s3_emit;
  logic [30:0]  s3_carry_mask;
  logic [30:0]  s3_keep_mask;
  logic [30:0]  s3_remainder_mask;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_flush <= s2_flush;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (s2_valid || s2_flush) begin
      s3_context        <= s2_context;
      s3_data           <= s2_flush ? {8'h00, resolved_remainder} : s2_data;
      s3_sop            <= s2_sop;
      s3_eop            <= s2_eop;
      s3_dest           <= s2_dest;
      s3_rotate         <= rotate_in;
      s3_emit           <= emit_in;
      s3_count_after    <= sum_in[4:0];
      s3_carry_mask     <= below(rotate_in);
      s3_keep_mask      <= emit_in ? 31'd0 : below(rotate_in);
      s3_remainder_mask <= below(sum_in[4:0]);
    end
  end

  // flush state, kept apart from the running burst, which a flush can pass in the middle of a packet
  logic [4:0]  flush_count;
  logic [10:0] flush_dest;
  logic [15:0] flush_seq;
  logic        flush_start;
  logic [4:0]  flush_offset;

  always_ff @(posedge clk_gated) begin
    if (s2_flush) begin
      flush_count  <= resolved_count;
      flush_dest   <= resolved_dest;
      flush_seq    <= resolved_seq;
      flush_start  <= resolved_start;
      flush_offset <= resolved_offset;
    end
  end

  // running burst: carried bytes and the open cell
  logic         active;
  logic [7:0]   active_context;
  logic [247:0] carry;
  logic [10:0]  carry_dest;
  logic         carry_start;
  logic [4:0]   carry_offset;
  logic [15:0]  seq_next;

  logic         cell_open;
  logic [4:0]   cell_id;
  logic [3:0]   cell_beats;
  logic [10:0]  cell_dest;
  logic [15:0]  cell_seq;
  logic         cell_start;
  logic [7:0]   cell_offset;
  logic [3:0]   cell_age;

  logic [255:0] merged;
  logic [247:0] remainder;

  ftx_pack_aligner u_aligner (
    .data          (s3_data),
    .rotate        (s3_rotate),
    .carry_mask    (s3_carry_mask),
    .keep_mask     (s3_keep_mask),
    .remainder_mask(s3_remainder_mask),
    .carry         (carry),
    .merged        (merged),
    .remainder     (remainder)
  );

  // burst end: an EOP beat not followed at once by a beat of its packet run
  logic        s3_last;
  logic        carried;
  logic [10:0] beat_dest_first;
  logic        beat_start;
  logic [4:0]  beat_offset;
  logic        dest_error;

  assign s3_last         = s3_valid & s3_eop & ~(s2_valid & s2_continue);
  assign carried         = s3_carry_mask[0];
  assign beat_dest_first = carried ? carry_dest : s3_dest;
  assign beat_start      = carry_start | s3_sop;
  assign beat_offset     = carry_start ? carry_offset : s3_rotate;
  assign dest_error      = s3_valid & s3_sop & carried & (carry_dest != s3_dest);

  // cell accounting
  // A flush in merge holds back an age close for one cycle, to keep one close a cycle. The slot behind a flush is
  // always empty, so no beat joins the cell in that cycle.
  logic       adding;
  logic       opening;
  logic [3:0] beats_after;
  logic       holds;
  logic       timed_out;
  logic       close_cell;
  logic       start_before;
  logic       start_after;
  logic [7:0] offset_after;
  logic [15:0] seq_after;

  assign adding       = s3_valid & s3_emit;
  assign opening      = adding & ~cell_open;
  assign beats_after  = cell_beats + 4'(adding);
  assign holds        = cell_open | adding;
  assign timed_out    = cell_open & (cell_age >= 4'd7) & ~s3_flush;
  assign close_cell   = holds & ((beats_after == 4'd8) | s3_last | timed_out);
  assign start_before = cell_open & cell_start;
  assign start_after  = start_before | (adding & beat_start);
  assign offset_after = start_before ? cell_offset : {cell_beats[2:0], beat_offset};
  assign seq_after    = seq_next + 16'(opening);

  assign cell_alloc = opening | s3_flush;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      cell_open  <= 1'b0;
      cell_beats <= '0;
      cell_age   <= '0;
    end else if (close_cell) begin
      cell_open  <= 1'b0;
      cell_beats <= '0;
      cell_age   <= '0;
    end else if (adding) begin
      cell_open  <= 1'b1;
      cell_beats <= beats_after;
      cell_age   <= opening ? 4'd1 : cell_age + 4'd1;
    end else if (cell_open && cell_age != 4'd8) begin
      cell_age <= cell_age + 4'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (opening) begin
      cell_id   <= free_cell_id;
      cell_dest <= beat_dest_first;
      cell_seq  <= seq_next;
    end
    if (adding) begin
      cell_start  <= start_after;
      cell_offset <= offset_after;
    end
  end

  // running state: loaded from the resolved state at a burst start, else advanced by the beat in merge
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      active <= 1'b0;
    end else if (s2_burst_start) begin
      active <= 1'b1;
    end else if (s3_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      active_count <= '0;
    end else begin
      active_count <= count_in;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (s2_burst_start) begin
      active_context <= s2_context;
      carry          <= resolved_remainder;
      carry_dest     <= resolved_dest;
      carry_start    <= resolved_start;
      carry_offset   <= resolved_offset;
      seq_next       <= resolved_seq;
    end else if (s3_valid) begin
      carry          <= remainder;
      carry_dest     <= (~s3_emit & carried) ? carry_dest : s3_dest;
      carry_start    <= ~s3_emit & beat_start;
      carry_offset   <= beat_offset;
      seq_next       <= seq_after;
    end
  end

  // write-back at a burst end, and for a flush
  logic                  push_valid;
  logic [STATE_BITS-1:0] push_state;
  logic [247:0]          push_remainder;
  logic [3:0]            writeback_occupancy;
  logic                  writeback_busy;

  assign push_valid = s3_last | s3_flush;

  always_comb begin
    if (s3_flush) begin
      push_state     = pack_state(5'd0, flush_dest, flush_seq + 16'd1, 1'b0, 5'd0);
      push_remainder = '0;
    end else begin
      push_state     = pack_state(s3_count_after,
                                  (~s3_emit & carried) ? carry_dest : s3_dest,
                                  seq_after,
                                  ~s3_emit & beat_start,
                                  beat_offset);
      push_remainder = remainder;
    end
  end

  ftx_pack_writeback #(
    .ENTRIES   (WRITEBACK_ENTRIES),
    .STATE_BITS(STATE_BITS)
  ) u_writeback (
    .clk             (clk_gated),
    .rst             (rst),
    .push_valid      (push_valid),
    .push_context    (s3_context),
    .push_state      (push_state),
    .push_remainder  (push_remainder),
    .lookup_context  (s1_context),
    .lookup_hit      (lookup_hit),
    .lookup_state    (lookup_state),
    .lookup_remainder(lookup_remainder),
    .port_free       (port_free),
    .write_valid     (writeback_write),
    .write_context   (writeback_write_context),
    .write_state     (writeback_write_state),
    .write_remainder (writeback_write_remainder),
    .occupancy       (writeback_occupancy),
    .busy            (writeback_busy)
  );

  // buffer write and close registers

  // fields in the order of cell_desc_t: cell, beats, bytes_m1, dest, context_id, seq, start_present, start_offset
  cell_desc_t close_next;

  always_comb begin
    if (s3_flush) begin
      close_next = {free_cell_id,
                    4'd1,
                    {3'd0, flush_count - 5'd1},
                    flush_dest,
                    s3_context,
                    flush_seq,
                    flush_start,
                    flush_start ? {3'd0, flush_offset} : 8'd0};
    end else begin
      close_next = {cell_open ? cell_id : free_cell_id,
                    beats_after,
                    {3'(beats_after - 4'd1), 5'b11111},
                    cell_open ? cell_dest : beat_dest_first,
                    active_context,
                    cell_open ? cell_seq : seq_next,
                    start_after,
                    start_after ? offset_after : 8'd0};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      cb_wr_valid      <= 1'b0;
      close_valid      <= 1'b0;
      flush_event      <= 1'b0;
      dest_error_event <= 1'b0;
    end else begin
      cb_wr_valid      <= adding | s3_flush;
      close_valid      <= close_cell | s3_flush;
      flush_event      <= s3_flush;
      dest_error_event <= dest_error;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (adding || s3_flush) begin
      cb_wr_cell <= (cell_open && !s3_flush) ? cell_id : free_cell_id;
      cb_wr_beat <= s3_flush ? 3'd0 : cell_beats[2:0];
      cb_wr_data <= merged;
    end
    if (close_cell || s3_flush) begin
      close_desc <= close_next;
    end
  end

  // flush timer, admission and region clock

  // bursts that have read, or will read, their state and still owe a write-back
  logic [2:0] reads_ahead;
  logic       room;

  assign reads_ahead = 3'(s1_read) + 3'(s2_burst_start | s2_flush) + 3'(s3_flush) + 3'(active);

  assign room = (free_cells > 6'(CELL_RESERVE))
              & (queue_free > 6'(QUEUE_RESERVE))
              & (5'(writeback_occupancy) + 5'(reads_ahead) + 5'd1 <= 5'(WRITEBACK_ENTRIES));

  assign flush_room     = room;
  assign accept_allowed = ~init_busy & block_enable & room & ~flush_bubble;

  ftx_pack_flush u_flush (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .init_busy        (init_busy),
    .flush_half       (flush_half),
    .read_valid       (s1_read),
    .read_context     (s1_context),
    .writeback_valid  (push_valid),
    .writeback_context(s3_context),
    .writeback_pending(push_state[4:0] != 5'd0),
    .room             (flush_room),
    .bubble           (flush_bubble),
    .inject           (flush_inject),
    .inject_context   (flush_context),
    .busy             (flush_busy)
  );

  assign work = beat_valid | flush_busy | s2_valid | s2_flush | s3_valid | s3_flush | active | cell_open
              | cb_wr_valid | close_valid | flush_event | dest_error_event | writeback_busy;

  // checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cell_alloc && !free_cell_valid))
        else $error("cell allocation found no free cell");
      assert (!(close_valid && queue_free == 6'd0))
        else $error("close found no queue entry");
      assert (!(beat_valid && flush_inject))
        else $error("flush beat met an input beat");
      assert (!(init_busy && (beat_valid || flush_inject)))
        else $error("traffic during the init sweep");
      assert (!(close_cell && s3_flush))
        else $error("two closes in one cycle");
      assert (!(s2_burst_start && active && !s3_last))
        else $error("burst start while another burst runs");
      assert (!(beat_valid && in_packet && s2_valid && s2_context != beat_context))
        else $error("packet changed context");
      assert (!(s3_flush && flush_count == 5'd0))
        else $error("flush of an empty remainder");
      assert (!(beat_valid && beat_eop && (beat_bytes == 6'd0 || beat_bytes > 6'd32)))
        else $error("EOP beat byte count out of range");
    end
  end

endmodule
