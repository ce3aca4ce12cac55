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
  input  logic [LINKS-1:0][4:0] words_held,

  output logic [LINKS-1:0]      grant,
  output logic [LINKS-1:0]      read_active,
  output logic [1:0]            data_at_buffer,
  output logic [1:0][LINKS-1:0] data_at_east,

  output logic [1:0]            rd_valid,
  output logic [1:0][4:0]       rd_cell,
  output logic [1:0][2:0]       rd_beat,
  output logic [1:0]            release_valid,
  output logic [1:0][4:0]       release_cell
);

  // read cursor of each gearbox
  logic [LINKS-1:0]      slot_claimed;
  logic [LINKS-1:0][4:0] read_cell;
  logic [LINKS-1:0][2:0] read_beat;
  logic [LINKS-1:0][2:0] read_final;

  logic [LINKS-1:0]      first_read;
  logic [LINKS-1:0]      request;
  logic [LINKS-1:0]      streaming;
  logic [LINKS-1:0][4:0] next_cell;
  logic [LINKS-1:0][2:0] next_beat;
  logic [LINKS-1:0]      next_final;
  logic [LINKS-1:0]      next_bank;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      first_read[link] = ~read_active[link] & ~slot_empty[link] & ~slot_claimed[link];
      request[link]    = (read_active[link] | first_read[link]) & room[link];
      streaming[link]  = read_active[link] & (slot_empty[link] | ~slot_claimed[link]);
      if (read_active[link]) begin
        next_cell[link]  = read_cell[link];
        next_beat[link]  = read_beat[link];
        next_final[link] = read_beat[link] == read_final[link];
      end else begin
        next_cell[link]  = slot_cell[link];
        next_beat[link]  = '0;
        next_final[link] = slot_beats[link] == 4'd1;
      end
      next_bank[link] = next_beat[link][0];
    end
  end

  // Each bank grants one read a cycle, and a link's next read lies in one bank only, so a link never gets two.
  // Reads for cells already on their links go first, the one whose gearbox holds the fewest words first, and
  // ties, first reads and read-ahead go round robin in each bank. Fewest words first is needed when eight links
  // send at once, because a bank then has no spare cycle for a read taken out of order.
  logic [1:0][LINKS-1:0] above_last;
  logic [1:0][LINKS-1:0] bank_request;
  logic [1:0][LINKS-1:0] bank_grant;

  assign bank_request[0] = request & ~next_bank;
  assign bank_request[1] = request & next_bank;

  // A cell that starts on a gearbox with no word in hand leaves its link idle until its header, which waits for
  // its first two reads. Each of those reads has a due cycle of its own, 5 and 7 cycles after the first cycle in
  // which the first read was requested, and ranks with reads of current cells by due cycle. A current read due in
  // the same cycle goes first, and a start read past its due cycle ranks as due now, so that it never displaces a
  // current read that is due. words_held leaves out the word on the link, so a current read with W words in it is
  // due W - 3 cycles ahead, and a start read with s cycles left ranks with one of DUE_WORDS + s words.
  localparam logic [4:0] DUE_WORDS = 5'd3;
  localparam logic [2:0] FIRST_DUE = 3'd5;
  localparam logic [2:0] SECOND_DUE = 3'd7;

  logic [LINKS-1:0]      idle_start;
  logic [LINKS-1:0]      first_start;
  logic [LINKS-1:0]      second_start;
  logic [LINKS-1:0][2:0] start_age;
  logic [LINKS-1:0][2:0] start_slack;
  logic [LINKS-1:0][5:0] urgency;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      first_start[link]  = first_read[link] & (words_held[link] == 5'd0);
      second_start[link] = read_active[link] & ~streaming[link] & idle_start[link];
      if (second_start[link]) begin
        start_slack[link] = (start_age[link] >= SECOND_DUE) ? 3'd0 : SECOND_DUE - start_age[link];
      end else begin
        start_slack[link] = (start_age[link] >= FIRST_DUE) ? 3'd0 : FIRST_DUE - start_age[link];
      end
      if (streaming[link]) begin
        urgency[link] = {words_held[link], 1'b0};
      end else if (first_start[link] | second_start[link]) begin
        urgency[link] = {DUE_WORDS + 5'(start_slack[link]), 1'b1};
      end else begin
        urgency[link] = 6'h3f;
      end
    end
  end

  // counts from the first start request of a cell until its second start read is granted
  always_ff @(posedge clk) begin
    if (rst) begin
      start_age <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (!(first_start[link] || second_start[link])) begin
          start_age[link] <= '0;
        end else if (start_age[link] != 3'd7) begin
          start_age[link] <= start_age[link] + 3'd1;
        end
      end
    end
  end

  // set by a first read into an idle gearbox, for the cell's second read
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_start <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (grant[link]) begin
          idle_start[link] <= first_start[link] & ~next_final[link];
        end
      end
    end
  end

  // A request is granted when no other request of its bank goes before it, which keeps the compares side by side.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int link = 0; link < LINKS; link++) begin
        bank_grant[bank][link] = bank_request[bank][link];
        for (int other = 0; other < LINKS; other++) begin
          if (other != link && bank_request[bank][other]) begin
            if (urgency[other] < urgency[link]) begin
              bank_grant[bank][link] = 1'b0;
            end else if (urgency[other] == urgency[link] &&
                         ((above_last[bank][other] && !above_last[bank][link]) ||
                          (above_last[bank][other] == above_last[bank][link] && other < link))) begin
              bank_grant[bank][link] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        above_last[bank] <= '1;
      end else if (|bank_grant[bank]) begin
        above_last[bank] <= ~((bank_grant[bank] << 1) - LINKS'(1));
      end
    end
  end

  assign grant = bank_grant[0] | bank_grant[1];

  // read ports, driven straight from the grants so that the macros sample them at the next edge
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      rd_valid[bank] = |bank_grant[bank];
      rd_cell[bank]  = '0;
      rd_beat[bank]  = '0;
      for (int link = 0; link < LINKS; link++) begin
        rd_cell[bank] = rd_cell[bank] | ({5{bank_grant[bank][link]}} & next_cell[link]);
        rd_beat[bank] = rd_beat[bank] | ({3{bank_grant[bank][link]}} & next_beat[link]);
      end
    end
  end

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

  // read tags of each bank: at the macro, in the buffer register, in the east register
  logic [1:0][LINKS-1:0] at_macro;
  logic [1:0][LINKS-1:0] at_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_macro     <= '0;
      at_buffer    <= '0;
      data_at_east <= '0;
    end else begin
      at_macro     <= bank_grant;
      at_buffer    <= at_macro;
      data_at_east <= at_buffer;
    end
  end

  assign data_at_buffer[0] = |at_buffer[0];
  assign data_at_buffer[1] = |at_buffer[1];

  // A cell goes back to the free list once its last read is at the macro. Two cells can end in one cycle,
  // one in each bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid[0] <= |(bank_grant[0] & next_final);
      release_valid[1] <= |(bank_grant[1] & next_final);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rd_valid[bank]) begin
        release_cell[bank] <= rd_cell[bank];
      end
    end
  end

  // invariants
  one_grant_per_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(bank_grant[0]) && $onehot0(bank_grant[1]));

  one_grant_per_link: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (bank_grant[0] & bank_grant[1]) == '0);

  read_in_own_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!rd_valid[0] || rd_beat[0][0] == 1'b0) && (!rd_valid[1] || rd_beat[1][0] == 1'b1));

  grant_with_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (grant & ~room) == '0);

  for (genvar link = 0; link < LINKS; link++) begin : g_check
    cursor_in_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_active[link] |-> read_beat[link] != '0 && read_beat[link] <= read_final[link]);

    slot_beats_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !slot_empty[link] |-> slot_beats[link] >= 4'd1 && slot_beats[link] <= 4'(CELL_BEATS));
  end

endmodule
