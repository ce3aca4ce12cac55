module ftx_spray_queue
  import ftx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24,
  parameter int WINDOW = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          push_valid,
  input  queue_entry_t                  push_entry,
  input  logic                          lookup_next,
  input  logic [WINDOW-1:0]             first_remove,
  input  logic [WINDOW-1:0]             second_remove,
  output logic [WINDOW-1:0]             entry_valid,
  output queue_entry_t [WINDOW-1:0]     entry,
  output logic [WINDOW-1:0][WINDOW-1:0] entry_older,
  output logic [5:0]                    queue_free
);

  // The four oldest entries sit in fixed slots with an age order, so that removal only clears a valid bit. Younger
  // entries wait in a ring behind them, and a removed slot is refilled from the ring head at the same edge.
  localparam int RING = QUEUE_DEPTH - WINDOW;
  localparam int RING_BITS = $clog2(RING);

  function automatic logic [RING_BITS-1:0] ring_step(input logic [RING_BITS-1:0] index,
                                                     input logic [1:0] step);
    logic [RING_BITS:0] sum;
    sum = (RING_BITS+1)'(index) + (RING_BITS+1)'(step);
    if (sum >= (RING_BITS+1)'(RING)) begin
      sum = sum - (RING_BITS+1)'(RING);
    end
    return sum[RING_BITS-1:0];
  endfunction

  // ring
  queue_entry_t         ring [RING];
  logic [RING_BITS-1:0] ring_read;
  logic [RING_BITS-1:0] ring_write;
  logic [RING_BITS:0]   ring_count;
  logic [RING_BITS-1:0] ring_read_next;
  logic                 ring_one;
  logic                 ring_two;
  queue_entry_t         ring_head;
  queue_entry_t         ring_next;

  assign ring_one = ring_count != '0;
  assign ring_two = ring_count > (RING_BITS+1)'(1);
  assign ring_read_next = ring_step(ring_read, 2'd1);

  always_comb begin
    ring_head = '0;
    ring_next = '0;
    for (int index = 0; index < RING; index++) begin
      if (ring_read == RING_BITS'(index)) begin
        ring_head = ring[index];
      end
      if (ring_read_next == RING_BITS'(index)) begin
        ring_next = ring[index];
      end
    end
  end

  // removals
  logic first_any;
  logic second_any;

  assign first_any = |first_remove;
  assign second_any = |second_remove;

  // new entries, oldest first
  queue_entry_t new_first;
  queue_entry_t new_second;
  logic         have_first;
  logic         have_second;

  assign new_first = ring_one ? ring_head : push_entry;
  assign new_second = ring_two ? ring_next : push_entry;
  assign have_first = ring_one | push_valid;
  assign have_second = ring_two | (ring_one & push_valid);

  // slot refill
  // The first pick's slot takes the oldest new entry and the second removal's slot the next one. An empty slot
  // can only exist while the ring is empty, and takes a push when nothing is removed.
  logic [WINDOW-1:0] slot_empty_first;
  logic [WINDOW-1:0] slot_load;
  logic              empty_any;
  logic              take_empty;

  always_comb begin
    slot_empty_first = '0;
    for (int e = WINDOW - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        slot_empty_first = '0;
        slot_empty_first[e] = 1'b1;
      end
    end
  end

  assign empty_any = ~&entry_valid;
  assign take_empty = push_valid & ~ring_one & ~first_any & ~second_any;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      slot_load[e] = (first_remove[e] & have_first)
                     | (second_remove[e] & (first_any ? have_second : have_first))
                     | (slot_empty_first[e] & take_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= slot_load | (entry_valid & ~first_remove & ~second_remove);
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_load[e]) begin
        entry[e] <= (first_remove[e] | ~first_any) ? new_first : new_second;
      end
    end
  end

  // age order, one bit for each pair i < j
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  logic [PAIRS-1:0] older_pair;

  for (genvar i = 0; i < WINDOW; i++) begin : g_age_row
    for (genvar j = 0; j < WINDOW; j++) begin : g_age_column
      if (i < j) begin : g_pair
        localparam int PAIR = i * WINDOW - i * (i + 1) / 2 + j - i - 1;

        always_ff @(posedge clk) begin
          if (rst) begin
            older_pair[PAIR] <= 1'b0;
          end else if (slot_load[i] && slot_load[j]) begin
            older_pair[PAIR] <= first_remove[i];
          end else if (slot_load[j]) begin
            older_pair[PAIR] <= 1'b1;
          end else if (slot_load[i]) begin
            older_pair[PAIR] <= 1'b0;
          end
        end

        assign entry_older[i][j] = older_pair[PAIR];
        assign entry_older[j][i] = ~older_pair[PAIR];
      end else if (i == j) begin : g_self
        assign entry_older[i][j] = 1'b0;
      end
    end
  end

  // ring pointers and occupancy
  // Both outcomes of the second removal are worked out ahead, and the late removal only selects between them.
  logic [1:0][RING_BITS-1:0] ring_read_after;
  logic [1:0][RING_BITS-1:0] ring_write_after;
  logic [1:0][RING_BITS:0]   ring_count_after;
  logic [1:0][5:0]           count_after;
  logic [1:0][5:0]           free_after;
  logic [5:0]                queue_count;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic [1:0] removed_here;
      logic [1:0] pops;
      logic       push_to_slot;
      logic       push_to_ring;
      logic [5:0] reserved;
      removed_here = {1'b0, first_any} + 2'(outcome);
      if (!ring_one) begin
        pops = 2'd0;
      end else if (!ring_two && removed_here == 2'd2) begin
        pops = 2'd1;
      end else begin
        pops = removed_here;
      end
      push_to_slot = (~ring_one & ((removed_here != 2'd0) | empty_any))
                     | (ring_one & ~ring_two & (removed_here == 2'd2));
      push_to_ring = push_valid & ~push_to_slot;
      ring_read_after[outcome] = ring_step(ring_read, pops);
      ring_write_after[outcome] = ring_step(ring_write, {1'b0, push_to_ring});
      ring_count_after[outcome] = ring_count + (RING_BITS+1)'(push_to_ring) - (RING_BITS+1)'(pops);
      count_after[outcome] = queue_count + 6'(push_valid) - 6'(removed_here);
      reserved = count_after[outcome] + 6'(lookup_next);
      free_after[outcome] = (reserved > 6'(QUEUE_DEPTH)) ? '0 : 6'(QUEUE_DEPTH) - reserved;
    end
  end

  // A push is written at the write pointer whether or not it stays there. When it goes to a slot instead, the ring
  // holds at most one entry, so the location is free.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      ring[ring_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
      queue_count <= '0;
      queue_free <= 6'(QUEUE_DEPTH);
    end else begin
      ring_read <= ring_read_after[second_any];
      ring_write <= ring_write_after[second_any];
      ring_count <= ring_count_after[second_any];
      queue_count <= count_after[second_any];
      queue_free <= free_after[second_any];
    end
  end

  // checks
  queue_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push_valid && queue_count == 6'(QUEUE_DEPTH) && !first_any && !second_any));

  queue_count_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    queue_count == 6'($countones(entry_valid)) + 6'(ring_count));

  queue_ring_behind_full_window: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ring_one |-> &entry_valid);

  queue_remove_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(first_remove) && $onehot0(second_remove) && !(|(first_remove & second_remove))
    && !(|((first_remove | second_remove) & ~entry_valid)));

endmodule
