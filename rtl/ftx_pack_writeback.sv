module ftx_pack_writeback #(
  parameter int ENTRIES = 6,
  parameter int STATE_BITS = 38
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push_valid,
  input  logic [7:0]            push_context,
  input  logic [STATE_BITS-1:0] push_state,
  input  logic [247:0]          push_remainder,

  input  logic [7:0]            lookup_context,
  output logic                  lookup_hit,
  output logic [STATE_BITS-1:0] lookup_state,
  output logic [247:0]          lookup_remainder,

  input  logic                  port_free,
  output logic                  write_valid,
  output logic [7:0]            write_context,
  output logic [STATE_BITS-1:0] write_state,
  output logic [247:0]          write_remainder,

  output logic [3:0]            occupancy,
  output logic                  busy
);

  // newest write-back, one cycle before it joins the queue
  logic                  staged_valid;
  logic [7:0]            staged_context;
  logic [STATE_BITS-1:0] staged_state;
  logic [247:0]          staged_remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      staged_context   <= push_context;
      staged_state     <= push_state;
      staged_remainder <= push_remainder;
    end
  end

  // queue entries, at most one for each context
  logic [ENTRIES-1:0]    entry_valid;
  logic [7:0]            entry_context   [ENTRIES];
  logic [STATE_BITS-1:0] entry_state     [ENTRIES];
  logic [247:0]          entry_remainder [ENTRIES];

  // memory write of the lowest entry when the port is free
  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] written;

  always_comb begin
    lowest = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_valid[entry]) begin
        lowest        = '0;
        lowest[entry] = 1'b1;
      end
    end
  end

  assign write_valid = port_free & (|entry_valid);
  assign written     = lowest & {ENTRIES{write_valid}};

  always_comb begin
    write_context   = '0;
    write_state     = '0;
    write_remainder = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_context   = write_context | (entry_context[entry] & {8{lowest[entry]}});
      write_state     = write_state | (entry_state[entry] & {STATE_BITS{lowest[entry]}});
      write_remainder = write_remainder | (entry_remainder[entry] & {248{lowest[entry]}});
    end
  end

  // the staged write-back replaces an entry of its context, else takes the lowest free one
  logic [ENTRIES-1:0]    same_context;
  logic [ENTRIES-1:0]    free_entry;
  logic [ENTRIES-1:0]    target;
  logic                  found_free;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      same_context[entry] = entry_valid[entry] & (entry_context[entry] == staged_context);
      free_entry[entry]   = ~entry_valid[entry] | written[entry];
    end
  end

  always_comb begin
    target     = '0;
    found_free = 1'b0;
    if (|same_context) begin
      target = same_context;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (free_entry[entry] && !found_free) begin
          target[entry] = 1'b1;
          found_free    = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~written) | (target & {ENTRIES{staged_valid}});
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (staged_valid && target[entry]) begin
        entry_context[entry]   <= staged_context;
        entry_state[entry]     <= staged_state;
        entry_remainder[entry] <= staged_remainder;
      end
    end
  end

  // newest copy for a state read, matched a cycle ahead against the queue as it will be in the resolve
  // cycle: the write-back staged now will sit in its target entry, and the one pushed now will be staged.
  // A read leaves the port busy, so no entry is written to memory in between.
  logic               staged_select;
  logic [ENTRIES-1:0] entry_select;

  always_ff @(posedge clk) begin
    staged_select <= push_valid & (push_context == lookup_context);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_select[entry] <= (entry_valid[entry] & (entry_context[entry] == lookup_context))
                           | (staged_valid & target[entry] & (staged_context == lookup_context));
    end
  end

  assign lookup_hit = staged_select | (|entry_select);

  always_comb begin
    lookup_state     = staged_state;
    lookup_remainder = staged_remainder;
    if (!staged_select) begin
      lookup_state     = '0;
      lookup_remainder = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lookup_state     = lookup_state | (entry_state[entry] & {STATE_BITS{entry_select[entry]}});
        lookup_remainder = lookup_remainder | (entry_remainder[entry] & {248{entry_select[entry]}});
      end
    end
  end

  // occupancy counts the staged write-back too
  always_comb begin
    occupancy = 4'(staged_valid);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      occupancy = occupancy + 4'(entry_valid[entry]);
    end
  end

  assign busy = staged_valid | (|entry_valid);

  // a staged write-back always finds its context's entry or a free one
  always_ff @(posedge clk) begin
    if (!rst && staged_valid) begin
      assert (|target)
        else $error("write-back queue overflow");
    end
    if (!rst) begin
      assert ($countones(same_context) <= 1)
        else $error("two write-back entries hold one context");
    end
  end

endmodule
