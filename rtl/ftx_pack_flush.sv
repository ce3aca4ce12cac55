module ftx_pack_flush (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        init_busy,
  input  logic [15:0] flush_half,

  input  logic        read_valid,
  input  logic [7:0]  read_context,
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_context,
  input  logic        writeback_pending,

  input  logic        room,
  output logic        bubble,
  output logic        inject,
  output logic [7:0]  inject_context,
  output logic        busy
);

  // half-timeout tick, registered because it fans out to every context
  // A new FLUSH_HALF takes effect at the end of the running period. The counter stays on the free clock even
  // with no context pending, because a pause would shift the phase of the ticks that age a later write-back.
  logic [15:0] remaining;
  logic        tick;

  always_ff @(posedge clk) begin
    if (rst || flush_half == 16'd0) begin
      remaining <= '0;
    end else if (remaining == 16'd0) begin
      remaining <= flush_half - 16'd1;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 1'b0;
    end else begin
      tick <= (flush_half != 16'd0) && (remaining == 16'd0);
    end
  end

  // pending, aged and chosen contexts
  // A state read clears its context's bits and wins over a write-back that sets pending at the same edge. That
  // edge is the earliest at which a later burst of the context can read, so a taken remainder is never marked.
  logic [255:0] pending;
  logic [255:0] aged;
  logic [255:0] chosen;
  logic [255:0] pending_next;
  logic [255:0] aged_next;
  logic [255:0] chosen_next;
  logic [255:0] read_select;
  logic [255:0] writeback_select;

  always_comb begin
    read_select      = '0;
    writeback_select = '0;
    read_select[read_context]           = read_valid;
    writeback_select[writeback_context] = writeback_valid;
  end

  assign pending_next = (pending | (writeback_select & {256{writeback_pending}})) & ~read_select;
  assign aged_next    = (tick ? pending : aged) & ~read_select & ~writeback_select;
  assign chosen_next  = (chosen | (tick ? (pending & aged) : '0)) & ~read_select;

  // context clock gates
  // The three vectors change only at a reset, a tick, a state read or a write-back, so their clock is gated by
  // exactly that and they load at every edge that passes. Each gate drives one vector's sixteen contexts.
  logic             context_load;
  logic [15:0][2:0] clk_context;

  assign context_load = rst | tick | read_valid | writeback_valid;

  for (genvar group = 0; group < 16; group++) begin : g_context
    for (genvar vector = 0; vector < 3; vector++) begin : g_gate
      ftx_clock_gate u_gate (
        .clk      (clk),
        .enable   (context_load),
        .test_en  (test_en),
        .clk_gated(clk_context[group][vector])
      );
    end

    always_ff @(posedge clk_context[group][0]) begin
      if (rst) begin
        pending[16*group +: 16] <= '0;
      end else begin
        pending[16*group +: 16] <= pending_next[16*group +: 16];
      end
    end

    always_ff @(posedge clk_context[group][1]) begin
      if (rst) begin
        aged[16*group +: 16] <= '0;
      end else begin
        aged[16*group +: 16] <= aged_next[16*group +: 16];
      end
    end

    always_ff @(posedge clk_context[group][2]) begin
      if (rst) begin
        chosen[16*group +: 16] <= '0;
      end else begin
        chosen[16*group +: 16] <= chosen_next[16*group +: 16];
      end
    end
  end

  function automatic logic two_or_more(input logic [15:0] bits);
    logic [15:0] any_level;
    logic [15:0] two_level;
    any_level = bits;
    two_level = '0;
    for (int width = 8; width >= 1; width /= 2) begin
      for (int index = 0; index < width; index++) begin
        two_level[index] = two_level[2*index] | two_level[2*index+1] | (any_level[2*index] & any_level[2*index+1]);
        any_level[index] = any_level[2*index] | any_level[2*index+1];
      end
    end
    return two_level[0];
  endfunction

  // lowest chosen context, in groups of sixteen, and whether another one is chosen with it
  logic [15:0]      group_any;
  logic [15:0]      group_several;
  logic [3:0]       group_low [16];
  logic             pick_valid;
  logic [7:0]       pick;
  logic             pick_more;
  logic             pick_any;
  logic [7:0]       pick_next;
  logic             pick_several;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group]     = |chosen[16*group +: 16];
      group_several[group] = two_or_more(chosen[16*group +: 16]);
      group_low[group]     = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (chosen[16*group + bit_index]) begin
          group_low[group] = 4'(bit_index);
        end
      end
    end
    pick_any     = |group_any;
    pick_several = two_or_more(group_any) | (|group_several);
    pick_next    = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        pick_next = {4'(group), group_low[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    pick      <= pick_next;
    pick_more <= pick_several;
  end

  // last state read, which may have cancelled the registered pick
  logic       last_read_valid;
  logic [7:0] last_read_context;
  logic       pick_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_read_valid <= 1'b0;
    end else begin
      last_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_read_context <= read_context;
  end

  assign pick_stale = last_read_valid && last_read_context == pick;

  // two cycles of bubble, then the flush beat takes the first empty input slot
  typedef enum logic [1:0] {
    IDLE,
    BUBBLE,
    INJECT
  } phase_t;

  phase_t phase;
  logic   start;

  // The registered pick still shows a context read at the previous edge. A bubble starts on such a pick only
  // when another context was chosen with it, which the bubble then serves, so that none is left empty.
  assign start  = (phase == IDLE) && pick_valid && (!pick_stale || pick_more) && room && !init_busy;
  assign bubble = start || (phase == BUBBLE);
  assign busy   = (phase != IDLE);
  assign inject = (phase == INJECT) && pick_valid && !pick_stale;

  assign inject_context = pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= BUBBLE;
          end
        end
        BUBBLE: begin
          phase <= INJECT;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
