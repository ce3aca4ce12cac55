module ftx_pack_flush (
  input  logic        clk,
  input  logic        rst,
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
  // A new FLUSH_HALF takes effect at the end of the running period.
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
  logic [255:0] read_select;
  logic [255:0] writeback_select;

  always_comb begin
    read_select      = '0;
    writeback_select = '0;
    read_select[read_context]           = read_valid;
    writeback_select[writeback_context] = writeback_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      aged    <= '0;
      chosen  <= '0;
    end else begin
      pending <= (pending | (writeback_select & {256{writeback_pending}})) & ~read_select;
      aged    <= (tick ? pending : aged) & ~read_select & ~writeback_select;
      chosen  <= (chosen | (tick ? (pending & aged) : '0)) & ~read_select;
    end
  end

  // lowest chosen context, in groups of sixteen
  logic [15:0]      group_any;
  logic [3:0]       group_low [16];
  logic             pick_valid;
  logic [7:0]       pick;
  logic             pick_any;
  logic [7:0]       pick_next;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |chosen[16*group +: 16];
      group_low[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (chosen[16*group + bit_index]) begin
          group_low[group] = 4'(bit_index);
        end
      end
    end
    pick_any  = |group_any;
    pick_next = '0;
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
    pick <= pick_next;
  end

  // last state read, which may have cancelled the registered pick
  logic       last_read_valid;
  logic [7:0] last_read_context;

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

  // two cycles of bubble, then the flush beat takes the first empty input slot
  typedef enum logic [1:0] {
    IDLE,
    BUBBLE,
    INJECT
  } phase_t;

  phase_t phase;
  logic   start;

  assign start  = (phase == IDLE) && pick_valid && room && !init_busy;
  assign bubble = start || (phase == BUBBLE);
  assign busy   = (phase != IDLE);
  assign inject = (phase == INJECT) && pick_valid && !(last_read_valid && last_read_context == pick);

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
