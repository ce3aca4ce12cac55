module ftx_read_sched
  import ftx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LINKS-1:0]      pick_valid,
  input  logic [LINKS-1:0]      slot_empty,
  input  logic [LINKS-1:0][4:0] slot_cell,
  input  logic [LINKS-1:0][3:0] slot_beats,
  input  logic [LINKS-1:0]      room,

  output logic [LINKS-1:0]      grant,
  output logic [LINKS-1:0]      read_active,
  output logic                  data_at_buffer,
  output logic [LINKS-1:0]      data_at_east,

  output logic                  rd_valid,
  output logic [4:0]            rd_cell,
  output logic [2:0]            rd_beat,
  output logic                  release_valid,
  output logic [4:0]            release_cell
);

  // read cursor of each gearbox
  logic [LINKS-1:0]      slot_claimed;
  logic [LINKS-1:0][4:0] read_cell;
  logic [LINKS-1:0][2:0] read_beat;
  logic [LINKS-1:0][2:0] read_final;

  logic [LINKS-1:0]      first_read;
  logic [LINKS-1:0]      commit_read;
  logic [LINKS-1:0]      long_final;
  logic [LINKS-1:0]      request;
  logic [LINKS-1:0]      streaming;
  logic [LINKS-1:0][4:0] next_cell;
  logic [LINKS-1:0][2:0] next_beat;
  logic [LINKS-1:0]      next_final;

  // A cell of three or more beats starts once its second read is granted, and its later reads then run against
  // the link. Four such cells at one word a cycle use the whole read port, so a fifth waits for its second read.
  // With four at most, each of their reads is granted within three cycles, inside the five cycles that the FIFO
  // covers, so a cell does not pause on the link for want of data.
  localparam int STREAM_LIMIT = 4;

  logic [2:0] committed;
  logic       commit_room;

  assign commit_room = committed < 3'(STREAM_LIMIT);

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      first_read[link]  = ~read_active[link] & ~slot_empty[link] & ~slot_claimed[link];
      commit_read[link] = read_active[link] & (read_beat[link] == 3'd1) & (read_final[link] != 3'd1);
      long_final[link]  = read_active[link] & (read_beat[link] == read_final[link]) & (read_final[link] != 3'd1);
      request[link]     = (read_active[link] | first_read[link]) & room[link] & (~commit_read[link] | commit_room);
      streaming[link]   = read_active[link] & (slot_empty[link] | ~slot_claimed[link]);
      if (read_active[link]) begin
        next_cell[link]  = read_cell[link];
        next_beat[link]  = read_beat[link];
        next_final[link] = read_beat[link] == read_final[link];
      end else begin
        next_cell[link]  = slot_cell[link];
        next_beat[link]  = '0;
        next_final[link] = slot_beats[link] == 4'd1;
      end
    end
  end

  // round robin, reads for cells already on the link ahead of read-ahead
  logic [LINKS-1:0] above_last;
  logic [LINKS-1:0] urgent;
  logic [LINKS-1:0] urgent_grant;
  logic [LINKS-1:0] any_grant;

  function automatic logic [LINKS-1:0] round_robin(input logic [LINKS-1:0] candidates,
                                                   input logic [LINKS-1:0] above);
    logic [LINKS-1:0] masked;
    logic [LINKS-1:0] pool;
    masked = candidates & above;
    pool   = (|masked) ? masked : candidates;
    return pool & ~(pool - LINKS'(1));
  endfunction

  assign urgent       = request & streaming;
  assign urgent_grant = round_robin(urgent, above_last);
  assign any_grant    = round_robin(request, above_last);
  assign grant        = (|urgent) ? urgent_grant : any_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '1;
    end else if (|grant) begin
      above_last <= ~((grant << 1) - LINKS'(1));
    end
  end

  // read port, driven straight from the grant so that the macros sample it at the next edge
  always_comb begin
    rd_cell = '0;
    rd_beat = '0;
    for (int link = 0; link < LINKS; link++) begin
      rd_cell = rd_cell | ({5{grant[link]}} & next_cell[link]);
      rd_beat = rd_beat | ({3{grant[link]}} & next_beat[link]);
    end
  end

  assign rd_valid = |grant;

  // cursor update
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active  <= '0;
      slot_claimed <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (pick_valid[link]) begin
          slot_claimed[link] <= 1'b0;
        end else if (grant[link] && first_read[link]) begin
          slot_claimed[link] <= 1'b1;
        end
        if (grant[link]) begin
          read_active[link] <= ~next_final[link];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (grant[link] && first_read[link]) begin
        read_cell[link]  <= slot_cell[link];
        read_final[link] <= 3'(slot_beats[link] - 4'd1);
      end
      if (grant[link]) begin
        read_beat[link] <= next_beat[link] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
    end else if (|(grant & commit_read)) begin
      committed <= committed + 3'd1;
    end else if (|(grant & long_final)) begin
      committed <= committed - 3'd1;
    end
  end

  // read tags: at the macro, in the buffer register, in the east register
  logic [LINKS-1:0] at_macro;
  logic [LINKS-1:0] at_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_macro     <= '0;
      at_buffer    <= '0;
      data_at_east <= '0;
    end else begin
      at_macro     <= grant;
      at_buffer    <= at_macro;
      data_at_east <= at_buffer;
    end
  end

  assign data_at_buffer = |at_buffer;

  // a cell goes back to the free list once its last read is at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= |(grant & next_final);
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      release_cell <= rd_cell;
    end
  end

  // invariants
  one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(grant));

  grant_with_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (grant & ~room) == '0);

  function automatic int streams_open(input logic [LINKS-1:0] active, input logic [LINKS-1:0][2:0] beat,
                                      input logic [LINKS-1:0][2:0] final_beat);
    int total;
    total = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (active[link] && beat[link] >= 3'd2 && final_beat[link] >= 3'd2) begin
        total++;
      end
    end
    return total;
  endfunction

  commit_count: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    committed <= 3'(STREAM_LIMIT) && int'(committed) == streams_open(read_active, read_beat, read_final));

  for (genvar link = 0; link < LINKS; link++) begin : g_check
    cursor_in_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_active[link] |-> read_beat[link] != '0 && read_beat[link] <= read_final[link]);

    slot_beats_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !slot_empty[link] |-> slot_beats[link] >= 4'd1 && slot_beats[link] <= 4'(CELL_BEATS));
  end

endmodule
