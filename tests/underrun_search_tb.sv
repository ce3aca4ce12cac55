`timescale 1ns / 1ps

// The search drives ftx_egress alone and reads the gearboxes' and the read scheduler's state from inside it,
// which the bench may not do. It stops links at chosen states and starts them again together, which is the
// load that the specification's underrun count is about.
module underrun_search_tb;
  import ftx_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [LINKS-1:0]       pick_valid = '0;
  cell_desc_t [LINKS-1:0] pick_desc;
  logic [LINKS-1:0]       slot_empty;
  logic [LINKS-1:0]       link_idle;
  logic [LINKS-1:0]       work;
  logic [1:0]             rd_valid;
  logic [1:0][4:0]        rd_cell;
  logic [1:0][2:0]        rd_beat;
  logic [1:0]             release_valid;
  logic [1:0][4:0]        release_cell;
  logic [LINKS-1:0]       cell_sent;
  logic [LINKS-1:0]       link_valid;
  logic [LINKS-1:0]       link_ready = '0;
  logic [LINKS-1:0][63:0] link_data;
  logic [LINKS-1:0]       link_first;
  logic [LINKS-1:0]       link_last;

  ftx_egress dut (
    .clk          (clk),
    .clk_link     ({LINKS{clk}}),
    .rst          (rst),
    .unit_number  (4'd0),
    .link_enable  ({LINKS{1'b1}}),
    .pick_valid   (pick_valid),
    .pick_desc    (pick_desc),
    .slot_empty   (slot_empty),
    .link_idle    (link_idle),
    .work         (work),
    .rd_valid     (rd_valid),
    .rd_cell      (rd_cell),
    .rd_beat      (rd_beat),
    .rd_data      ('0),
    .release_valid(release_valid),
    .release_cell (release_cell),
    .cell_sent    (cell_sent),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_first   (link_first),
    .link_last    (link_last)
  );

  always #1 clk = ~clk;

  // gearbox and scheduler state
  logic [LINKS-1:0][2:0] held;
  logic [LINKS-1:0][1:0] word;
  logic [LINKS-1:0][4:0] words_held;
  logic [LINKS-1:0]      cell_active;
  logic [LINKS-1:0]      take;
  logic [LINKS-1:0]      next_bank;
  logic [LINKS-1:0]      read_active;
  logic [LINKS-1:0]      streaming;
  logic [LINKS-1:0]      grant;

  for (genvar link = 0; link < LINKS; link++) begin : g_state
    assign held[link]        = dut.g_gearbox[link].u_gearbox.held;
    assign word[link]        = dut.g_gearbox[link].u_gearbox.cur_word;
    assign cell_active[link] = dut.g_gearbox[link].u_gearbox.cur_active;
    assign take[link]        = dut.g_gearbox[link].u_gearbox.take;
    assign words_held[link]  = dut.words_held[link];
    assign next_bank[link]   = dut.u_read_sched.next_bank[link];
    assign read_active[link] = dut.u_read_sched.read_active[link];
    assign streaming[link]   = dut.u_read_sched.streaming[link];
    assign grant[link]       = dut.u_read_sched.grant[link];
  end

  // workload
  typedef enum int {RANDOM_READY, PERIODIC, HOLD_TOGETHER, HOLD_STAGGERED, HOLD_AT_HEADER} pattern_t;

  int       seed;
  int       cycles;
  pattern_t pattern;
  int       beats_choice;
  int       pick_percent;
  int       period;
  int       stop_length;
  int       ready_percent[LINKS];
  int       phase[LINKS];

  function automatic int cell_beats();
    int draw;
    case (beats_choice)
      0: return 8;
      1: return $urandom_range(8, 1);
      2: begin
        draw = $urandom_range(9);
        return draw < 5 ? 8 : (draw < 7 ? 1 : $urandom_range(3, 2));
      end
      3: return $urandom_range(3, 1);
      default: return $urandom_range(1) ? 8 : 3;
    endcase
  endfunction

  // Two picks a cycle at most, into empty slots, as the sprayer gives them.
  task automatic drive_picks();
    int picked = 0;
    int start = $urandom_range(LINKS - 1);
    logic [LINKS-1:0] next_pick = '0;
    for (int step = 0; step < LINKS; step++) begin
      int link = (start + step) % LINKS;
      if (slot_empty[link] && !pick_valid[link] && picked < 2 && $urandom_range(99) < pick_percent) begin
        next_pick[link] = 1'b1;
        picked++;
        pick_desc[link] = '0;
        pick_desc[link].cell_id = 5'($urandom);
        pick_desc[link].beats = 4'(cell_beats());
        pick_desc[link].bytes_m1 = pick_desc[link].beats == 4'd1 ? 8'd31 : 8'(pick_desc[link].beats * 32 - 1);
      end
    end
    pick_valid = next_pick;
  endtask

  // hold targets
  // A link is held either at a read of its current cell (bank, beats held and word chosen) or at its last word
  // with exactly the first two beats of the next cell granted, so that its next header leaves its third read
  // waiting.
  logic [LINKS-1:0] holding = '0;
  int  target_header[LINKS];
  int  target_bank[LINKS];
  int  target_held[LINKS];
  int  target_word[LINKS];
  int  release_delay[LINKS];
  int  releasing;
  int  since_release;
  int  hold_time;

  function automatic bit at_target(int link);
    if (!link_valid[link]) return 0;
    if (target_header[link])
      return link_last[link] && !slot_empty[link] && held[link] == 3'(target_held[link]);
    return cell_active[link] && streaming[link] && next_bank[link] == 1'(target_bank[link]) &&
           held[link] == 3'(target_held[link]) && word[link] == 2'(target_word[link]);
  endfunction

  task automatic choose_targets();
    for (int link = 0; link < LINKS; link++) begin
      target_header[link] = pattern == HOLD_AT_HEADER ? $urandom_range(3) != 0 : $urandom_range(2) == 0;
      target_bank[link]   = beats_choice == 0 ? 0 : $urandom_range(1);
      target_held[link]   = target_header[link] ? 2 + (pattern != HOLD_AT_HEADER && $urandom_range(1)) :
                                                  $urandom_range(4, 2);
      target_word[link]   = $urandom_range(3);
      release_delay[link] = pattern == HOLD_STAGGERED ? $urandom_range(4) : 0;
    end
  endtask

  task automatic drive_ready(longint cycle);
    bit held_pattern = pattern inside {HOLD_TOGETHER, HOLD_STAGGERED, HOLD_AT_HEADER};
    if (held_pattern) begin
      since_release++;
      if (releasing > 0) begin
        releasing--;
        if (releasing == 0) choose_targets();
      end else begin
        hold_time++;
        if (holding == '1 || hold_time > stop_length * 8) begin
          releasing = $urandom_range(40, 6);
          since_release = 0;
          holding = '0;
          hold_time = 0;
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (held_pattern) begin
        if (releasing > 0) begin
          link_ready[link] = since_release >= release_delay[link];
        end else if (holding[link] || at_target(link)) begin
          holding[link] = 1'b1;
          link_ready[link] = 1'b0;
        end else begin
          link_ready[link] = $urandom_range(99) < ready_percent[link];
        end
      end else if (pattern == PERIODIC) begin
        link_ready[link] = ((cycle + phase[link]) % period) >= stop_length;
      end else begin
        link_ready[link] = $urandom_range(99) < ready_percent[link];
      end
    end
  endtask

  // results
  bit  in_cell[LINKS];
  int  underruns;
  int  cells;
  int  current_grants;
  int  fewest_words = 99;
  int  most_takes;

  task automatic sample(longint cycle);
    int takes = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (in_cell[link] && link_valid[link] !== 1'b1) begin
        underruns++;
        if (underruns <= 10) $display("UNDERRUN link %0d cycle %0d", link, cycle);
      end
      if (link_valid[link] && link_ready[link]) begin
        if (link_first[link]) in_cell[link] = 1;
        if (link_last[link]) begin
          in_cell[link] = 0;
          cells++;
        end
      end
      if (grant[link] && streaming[link]) begin
        current_grants++;
        if (words_held[link] < fewest_words) fewest_words = words_held[link];
      end
      if (take[link] && held[link] == 3'd2 && read_active[link] && !grant[link]) takes++;
    end
    if (takes > most_takes) most_takes = takes;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    void'($urandom(seed));
    pattern = pattern_t'(seed % 5);
    beats_choice = $urandom_range(4);
    pick_percent = $urandom_range(1) ? 100 : $urandom_range(100, 20);
    period = $urandom_range(80, 8);
    stop_length = $urandom_range(period - 1, 1);
    for (int link = 0; link < LINKS; link++) begin
      ready_percent[link] = $urandom_range(100, 30);
      phase[link] = $urandom_range(1) ? 0 : $urandom_range(period - 1);
    end
    choose_targets();

    repeat (4) @(posedge clk);
    #0.5 rst = 1'b0;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      sample(cycle);
      #0.5;
      drive_picks();
      drive_ready(cycle);
    end

    $display("seed %0d pattern %s beats %0d picks %0d%%: %0d cells, %0d current grants, fewest words %0d, most takes %0d, %0d underruns",
             seed, pattern.name(), beats_choice, pick_percent, cells, current_grants, fewest_words, most_takes,
             underruns);
    if (underruns != 0) $fatal(1, "underrun inside a cell");
    if (current_grants == 0 || cells == 0) $fatal(1, "no cell was sent, nothing was searched");
    $finish;
  end

endmodule
