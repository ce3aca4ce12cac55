  int        queue_depth;
  int        flush_half;
  bit [7:0]  enables;
  int        context_pool[$];
  bit [10:0] context_dest[256];
  bit [10:0] dest_pool[$];
  bit        generator_stop;
  bit        generator_done;
  longint    core_release_cycle;

  // traffic

  function automatic void queue_packet(int context_id, bit [10:0] dest, int length,
                                       int idle_before = 0, int bubble_beat = -1, int bubble_length = 0);
    int beats;
    beats = (length + 31) / 32;
    packet_count++;
    for (int b = 0; b < beats; b++) begin
      ftx_beat beat;
      bit [31:0] word;
      beat = new();
      for (int k = 0; k < 32; k++) begin
        if (k % 4 == 0) begin
          word = $urandom;
        end
        beat.data[k] = word[8*(k%4) +: 8];
      end
      beat.bytes       = b == beats - 1 ? length - 32 * b : 32;
      beat.sop         = b == 0;
      beat.eop         = b == beats - 1;
      beat.context_id  = 8'(context_id);
      beat.dest        = dest;
      beat.packet      = packet_count;
      beat.idle_before = b == 0 ? idle_before : (b == bubble_beat ? bubble_length : 0);
      beat_queue.push_back(beat);
    end
    rem_shadow[context_id] = (rem_shadow[context_id] + length) % 32;
    ctx_last_queued[context_id] = cycle;
  endfunction

  function automatic int mixed_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 10) return 64;
    if (pick < 20) return 65;
    if (pick < 25) return 33;
    if (pick < 50) return $urandom_range(256, 34);
    if (pick < 75) return $urandom_range(1518, 257);
    if (pick < 92) return $urandom_range(4000, 1519);
    if (pick < 96) return $urandom_range(9215, 4001);
    return 9216;
  endfunction

  // contexts that hold a remainder come back before half the flush timeout
  function automatic int pick_context(int previous, int return_within);
    foreach (context_pool[i]) begin
      int id;
      id = context_pool[i];
      if (rem_shadow[id] != 0 && cycle - ctx_last_queued[id] > return_within && id != previous) begin
        return id;
      end
    end
    return context_pool[$urandom_range(context_pool.size() - 1)];
  endfunction

  function automatic void make_contexts(int count, int dests);
    context_pool.delete();
    while (context_pool.size() < count) begin
      int id;
      bit fresh;
      id = $urandom_range(255, 2);
      fresh = 1'b1;
      foreach (context_pool[i]) begin
        if (context_pool[i] == id) fresh = 1'b0;
      end
      if (fresh) begin
        context_pool.push_back(id);
        context_dest[id] = dest_pool[$urandom_range(dests - 1)];
      end
    end
  endfunction

  task automatic keep_queue(int beats);
    while (beat_queue.size() >= beats) begin
      @(posedge core_clock);
    end
  endtask

  // offer mixed packets every cycle until stopped
  task automatic mixed_traffic(int return_within, bit changing = 1'b0, int min_length = 33,
                               int max_length = 9216);
    int previous;
    int id;
    int length;
    previous = -1;
    generator_done = 1'b0;
    while (!generator_stop) begin
      keep_queue(320);
      id = pick_context(previous, return_within);
      if (changing) begin
        while (id == previous) begin
          id = context_pool[$urandom_range(context_pool.size() - 1)];
        end
      end
      length = mixed_length();
      if (length < min_length) length = min_length;
      if (length > max_length) length = max_length;
      queue_packet(id, context_dest[id], length);
      previous = id;
    end
    generator_done = 1'b1;
  endtask

  // bring every remainder to zero with one more packet each
  task automatic close_remainders();
    foreach (context_pool[i]) begin
      int id;
      id = context_pool[i];
      if (rem_shadow[id] != 0) begin
        queue_packet(id, context_dest[id], 64 - rem_shadow[id]);
      end
    end
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit = 40000);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clock);
      #(core_period * 0.5);
      quiet = links_idle() ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  // set-up

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_pp_n   = 1'b0;
    rst_reg_n  = 1'b0;
    pp_hold_low = 1'b1;
    #80;
    @(posedge reg_clock);
    #(reg_period * 0.25);
    rst_reg_n = 1'b1;
    @(posedge pp_clock);
    #(pp_period * 0.25);
    rst_pp_n = 1'b1;
    repeat (4) @(posedge pp_clock);
    #(pp_period * 0.25);
    pp_hold_low = 1'b0;
    @(posedge core_clock);
    #(core_period * 0.25);
    rst_core_n = 1'b1;
    dq_closed  = 1'b1;
    $asserton(0, dut);
  endtask

  task automatic read_status_idle(string what);
    bit [31:0] status;
    read_status(what, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: init done clear in STATUS 0x%08x", what, status));
    end
    if (status[13:8] != 6'd32) begin
      fail($sformatf("%s: %0d free cells at rest, expected 32", what, status[13:8]));
    end
    if (queue_depth == 0) begin
      queue_depth = status[21:16];
      $display("queue entries at rest: %0d", queue_depth);
      if (queue_depth < 16 || queue_depth > 32) begin
        fail($sformatf("%s: %0d free queue entries at rest", what, queue_depth));
      end
    end else if (status[21:16] != 6'(queue_depth)) begin
      fail($sformatf("%s: %0d free queue entries at rest, expected %0d", what, status[21:16], queue_depth));
    end
  endtask

  // loads happen only while no pick can race them
  task automatic load_credit(int n, int value);
    credit_given[n]   = value;
    credit_headers[n] = 0;
    reg_write_value(REG_CREDIT + 16'(4 * n), 32'(value));
  endtask

  task automatic write_mask(bit [10:0] dest, bit [7:0] value);
    reg_write_value(REG_MASK_ADDR, 32'(dest));
    reg_write_value(REG_MASK_DATA, 32'(value));
    model.set_mask(dest, value);
  endtask

  task automatic write_enables(bit [7:0] value);
    bit [7:0] dropped;
    dropped = enables & ~value;
    disable_watch &= value | dropped;
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (value[n]) begin
        disable_watch[n] = 1'b0;
      end
    end
    if (value != 0) begin
      links_quiet = 1'b0;
    end
    model.set_link_enables(value);
    reg_write_value(REG_LINK_ENABLE, 32'(value));
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (dropped[n]) begin
        disable_watch[n] = 1'b1;
        after_disable[n] = 0;
      end
    end
    enables = value;
  endtask

  task automatic write_flush_half(int value);
    reg_write_value(REG_FLUSH_HALF, 32'(value));
    flush_half = value;
  endtask

  task automatic write_unit(bit [3:0] value);
    reg_write_value(REG_UNIT, 32'(value));
    model.unit = value;
  endtask

  task automatic enable_block();
    dq_closed = 1'b0;
    reg_write_value(REG_CONTROL, 32'h1);
  endtask

  // dests spread over rows, two of them sharing one MASK word
  task automatic make_dests(int count, int min_links, bit [7:0] allowed_links = 8'hFF);
    dest_pool.delete();
    for (int i = 0; i < count; i++) begin
      bit [10:0] dest;
      bit [7:0]  value;
      dest = i == 1 ? dest_pool[0] ^ 11'd5 : 11'($urandom_range(2047));
      foreach (dest_pool[j]) begin
        if (dest_pool[j] == dest) dest = dest ^ 11'h400;
      end
      do begin
        value = 8'($urandom) & allowed_links;
      end while ($countones(value) < min_links);
      dest_pool.push_back(dest);
      write_mask(dest, value);
    end
  endtask

  task automatic configure(bit [7:0] link_set, int credits, int flush_value, bit [3:0] unit);
    write_unit(unit);
    write_flush_half(flush_value);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, credits);
    end
    write_enables(link_set);
    enable_block();
  endtask

  task automatic set_ready(int mode, int percent = 100);
    for (int n = 0; n < LINK_COUNT; n++) begin
      ready_mode[n]  = mode;
      ready_phase[n] = 8 * n;
      ready_pct[n]   = percent;
    end
  endtask

  task automatic check_counters(string what);
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CELLS + 16'(4 * n), 32'(cells_done[n]), {what, ": CELLS"});
      if (credit_check) begin
        reg_expect(REG_CREDIT + 16'(4 * n), 32'(credit_given[n] - credit_headers[n]), {what, ": CREDIT"});
      end
    end
    reg_expect(REG_DROPS, 32'(model.model_drops), {what, ": DROPS"});
    reg_expect(REG_FLUSHES, 32'(model.flush_cells), {what, ": FLUSHES"});
    reg_expect(REG_DEST_ERRORS, 32'(model.dest_errors), {what, ": DEST_ERRORS"});
    read_status_idle(what);
  endtask

  // wait for the last cells and flushes, then hold the model to account
  task automatic drain_and_check(string what, bit remainders_allowed = 1'b0);
    wait_quiet(64);
    if (flush_half > 0 && model.flush_enabled && !remainders_allowed) begin
      core_cycles(2 * flush_half + 40);
      wait_quiet(64);
    end
    model.final_check(cycle, remainders_allowed);
    check_counters(what);
  endtask

  task automatic start_window();
    window_cycles  = 0;
    window_offered = 0;
    window_taken   = 0;
    window_cells   = 0;
    window_bytes_taken = 0;
    window_bytes_sent  = 0;
    window_open    = 1'b1;
  endtask

  function automatic real close_window(string what);
    real rate;
    window_open = 1'b0;
    rate = real'(window_taken) / real'(window_cycles);
    $display("%s: %0d beats taken in %0d cycles, offered in %0d", what, window_taken,
             window_cycles, window_offered);
    return rate;
  endfunction

  task automatic bring_up(bit [7:0] link_set, int credits, int flush_value, bit [3:0] unit, int dests,
                          int min_links);
    if (pp_rate_pct == 0) begin
      pp_rate_pct = 30;
    end
    power_on();
    read_status_idle("after reset");
    make_dests(dests, min_links, link_set);
    configure(link_set, credits, flush_value, unit);
  endtask

  // runs

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "latency":        test_latency();
      "idle":           test_idle();
      "reset_core":     test_reset_core();
      "reset_pp":       test_reset_pp();
      "reset_reg":      test_reset_reg();
      "gaps":           test_gaps();
      "backpressure":   test_backpressure();
      "link_toggle":    test_link_toggle();
      "flush":          test_flush();
      "small_packets":  test_small_packets();
      "registers":      test_registers();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // sustained mixed traffic on eight links taking 53 of 64 cycles
  task automatic test_workload();
    real rate;
    watchdog_ns = 40000.0;
    set_ready(READY_53_64);
    pp_rate_pct = 50;
    model.flush_enabled = 1'b0;
    bring_up(8'hFF, 8, 4000, 4'h5, 12, 6);
    make_contexts(48, 12);
    fork
      mixed_traffic(1500);
    join_none
    core_cycles(600);
    start_window();
    core_cycles(6000);
    rate = close_window("workload");
    generator_stop = 1'b1;
    wait (generator_done);
    figure("throughput_beats_per_cycle", $sformatf("%0.4f", rate));
    if (window_offered != window_cycles) begin
      fail("input was not offered in every cycle of the window");
    end
    if (window_taken < window_cycles) begin
      fail($sformatf("throughput %0.4f beats a cycle, below 1.0", rate));
    end
    close_remainders();
    pp_rate_pct = 0;
    drain_and_check("workload");
    if (model.flush_cells != 0) begin
      fail("flush cells in a workload whose contexts all return in time");
    end
  endtask

  // A long cell holds link 0, and a cell to link 7 leaves the round-robin pointer at link 0. The next cell can
  // go to any link, so plain round robin would put it in link 0's empty slot behind the long cell. It must start
  // on an idle link instead, within the latency bound.
  task automatic idle_link_first();
    bit [10:0] busy_dest;
    bit [10:0] last_dest;
    int        long_id;
    int        pointer_id;
    int        next_id;
    int        latency;
    busy_dest = 11'h101;
    last_dest = 11'h102;
    foreach (dest_pool[i]) begin
      if (dest_pool[i] == busy_dest || dest_pool[i] == last_dest) begin
        busy_dest = busy_dest ^ 11'h600;
        last_dest = last_dest ^ 11'h600;
      end
    end
    write_mask(busy_dest, 8'h01);
    write_mask(last_dest, 8'h80);
    long_id    = context_pool[10];
    pointer_id = context_pool[11];
    next_id    = context_pool[12];
    header_cycle_of[next_id] = 0;
    wait_quiet(20);
    queue_packet(long_id, busy_dest, 256);
    queue_packet(pointer_id, last_dest, 64);
    // the long cell's header has left link 0's slot when this cell is picked
    queue_packet(next_id, dest_pool[0], 64, 8);
    wait_quiet(20);

    latency = int'(header_cycle_of[next_id] - sop_cycle_of[next_id]);
    $display("idle link first: cell on link %0d after %0d cycles, link 0 busy until cycle %0d, header at %0d",
             header_link_of[next_id], latency, last_word_cycle_of[long_id], header_cycle_of[next_id]);
    if (header_link_of[long_id] != 0 || header_link_of[pointer_id] != 7) begin
      fail("idle link case: the long cell or the pointer cell left on the wrong link");
    end
    if (header_cycle_of[next_id] == 0) begin
      fail("idle link case: the cell was not sent");
    end else if (header_link_of[next_id] == 0 || header_link_of[next_id] == 7) begin
      fail($sformatf("idle link case: the cell went to busy link %0d while six links were idle",
                     header_link_of[next_id]));
    end else if (header_cycle_of[next_id] > last_word_cycle_of[long_id]) begin
      fail("idle link case: the cell started after link 0 had finished, so the case was not set up");
    end
    if (latency > 24) begin
      fail($sformatf("idle link case: first-word latency %0d cycles, above 24", latency));
    end
  endtask

  // A burst of one context at one beat a cycle keeps the buffer read port busy, and the next packet must still
  // leave within the bound, whether it continues the burst or starts one in another context.
  task automatic sweep_point(int burst_id, int follower_id, int burst_length, int follower_length, int links);
    int     burst_packet;
    int     follower_packet;
    int     beats;
    int     flushes;
    int     waited;
    longint first_beat;
    flushes = model.flush_cells;
    ready_low_cycles.delete();
    queue_packet(burst_id, context_dest[burst_id], burst_length);
    burst_packet = packet_count;
    queue_packet(follower_id, context_dest[follower_id], follower_length);
    follower_packet = packet_count;
    beats = (burst_length + 31) / 32 + (follower_length + 31) / 32;
    wait_quiet(20);

    // both packets must have been taken at one beat a cycle
    first_beat = last_taken_cycle - beats + 1;
    foreach (ready_low_cycles[i]) begin
      if (ready_low_cycles[i] >= first_beat && ready_low_cycles[i] <= last_taken_cycle) begin
        fail($sformatf("latency sweep: dq_ready low at cycle %0d inside a %0d-byte burst", ready_low_cycles[i],
                       burst_length));
        break;
      end
    end

    // a remainder is flushed before the next point, so that no bubble falls inside it
    if (follower_length % 32 != 0) begin
      waited = 0;
      while (model.flush_cells == flushes && waited < 4 * flush_half + 100) begin
        @(posedge core_clock);
        waited++;
      end
      if (model.flush_cells == flushes) begin
        fail($sformatf("latency sweep: remainder of context %0d not flushed", follower_id));
      end
      rem_shadow[follower_id] = 0;
      wait_quiet(4);
    end

    model.service_all(cycle);
    if (!model.packet_latency.exists(burst_packet) || !model.packet_latency.exists(follower_packet)) begin
      fail($sformatf("latency sweep: no latency sample for burst %0d, follower %0d", burst_length, follower_length));
      return;
    end
    $display("latency sweep: %0d links, burst %0d bytes, then %0d bytes in the %s context: %0d cycles (burst %0d)",
             links, burst_length, follower_length, burst_id == follower_id ? "same" : "next",
             model.packet_latency[follower_packet], model.packet_latency[burst_packet]);
  endtask

  task automatic sweep_grid(bit [7:0] link_set, int bursts[], int followers[]);
    int burst_id;
    int next_id;
    burst_id = context_pool[13];
    next_id  = context_pool[14];
    write_enables(link_set);
    foreach (bursts[b]) begin
      foreach (followers[f]) begin
        sweep_point(burst_id, burst_id, bursts[b], followers[f], $countones(link_set));
        sweep_point(burst_id, next_id, bursts[b], followers[f], $countones(link_set));
      end
    end
  endtask

  // A follower of one or two beats in the next context starts one or two cycles behind the burst's partial last
  // cell, whose first four reads come back to back and meet the follower's first two.
  task automatic partial_grid(bit [7:0] link_set);
    int burst_id;
    int next_id;
    burst_id = context_pool[13];
    next_id  = context_pool[14];
    write_enables(link_set);
    for (int partial = 3; partial <= 7; partial++) begin
      sweep_point(burst_id, next_id, 4096 + 32 * partial, 33, $countones(link_set));
      sweep_point(burst_id, next_id, 4096 + 32 * partial, 64, $countones(link_set));
    end
  endtask

  // The grid is sparse to keep the run short. Bursts of whole cells and bursts that end three beats into a cell
  // (4,192 bytes) place the follower's cell differently against the cells still streaming. Six links give the same
  // figures as eight, because eight-beat cells leave faster than they are made.
  task automatic latency_sweep();
    write_flush_half(8);
    ready_low_watch = 1'b1;
    sweep_grid(8'hFF, '{1024}, '{33, 256});
    sweep_grid(8'hFF, '{4096, 4192}, '{33, 64, 256});
    sweep_grid(8'hFF, '{9216}, '{256});
    sweep_grid(8'h3F, '{4096, 4192}, '{64, 256});
    partial_grid(8'hFF);
    partial_grid(8'h3F);
    ready_low_watch = 1'b0;
    write_enables(8'hFF);
    write_flush_half(64);
  endtask

  // random traffic around uncontended packets

  typedef struct {
    int       packet;
    int       length;
    int       context_id;
    int       pending;
    int       lead;
    int       follower;
    int       before_length;
    int       before_context;
    int       after_length;
    int       after_context;
    bit [7:0] links;
    int       ready;
  } latency_trial_t;

  latency_trial_t trials[$];
  int             measured_contexts[2];
  int             background_contexts[16];
  bit             random_dest_used[int];
  int             random_trials;
  int             random_max;
  string          random_max_case;
  int             background_max;
  int             random_bubbled;
  int             bubbled_max;
  bit             random_verbose;

  function automatic int background_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 25) return $urandom_range(32, 1);
    if (pick < 35) return $urandom_range(64, 33);
    if (pick < 55) return $urandom_range(256, 65);
    if (pick < 75) return $urandom_range(1518, 257);
    if (pick < 92) return $urandom_range(4096, 1519);
    if (pick < 98) return $urandom_range(9215, 4097);
    return 9216;
  endfunction

  // A measured packet makes no more cells than its links hold at once (a cell being sent and one in the slot),
  // because further cells would wait in the spray queue and stop the background cells behind them.
  function automatic int measured_length(int links, int pending);
    int pick;
    int longest;
    longest = 2 * 256 * links - pending - 32;
    pick = $urandom_range(99);
    if (pick < 15) return 33;
    if (pick < 40) return $urandom_range(64, 34);
    if (pick < 70) return $urandom_range(288, 65);
    return $urandom_range(longest, 289);
  endfunction

  function automatic string ready_name(int mode);
    case (mode)
      READY_ON:    return "always";
      READY_53_64: return "53 of 64 cycles";
      default:     return "at random";
    endcase
  endfunction

  function automatic string trial_case(latency_trial_t trial);
    string text;
    text = $sformatf("%0d-byte packet of context %0d behind %0d pending bytes", trial.length, trial.context_id,
                     trial.pending);
    if (trial.lead > 0) begin
      text = {text, $sformatf(" (%0d of them a packet of its burst)", trial.lead)};
    end
    text = {text, $sformatf(", links %02x, after %0d bytes of context %0d", trial.links, trial.before_length,
                            trial.before_context)};
    if (trial.follower > 0) begin
      text = {text, $sformatf(", followed by %0d bytes of its context", trial.follower)};
    end
    text = {text, $sformatf(", then %0d bytes of context %0d, other links ready %s", trial.after_length,
                            trial.after_context, ready_name(trial.ready))};
    return text;
  endfunction

  function automatic void queue_background(int context_id, int length);
    queue_packet(context_id, context_dest[context_id], length);
    model.latency_exempt[packet_count] = 1'b1;
  endfunction

  // Background cells reach only the links outside the measured set, so the measured packet finds its links idle,
  // with credit and ready, while every background cell still reads the same two buffer banks. No two one-beat bursts
  // of different contexts follow each other, and the flush timer is stopped, so that back-pressure stays rare.
  task automatic random_phase(bit [7:0] links, int background_ready, int cycles);
    bit [10:0] measured_dests[2];
    bit [10:0] background_dests[$];
    longint    start_cycle;
    longint    stop_cycle;
    longint    measured_clear;
    int        gaps;
    int        ready_lows;
    int        previous_id;
    int        previous_length;
    int        first_trial;
    int        after_pending;

    // destinations of this phase
    wait_quiet(20);
    for (int i = 0; i < 8; i++) begin
      bit [10:0] dest;
      bit [7:0]  value;
      do begin
        dest = 11'($urandom_range(2047));
      end while (random_dest_used.exists(dest) || dest inside {dest_pool});
      random_dest_used[dest] = 1'b1;
      if (i < 2) begin
        measured_dests[i] = dest;
        write_mask(dest, links);
      end else begin
        value = ~links;
        if ($countones(value) > 6 && $urandom_range(1)) begin
          int drop;
          do begin
            drop = $urandom_range(7);
          end while (!value[drop]);
          value[drop] = 1'b0;
        end
        background_dests.push_back(dest);
        write_mask(dest, value);
      end
    end
    foreach (measured_contexts[i]) begin
      context_dest[measured_contexts[i]] = measured_dests[i];
    end
    foreach (background_contexts[i]) begin
      context_dest[background_contexts[i]] = background_dests[$urandom_range(background_dests.size() - 1)];
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      ready_mode[n]  = links[n] ? READY_ON : background_ready;
      ready_phase[n] = 8 * n;
      ready_pct[n]   = 85;
    end

    // traffic
    gap_cycles.delete();
    ready_low_cycles.delete();
    gap_watch       = 1'b1;
    ready_low_watch = 1'b1;
    start_cycle     = cycle;
    first_trial     = trials.size();
    after_pending   = -1;
    previous_id     = -1;
    previous_length = 64;
    stop_cycle      = cycle + cycles;
    measured_clear  = cycle + 32;
    while (cycle < stop_cycle) begin
      bit links_idle;
      int id;
      int length;
      keep_queue(8);
      links_idle = cycle >= measured_clear;
      for (int n = 0; n < LINK_COUNT; n++) begin
        if (links[n] && cycle - link_valid_cycle[n] < 32) begin
          links_idle = 1'b0;
        end
      end

      if (links_idle) begin
        latency_trial_t trial;
        id = measured_contexts[$urandom_range(1)];
        trial.context_id     = id;
        trial.links          = links;
        trial.ready          = background_ready;
        trial.before_length  = previous_length;
        trial.before_context = previous_id;
        trial.after_context  = -1;
        trial.lead           = 0;
        trial.follower       = 0;
        // a short packet ahead in the same burst, which closes no cell of its own
        if ($urandom_range(2) == 0 && rem_shadow[id] < 31) begin
          trial.lead = $urandom_range(31 - rem_shadow[id], 1);
          queue_background(id, trial.lead);
        end
        trial.pending = rem_shadow[id];
        trial.length  = measured_length($countones(links), trial.pending);
        queue_packet(id, context_dest[id], trial.length);
        trial.packet = packet_count;
        measured_links_of[packet_count] = links;
        model.latency_exempt[packet_count] = 1'b1;
        if ($urandom_range(3) == 0 && trial.length < 256) begin
          trial.follower = $urandom_range(256 - trial.length, 1);
          queue_background(id, trial.follower);
        end
        trials.push_back(trial);
        after_pending   = trials.size() - 1;
        measured_clear  = cycle + beat_queue.size() + 32;
        previous_id     = id;
        previous_length = trial.follower > 0 ? trial.follower : trial.length;
        continue;
      end

      id = background_contexts[$urandom_range(15)];
      length = background_length();
      if (previous_length <= 32 && length <= 32 && id != previous_id) begin
        length = $urandom_range(288, 33);
      end
      queue_background(id, length);
      if (after_pending >= 0) begin
        trials[after_pending].after_length  = length;
        trials[after_pending].after_context = id;
        after_pending = -1;
      end
      previous_id     = id;
      previous_length = length;
    end

    // every remainder back to zero before the destinations change
    foreach (measured_contexts[i]) begin
      if (rem_shadow[measured_contexts[i]] != 0) begin
        queue_background(measured_contexts[i], 64 - rem_shadow[measured_contexts[i]]);
      end
    end
    foreach (background_contexts[i]) begin
      if (rem_shadow[background_contexts[i]] != 0) begin
        queue_background(background_contexts[i], 64 - rem_shadow[background_contexts[i]]);
      end
    end
    wait_quiet(30);
    gap_watch       = 1'b0;
    ready_low_watch = 1'b0;
    model.service_all(cycle);

    // each measured packet against the bound
    for (int i = first_trial; i < trials.size(); i++) begin
      latency_trial_t trial;
      int             latency;
      longint         first;
      bit             bubble;
      trial = trials[i];
      if (!model.packet_latency.exists(trial.packet) || !measured_sop_cycle.exists(trial.packet)) begin
        fail($sformatf("latency random: no latency sample for the %s", trial_case(trial)));
        continue;
      end
      latency = model.packet_latency[trial.packet];
      first   = measured_sop_cycle[trial.packet];
      bubble  = 1'b0;
      foreach (gap_cycles[g]) begin
        if (gap_cycles[g] >= first && gap_cycles[g] <= first + latency) begin
          bubble = 1'b1;
        end
      end
      if (random_verbose) begin
        $display("latency random: %0d cycles%s, %s, on link %0d, first beat at cycle %0d", latency,
                 bubble ? " with an input bubble" : "", trial_case(trial), model.packet_link[trial.packet], first);
      end

      // back-pressure inside the window puts the packet outside the bound's conditions
      if (bubble) begin
        random_bubbled++;
        if (latency > bubbled_max) begin
          bubbled_max = latency;
        end
        continue;
      end
      random_trials++;
      if (latency > random_max) begin
        random_max      = latency;
        random_max_case = $sformatf("%s, on link %0d, first beat at cycle %0d", trial_case(trial),
                                    model.packet_link[trial.packet], first);
      end
      if (latency > 24) begin
        fail($sformatf("latency random: first-word latency %0d cycles, above 24, for the %s, on link %0d, first beat at cycle %0d",
                       latency, trial_case(trial), model.packet_link[trial.packet], first));
      end
    end
    foreach (model.packet_latency[packet]) begin
      if (!measured_links_of.exists(packet) && model.packet_latency[packet] > background_max) begin
        background_max = model.packet_latency[packet];
      end
    end
    gaps = 0;
    foreach (gap_cycles[g]) begin
      if (gap_cycles[g] < stop_cycle) gaps++;
    end
    ready_lows = 0;
    foreach (ready_low_cycles[g]) begin
      if (ready_low_cycles[g] < stop_cycle) ready_lows++;
    end
    $display("latency random: links %02x, other links ready %s, %0d packets timed, %0d of %0d cycles without a beat (%0d with dq_ready low)",
             links, ready_name(background_ready), trials.size() - first_trial, gaps, stop_cycle - start_cycle, ready_lows);
  endtask

  task automatic latency_random();
    int pool[$];
    while (pool.size() < 18) begin
      int id;
      id = $urandom_range(255, 2);
      if (!(id inside {context_pool}) && !(id inside {pool})) begin
        pool.push_back(id);
      end
    end
    foreach (measured_contexts[i]) begin
      measured_contexts[i] = pool[i];
    end
    foreach (background_contexts[i]) begin
      background_contexts[i] = pool[i + 2];
    end
    random_max     = -1;
    background_max = -1;
    bubbled_max    = -1;
    random_verbose = $test$plusargs("latency_trials");

    // the timer stops at the end of its running period, after any flush it chose
    write_flush_half(0);
    core_cycles(200);

    random_phase(8'h03, READY_ON, 3000);
    random_phase(8'hC0, READY_53_64, 3000);
    random_phase(8'h08, READY_ON, 3000);
    random_phase(8'h24, READY_RANDOM, 3000);
    random_phase(8'h10, READY_53_64, 3000);
    random_phase(8'h80, READY_ON, 3000);

    set_ready(READY_ON);
    write_flush_half(64);
    figure("random_first_word_latency_cycles", $sformatf("%0d", random_max));
    $display("latency random: %0d packets timed, largest %0d cycles: %s", random_trials, random_max,
             random_max_case);
    $display("latency random: %0d more packets met back-pressure in their window, largest %0d cycles, not bounded",
             random_bubbled, bubbled_max);
    $display("latency random: largest background latency %0d cycles, not bounded", background_max);
    if (random_trials < 80) begin
      fail($sformatf("latency random: only %0d packets timed", random_trials));
    end
  endtask

  // cells of other links starting beside the measured cell

  int    credit_header_cycles[LINK_COUNT];
  int    starting_max[int];
  string starting_max_case[int];

  // A cell that waits in the spray queue for nothing but its credit is picked a fixed time after the credit pulse,
  // and on an idle link its header is taken 5 cycles after its first read request. That credit-to-header time is
  // measured on a lone cell for each link, so that a credit pulse places the cell's first request to the cycle.
  task automatic credit_header_delays();
    longint pulse;
    int     waited;
    for (int n = 0; n < LINK_COUNT; n++) begin
      int sent_before;
      sent_before = cells_done[n];
      queue_packet(n % 2, 11'h520 + 11'(n), 256);
      model.latency_exempt[packet_count] = 1'b1;
      pair_settle();
      @(posedge core_clock);
      #(core_period * 0.1);
      pulse = cycle;
      credit_owed[n] += 1;
      waited = 0;
      while (cells_done[n] == sent_before && waited < 200) begin
        @(posedge core_clock);
        waited++;
      end
      wait_quiet(8);
      credit_header_cycles[n] = int'(link_header_cycle[n] - pulse);
      if (cells_done[n] != sent_before + 1 || link_header_cycle[n] <= pulse) begin
        fail($sformatf("starting links: lone cell on link%0d not sent once after its credit", n));
      end
    end
    $display("starting links: credit pulse to header of a lone cell on links 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d cycles",
             credit_header_cycles[0], credit_header_cycles[1], credit_header_cycles[2], credit_header_cycles[3],
             credit_header_cycles[4], credit_header_cycles[5], credit_header_cycles[6], credit_header_cycles[7]);
  endtask

  // Each cell that starts on another idle link puts a start read and then a third read in bank 0. These cells wait
  // in the spray queue without credit, and their credit pulses are timed from the measured packet's first beat, so
  // that each starts in one of the 4 cycles before the measured cell's first read request, two a cycle at most.
  task automatic starting_links_trial(int measured, int others[$], int offsets[$]);
    bit [10:0] link_dest[LINK_COUNT];
    int        sent_before[LINK_COUNT];
    longint    pulse[LINK_COUNT];
    longint    first_beat;
    longint    first_request;
    int        packet;
    int        latency;
    int        waiting;
    int        in_window;
    string     pattern;
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_dest[n]   = 11'h520 + 11'(n);
      sent_before[n] = cells_done[n];
      pulse[n]       = -1;
    end

    // the measured link has its credit, the others wait in the queue for theirs
    credit_owed[measured] += 1;
    foreach (others[i]) begin
      queue_packet(i % 2, link_dest[others[i]], 256);
      model.latency_exempt[packet_count] = 1'b1;
    end
    pair_settle();
    sop_cycle_of[0] = -1;
    queue_packet(0, link_dest[measured], 256);
    packet = packet_count;
    model.latency_exempt[packet] = 1'b1;
    while (sop_cycle_of[0] < 0) begin
      @(posedge core_clock);
      #(core_period * 0.1);
    end

    // Taken at one beat a cycle, the packet's cell has its first request 14 cycles after the first beat.
    first_beat = sop_cycle_of[0];
    foreach (others[i]) begin
      pulse[others[i]] = first_beat + 15 + offsets[i] - credit_header_cycles[others[i]];
      if (pulse[others[i]] < cycle) begin
        fail($sformatf("starting links: credit pulse for link%0d cannot be placed", others[i]));
        pulse[others[i]] = cycle;
      end
    end
    waiting = others.size();
    while (waiting > 0) begin
      foreach (others[i]) begin
        if (pulse[others[i]] == cycle) begin
          credit_owed[others[i]] += 1;
          waiting--;
        end
      end
      if (waiting > 0) begin
        @(posedge core_clock);
        #(core_period * 0.1);
      end
    end
    wait_quiet(16);
    model.service_all(cycle);

    // the case as placed
    if (last_taken_cycle != first_beat + 7) begin
      fail($sformatf("starting links: measured packet taken in cycles %0d to %0d, not at one beat a cycle", first_beat,
                     last_taken_cycle));
    end
    first_request = last_taken_cycle + 7;
    in_window = 0;
    pattern = "";
    foreach (others[i]) begin
      int     n;
      longint start;
      n = others[i];
      start = pulse[n] + credit_header_cycles[n] - 5;
      if (cells_done[n] != sent_before[n] + 1) begin
        fail($sformatf("starting links: link%0d sent %0d cells, expected 1", n, cells_done[n] - sent_before[n]));
      end else if (link_header_cycle[n] < start + 5) begin
        fail($sformatf("starting links: link%0d header at cycle %0d, before its credit allowed", n,
                       link_header_cycle[n]));
      end else if (start >= first_request - 4 && start < first_request) begin
        in_window++;
      end
      pattern = {pattern, $sformatf(" %0d@%0d", n, start - first_request)};
    end
    if (cells_done[measured] != sent_before[measured] + 1 || !model.packet_latency.exists(packet) ||
        model.packet_link[packet] != measured) begin
      fail($sformatf("starting links: measured cell not sent once on link%0d", measured));
      return;
    end
    latency = model.packet_latency[packet];
    $display("starting links: %0d of %0d other links started in the 4 cycles before the first request of link%0d (link@cycle:%s), first-word latency %0d cycles",
             in_window, others.size(), measured, pattern, latency);
    if (in_window != others.size()) begin
      fail($sformatf("starting links: %0d of %0d other links started in the window", in_window, others.size()));
    end
    if (!starting_max.exists(others.size()) || latency > starting_max[others.size()]) begin
      starting_max[others.size()] = latency;
      starting_max_case[others.size()] = $sformatf("link%0d measured, link@cycle:%s", measured, pattern);
    end
    if (latency > 24) begin
      fail($sformatf("starting links: first-word latency %0d cycles, above 24, on link%0d with %0d other links starting",
                     latency, measured, others.size()));
    end
  endtask

  task automatic starting_links();
    // credits are loaded only while the links are disabled with nothing in flight
    wait_quiet(64);
    credit_auto = 1'b0;
    write_enables(8'h00);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
      write_mask(11'h520 + 11'(n), 8'(1 << n));
    end
    write_enables(8'hFF);
    credit_header_delays();

    // seven other links, two starts a cycle
    starting_links_trial(0, '{1, 2, 3, 4, 5, 6, 7}, '{0, 0, 1, 1, 2, 2, 3});
    starting_links_trial(2, '{3, 4, 5, 6, 7, 0, 1}, '{0, 0, 1, 1, 2, 2, 3});
    starting_links_trial(4, '{5, 6, 7, 0, 1, 2, 3}, '{0, 0, 1, 1, 2, 2, 3});
    starting_links_trial(6, '{7, 0, 1, 2, 3, 4, 5}, '{0, 0, 1, 1, 2, 2, 3});

    // five other links
    starting_links_trial(1, '{2, 3, 4, 5, 6}, '{0, 0, 1, 1, 2});
    starting_links_trial(3, '{4, 5, 6, 7, 0}, '{0, 1, 2, 3, 3});
    starting_links_trial(5, '{6, 7, 0, 1, 2}, '{1, 1, 2, 2, 3});
    starting_links_trial(7, '{0, 1, 2, 3, 4}, '{1, 2, 2, 3, 3});

    // orders that held the measured start reads longest under the release 1.2 rule
    starting_links_trial(5, '{2, 4, 3, 1, 7, 0, 6}, '{0, 1, 1, 2, 2, 3, 3});
    starting_links_trial(6, '{3, 4, 1, 7, 5, 0, 2}, '{0, 1, 1, 2, 2, 3, 3});
    starting_links_trial(7, '{5, 4, 0, 3, 6, 1, 2}, '{0, 0, 1, 1, 2, 2, 3});

    write_enables(8'h00);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 16);
    end
    write_enables(8'hFF);
    credit_auto = 1'b1;
    foreach (starting_max[count]) begin
      figure($sformatf("starting_links_%0d_first_word_latency_cycles", count), $sformatf("%0d", starting_max[count]));
      $display("starting links: %0d other links, largest first-word latency %0d cycles: %s", count,
               starting_max[count], starting_max_case[count]);
    end
    if (starting_max.size() != 2) begin
      fail("starting links: a case was not timed");
    end
  endtask

  // cells find an idle link with credit; the largest first-word latency is reported
  task automatic test_latency();
    int id;
    int latency_max;
    int lengths[] = '{33, 64, 65, 100, 255, 256, 257, 288, 512, 1000};
    int short_lengths[] = '{40, 33, 64, 20, 48, 100, 36};
    watchdog_ns = 80000.0;
    set_ready(READY_ON);
    pp_rate_pct = 30;
    power_on();
    read_status_idle("after reset");

    // link 7's first cell after power-up, from whatever state the simulator starts the gearbox in
    wave_configure();
    first_cell_wave("first cell of link7 after power-up");
    write_enables(8'h00);
    credit_auto = 1'b1;
    model.flush_enabled = 1'b1;

    make_dests(4, 8);
    configure(8'hFF, 16, 64, 4'h1);
    make_contexts(16, 4);

    foreach (lengths[i]) begin
      id = context_pool[i % 16];
      queue_packet(id, context_dest[id], lengths[i]);
      wait_quiet(20);
    end

    // a whole cell first, then short packets of the same context
    id = context_pool[3];
    queue_packet(id, context_dest[id], 256);
    foreach (short_lengths[i]) begin
      queue_packet(id, context_dest[id], short_lengths[i]);
    end
    wait_quiet(20);

    // back-to-back 33-byte packets in one context
    id = context_pool[5];
    repeat (24) begin
      queue_packet(id, context_dest[id], 33);
    end
    wait_quiet(20);

    // an eight-beat packet behind a remainder, then one that starts a cell
    id = context_pool[7];
    queue_packet(id, context_dest[id], 37);
    queue_packet(id, context_dest[id], 256);
    wait_quiet(20);
    queue_packet(id, context_dest[id], 59);
    queue_packet(id, context_dest[id], 288);
    queue_packet(id, context_dest[id], 480);
    wait_quiet(20);

    idle_link_first();
    latency_sweep();
    latency_random();
    starting_links();

    drain_and_check("latency");
    latency_max = model.latency_max > random_max ? model.latency_max : random_max;
    figure("first_word_latency_cycles", $sformatf("%0d", latency_max));
    if (model.latency_samples < 40) begin
      fail($sformatf("only %0d latency samples", model.latency_samples));
    end
    if (latency_max > 24) begin
      fail($sformatf("first-word latency %0d cycles, above 24", latency_max));
    end
  endtask

  // a loaded window, every flush, then a window with input and descriptor bus idle
  task automatic test_idle();
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    watchdog_ns = 30000.0;
    set_ready(READY_53_64);
    pp_rate_pct = 50;
    bring_up(8'hFF, 8, 64, 4'h2, 8, 6);
    make_contexts(24, 8);
    fork
      mixed_traffic(40, 1'b0, 33, 3000);
    join_none
    core_cycles(400);
    busy_start = $realtime;
    core_cycles(2000);
    busy_end = $realtime;
    generator_stop = 1'b1;
    wait (generator_done);
    pp_rate_pct = 0;
    wait_quiet(64);
    core_cycles(2 * flush_half + 40);
    wait_quiet(64);
    model.final_check(cycle, 1'b0);

    idle_start = $realtime;
    core_cycles(2000);
    idle_end = $realtime;
    if (link_busy_cycle > cycle - 2000) begin
      fail("link activity in the idle window");
    end
    figure("busy_start_ns", $sformatf("%0.1f", busy_start));
    figure("busy_end_ns", $sformatf("%0.1f", busy_end));
    figure("idle_start_ns", $sformatf("%0.1f", idle_start));
    figure("idle_end_ns", $sformatf("%0.1f", idle_end));
    check_counters("idle");
  endtask

  // one clock domain's reset: the core's
  task automatic core_reset_pulse(int low_cycles);
    @(posedge core_clock);
    #(core_period * 0.25);
    rst_core_n = 1'b0;
    dq_abort = 1'b1;
    core_cycles(low_cycles);
    #(core_period * 0.25);
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    enables = '0;
    // the synchronizer releases on the second edge
    core_cycles(2);
  endtask

  // Two cells wait for link 0 and link other, which get credit in one cycle, as the first traffic after a core
  // reset. Both are picked in that cycle, so both first reads meet in bank 0 before any read has been granted, while
  // the reset leaves every link above the bank's round-robin pointer, and link 0 must be granted first.
  task automatic paired_start_after_reset(int other);
    bit [10:0] dest;
    int        waited;
    dest = 11'h6A3;
    write_mask(dest, 8'(1 | (1 << other)));
    write_enables(8'(1 | (1 << other)));
    enable_block();
    queue_packet(0, dest, 32);
    queue_packet(1, dest, 32);
    pair_settle();
    credit_owed[0] += 1;
    credit_owed[other] += 1;
    waited = 0;
    while ((cells_done[0] == 0 || cells_done[other] == 0) && waited < 100) begin
      @(posedge core_clock);
      waited++;
    end
    if (cells_done[0] != 1 || cells_done[other] != 1) begin
      fail($sformatf("cells picked for links 0 and %0d in one cycle after a core reset: %0d and %0d sent in %0d cycles",
                     other, cells_done[0], cells_done[other], waited));
    end
    wait_quiet(32);
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    write_enables(8'h00);
    links_quiet = 1'b1;
  endtask

  // A read of ID is acknowledged, and reg_req stays high over a core reset, which leaves the bridge alone. reg_ack
  // must fall at the edge that samples reg_req low, and a read raised in the next cycle must return its own value.
  task automatic ack_across_core_reset();
    bit [31:0] value;
    int        high_edges;
    int        waited;
    while (reg_busy) begin
      @(posedge reg_clock);
    end
    reg_busy = 1'b1;
    @(posedge reg_clock);
    #(reg_period * 0.25);
    reg_addr  = REG_ID;
    reg_write = 1'b0;
    reg_wdata = $urandom;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(posedge reg_clock);
      #(reg_period * 0.1);
      waited++;
    end while (reg_ack !== 1'b1 && waited < reg_timeout);
    if (reg_ack !== 1'b1 || reg_rdata !== BLOCK_ID) begin
      fail($sformatf("ack across core reset: read of ID gives reg_ack %b, reg_rdata 0x%08x", reg_ack, reg_rdata));
    end

    // the core reset falls inside the four cycles that reg_req stays high
    fork
      core_reset_pulse(6);
    join_none
    repeat (4) @(posedge reg_clock);
    #(reg_period * 0.15);
    reg_req = 1'b0;
    @(posedge reg_clock);
    #(reg_period * 0.1);
    high_edges = 0;
    while (reg_ack !== 1'b0 && high_edges < reg_timeout) begin
      high_edges++;
      @(posedge reg_clock);
      #(reg_period * 0.1);
    end
    $display("ack across core reset: reg_ack high after %0d clk_reg edges from the one that sampled reg_req low, core released %0d cycles ago",
             high_edges, cycle - core_release_cycle);
    if (high_edges > 0) begin
      fail($sformatf("ack across core reset: reg_ack still high after %0d clk_reg edges from the one that sampled reg_req low",
                     high_edges));
    end

    // a read raised in the cycle after reg_ack fell, held in the bridge until the sweep ends
    #(reg_period * 0.15);
    reg_busy = 1'b0;
    reg_access(1'b0, REG_FLUSH_HALF, '0, value, 1'b1);
    if (value !== 32'd512) begin
      fail($sformatf("ack across core reset: read raised after reg_ack fell gives FLUSH_HALF 0x%08x, expected 0x00000200",
                     value));
    end
    if (cycle - core_release_cycle < 256) begin
      fail($sformatf("ack across core reset: read acknowledged %0d cycles after the release, inside the sweep",
                     cycle - core_release_cycle));
    end
    reg_write_value(REG_MASK_ADDR, 32'h2C6);
    reg_expect(REG_MASK_ADDR, 32'h2C6, "ack across core reset: MASK_ADDR written after the sweep");
    reg_expect(REG_ID, BLOCK_ID, "ack across core reset: ID read after the sweep");
  endtask

  // the set-up of the wave below: links 0 to 6 without credit, link 7 with 200
  task automatic wave_configure();
    write_unit(4'h5);
    load_credit(7, 200);
    for (int n = 0; n < 7; n++) begin
      write_mask(11'd10 + 11'(n), 8'(1 << n));
    end
    write_mask(11'd17, 8'h80);
    write_enables(8'hFF);
    enable_block();
    write_flush_half(0);
    model.flush_enabled = 1'b0;
    credit_auto = 1'b0;
  endtask

  // Links 0 to 6 each send a cell, and seven more cells then wait for their credit, which comes back in two groups
  // two cycles apart. A packet for link 7 arrives with the second group at one beat a cycle. Every cell of the wave
  // is picked before the packet's cell can be, so its first read meets only start reads of other links.
  task automatic first_cell_wave(string what);
    int     wave_links[] = '{4, 5, 2, 0, 3, 6, 1};
    int     wave_beats[] = '{5, 5, 8, 6, 8, 7, 7};
    int     second_group[] = '{4, 2, 0, 3, 1};
    int     sent_before[LINK_COUNT];
    longint pulse;
    int     packet;
    int     latency;
    for (int n = 0; n < 7; n++) begin
      queue_packet(10 + n, 11'd10 + 11'(n), 128);
      model.latency_exempt[packet_count] = 1'b1;
    end
    pair_settle();
    for (int n = 0; n < 7; n++) begin
      credit_owed[n] += 1;
    end
    wait_quiet(16);
    for (int n = 0; n < LINK_COUNT; n++) begin
      sent_before[n] = cells_done[n];
    end
    foreach (wave_links[i]) begin
      queue_packet(20 + i, 11'd10 + 11'(wave_links[i]), 32 * wave_beats[i]);
      model.latency_exempt[packet_count] = 1'b1;
    end
    pair_settle();

    // credit at cycle pulse, then at pulse + 2 with the packet's first beat
    @(posedge core_clock);
    #(core_period * 0.1);
    pulse = cycle + 1;
    credit_owed[5] += 1;
    credit_owed[6] += 1;
    core_cycles(2);
    #(core_period * 0.1);
    foreach (second_group[i]) begin
      credit_owed[second_group[i]] += 1;
    end
    sop_cycle_of[200] = -1;
    queue_packet(200, 11'd17, 223);
    packet = packet_count;
    model.latency_exempt[packet] = 1'b1;
    wait_quiet(32);
    model.service_all(cycle);

    if (sop_cycle_of[200] != pulse + 2 || last_taken_cycle != pulse + 8) begin
      fail($sformatf("%s: packet taken in cycles %0d to %0d, expected %0d to %0d", what, sop_cycle_of[200],
                     last_taken_cycle, pulse + 2, pulse + 8));
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (cells_done[n] != sent_before[n] + 1) begin
        fail($sformatf("%s: link%0d sent %0d cells in the wave, expected 1", what, n, cells_done[n] - sent_before[n]));
      end
    end
    if (!model.packet_latency.exists(packet) || model.packet_link[packet] != 7) begin
      fail($sformatf("%s: packet's cell not seen on link7", what));
    end else begin
      latency = model.packet_latency[packet];
      $display("%s: first-word latency %0d cycles", what, latency);
      if (latency > 24) begin
        fail($sformatf("%s: first-word latency %0d cycles, above 24", what, latency));
      end
    end

    // the remainder of 31 bytes goes out in a cell of its own
    queue_packet(200, 11'd17, 64 - rem_shadow[200]);
    wait_quiet(16);
  endtask

  // Link 7 sends a whole cell, then stops inside the next one after the given number of words, and the core is
  // reset there.
  task automatic cut_cell_reset(int words);
    longint words_before;
    int     waited;
    queue_packet(30, 11'd17, 128);
    model.latency_exempt[packet_count] = 1'b1;
    wait_quiet(16);
    ready_mode[7] = READY_OFF;
    queue_packet(31, 11'd17, 128);
    waited = 0;
    do begin
      @(posedge core_clock);
      #(core_period * 0.1);
      waited++;
    end while (!(link_valid[7] === 1'b1 && link_first[7] === 1'b1) && waited < 100);
    if (waited >= 100) begin
      fail("cut cell: no header offered on link7");
    end
    words_before = link_words[7];
    ready_mode[7] = READY_ON;
    core_cycles(words);
    ready_mode[7] = READY_OFF;
    core_cycles(2);
    if (link_words[7] - words_before != words || link_valid[7] !== 1'b1) begin
      fail($sformatf("cut cell: link7 took %0d words, expected %0d with the cell still offered",
                     link_words[7] - words_before, words));
    end
    core_reset_pulse(6);
    ready_mode[7] = READY_ON;
    core_cycles(300);
  endtask

  // first cells of link 7 after core resets that cut a cell inside a beat, then two that must pass as well: a
  // whole cell sent after the reset, and a reset with no cell cut
  task automatic first_cells_after_reset();
    int cuts[] = '{1, 2, 3, 5, 6, 7};
    set_ready(READY_ON);
    wave_configure();
    foreach (cuts[i]) begin
      cut_cell_reset(cuts[i]);
      wave_configure();
      first_cell_wave($sformatf("first cell of link7 after a core reset that cut a cell after %0d words", cuts[i]));
    end

    cut_cell_reset(3);
    wave_configure();
    queue_packet(30, 11'd17, 128);
    model.latency_exempt[packet_count] = 1'b1;
    wait_quiet(16);
    first_cell_wave("second cell of link7 after a core reset that cut a cell after 3 words");

    core_reset_pulse(6);
    core_cycles(300);
    wave_configure();
    first_cell_wave("first cell of link7 after a core reset with no cell cut");
    credit_auto = 1'b1;
    drain_and_check("first cells after core reset");
  endtask

  task automatic test_reset_core();
    bit [10:0] lost_dest;
    bit [10:0] first_dest;
    int        id;
    watchdog_ns = 70000.0;
    set_ready(READY_RANDOM, 80);
    model.flush_enabled = 1'b0;
    bring_up(8'hFF, 8, 0, 4'h3, 6, 3);
    make_contexts(12, 6);

    // mid-traffic reset, then accesses in the first cycle after it ends
    fork
      mixed_traffic(100000, 1'b0, 33, 2000);
    join_none
    core_cycles(900);
    generator_stop = 1'b1;
    credit_noise   = 1'b1;
    core_reset_pulse(6);
    wait (generator_done);
    generator_stop = 1'b0;
    id = context_pool[0];
    queue_packet(id, context_dest[id], 300);
    first_dest = 11'h2A5;
    fork
      begin
        reg_write_value(REG_MASK_ADDR, 32'(first_dest));
        // the 256-cycle sweep, then two synchronizers each way and the end of the handshake
        if (cycle - core_release_cycle < 258 || cycle - core_release_cycle > 340) begin
          fail($sformatf("first access after core reset done %0d cycles after the release",
                         cycle - core_release_cycle));
        end
        reg_write_value(REG_MASK_DATA, 32'h20);
        model.set_mask(first_dest, 8'h20);
      end
    join_none
    // the sweep ends 256 cycles after the reset
    core_cycles(240);
    credit_noise = 1'b0;
    core_cycles(160);
    wait (!reg_busy);
    reg_expect(REG_MASK_DATA, 32'h20, "MASK write in the first cycle after core reset");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(REG_LINK_ENABLE, 32'h0, "LINK_ENABLE after core reset");
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CREDIT + 16'(4 * n), 32'h0, "credit pulses during reset and init are ignored");
    end
    check_counters("after core reset");

    // dests other than first_dest lost their masks in the sweep
    lost_dest = dest_pool[0];
    for (int i = 1; i < dest_pool.size(); i++) begin
      write_mask(dest_pool[i], 8'hFF);
    end
    configure(8'hFF, 8, 0, 4'h3);
    context_dest[context_pool[1]] = first_dest;
    context_dest[context_pool[2]] = first_dest;
    foreach (context_pool[i]) begin
      if (context_dest[context_pool[i]] == lost_dest) begin
        context_dest[context_pool[i]] = dest_pool[1];
      end
    end
    for (int i = 0; i < 6; i++) begin
      queue_packet(context_pool[11], lost_dest, 64);
      queue_packet(context_pool[i], context_dest[context_pool[i]], 64 + 33 * i);
    end
    fork
      mixed_traffic(100000, 1'b0, 33, 2000);
    join_none
    core_cycles(800);
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    wait_quiet(64);
    model.service_all(cycle);
    if (model.model_drops == 0) begin
      fail("no cell to a dest whose mask the sweep cleared was dropped");
    end

    // every gate closed: links disabled and input idle, then reset with a read waiting
    write_enables(8'h00);
    links_quiet = 1'b1;
    core_cycles(100);
    fork
      begin
        reg_expect(REG_ID, BLOCK_ID, "read held in the bridge over a core reset");
        if (cycle - core_release_cycle < 256) begin
          fail($sformatf("register read acknowledged %0d cycles after core reset, inside the sweep",
                         cycle - core_release_cycle));
        end
      end
    join_none
    core_reset_pulse(8);
    core_cycles(300);
    wait (!reg_busy);
    reg_expect(REG_LINK_ENABLE, 32'h0, "LINK_ENABLE after the second core reset");

    // a reset held far beyond its minimum, with a read waiting: the sweep still takes 256 cycles after the release
    fork
      begin
        reg_expect(REG_ID, BLOCK_ID, "read held in the bridge over a long core reset");
        $display("read over a long core reset done %0d cycles after the release", cycle - core_release_cycle);
        if (cycle - core_release_cycle < 256) begin
          fail($sformatf("register read acknowledged %0d cycles after a 128-cycle core reset, inside the sweep",
                         cycle - core_release_cycle));
        end
      end
    join_none
    core_reset_pulse(128);
    core_cycles(300);
    wait (!reg_busy);
    paired_start_after_reset(1);
    for (int other = 2; other < LINK_COUNT; other++) begin
      core_reset_pulse(6);
      core_cycles(300);
      paired_start_after_reset(other);
    end
    make_dests(6, 3);
    configure(8'hFF, 8, 64, 4'h3);
    model.flush_enabled = 1'b1;
    foreach (context_pool[i]) begin
      context_dest[context_pool[i]] = dest_pool[i % 6];
    end
    fork
      mixed_traffic(40, 1'b0, 33, 1500);
    join_none
    core_cycles(800);
    generator_stop = 1'b1;
    wait (generator_done);
    drain_and_check("after the gated reset");

    ack_across_core_reset();
    first_cells_after_reset();
  endtask

  // the descriptor stages' reset, released just after and just before an edge
  task automatic pp_reset_pulse(bit just_after_edge, int low_edges);
    pp_hold_low = 1'b1;
    @(posedge pp_clock);
    #(pp_period * 0.25);
    rst_pp_n = 1'b0;
    repeat (4) @(posedge pp_clock);
    #(pp_period * 0.25);
    pp_noise = 1'b1;
    repeat (low_edges) @(posedge pp_clock);
    #(pp_period * 0.25);
    pp_noise = 1'b0;
    @(posedge pp_clock);
    if (just_after_edge) begin
      #0.02;
    end else begin
      #(pp_period - 0.02);
    end
    rst_pp_n = 1'b1;
    // the fourth edge after the rise takes the first descriptor
    repeat (3) @(posedge pp_clock);
    for (int k = 0; k < 17; k++) begin
      pp_marker[32*k +: 32] = $urandom;
    end
    pp_marker_armed   = 1'b1;
    pp_marker_seen    = 1'b0;
    pp_marker_pending = 1'b1;
    @(posedge pp_clock);
    #(pp_period * 0.25);
    pp_hold_low = 1'b0;
    repeat (3) @(posedge pp_clock);
    if (!pp_marker_seen) begin
      fail($sformatf("descriptor at the fourth clk_pp edge after reset (%s an edge) did not pass",
                     just_after_edge ? "rise just after" : "rise just before"));
    end
    pp_marker_armed = 1'b0;
  endtask

  task automatic test_reset_pp();
    longint passed;
    watchdog_ns = 20000.0;
    set_ready(READY_RANDOM, 85);
    pp_rate_pct = 60;
    bring_up(8'hFF, 8, 64, 4'h4, 6, 4);
    make_contexts(12, 6);
    fork
      mixed_traffic(40, 1'b0, 33, 1200);
    join_none
    core_cycles(300);
    pp_reset_pulse(1'b1, 6);
    core_cycles(200);
    pp_reset_pulse(1'b0, 5);
    core_cycles(200);
    pp_rate_pct = 100;
    pp_reset_pulse(1'b1, 4);
    core_cycles(200);
    generator_stop = 1'b1;
    wait (generator_done);
    passed = pp_passed;
    pp_rate_pct = 0;
    drain_and_check("descriptor reset");
    if (passed < 500) begin
      fail($sformatf("only %0d descriptors passed", passed));
    end
  endtask

  // the register bridge's reset, in mid-access and under traffic
  task automatic reg_reset_pulse();
    @(posedge reg_clock);
    #(reg_period * 0.25);
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    repeat (6) @(posedge reg_clock);
    #(reg_period * 0.1);
    rst_reg_n = 1'b1;
    // released on the second edge; the request rises in the next cycle
    @(posedge reg_clock);
    @(posedge reg_clock);
    #(reg_period * 0.25);
    reg_abort = 1'b0;
  endtask

  task automatic test_reset_reg();
    bit [31:0] value;
    watchdog_ns = 40000.0;
    set_ready(READY_RANDOM, 85);
    bring_up(8'hFF, 8, 64, 4'h6, 6, 4);
    make_contexts(12, 6);
    fork
      mixed_traffic(40, 1'b0, 33, 1500);
    join_none
    core_cycles(300);
    reg_write_value(REG_MASK_ADDR, 32'h123);

    // a write abandoned on its way
    fork
      reg_write_value(REG_MASK_ADDR, 32'h456);
    join_none
    repeat (2) @(posedge reg_clock);
    reg_reset_pulse();
    wait (!reg_busy);
    reg_access(1'b0, REG_ID, '0, value, 1'b1);
    if (value !== BLOCK_ID) begin
      fail($sformatf("first read after register port reset gives 0x%08x", value));
    end
    reg_read_value(REG_MASK_ADDR, value);
    if (value != 32'h123 && value != 32'h456) begin
      fail($sformatf("MASK_ADDR 0x%08x after an abandoned write", value));
    end
    reg_expect(REG_LINK_ENABLE, 32'hFF, "core registers survive a register port reset");

    // a read abandoned while waiting for its acknowledge
    fork
      begin
        bit [31:0] unused;
        reg_read_value(REG_CELLS, unused);
      end
    join_none
    repeat (3) @(posedge reg_clock);
    reg_reset_pulse();
    wait (!reg_busy);
    reg_access(1'b1, REG_MASK_ADDR, 32'h3C7, value, 1'b1);
    reg_expect(REG_MASK_ADDR, 32'h3C7, "write in the first cycle after register port reset");

    // a reset with no access in progress
    core_cycles(200);
    reg_reset_pulse();
    reg_access(1'b0, REG_FLUSH_HALF, '0, value, 1'b1);
    if (value !== 32'd64) begin
      fail($sformatf("FLUSH_HALF 0x%08x after register port reset", value));
    end
    core_cycles(300);
    generator_stop = 1'b1;
    wait (generator_done);
    drain_and_check("register port reset");
  endtask

  // idle gaps that let every gate close before each burst
  task automatic test_gaps();
    int id;
    int packets;
    watchdog_ns = 40000.0;
    set_ready(READY_RANDOM, 70);
    bring_up(8'hFF, 4, 100, 4'h8, 6, 2);
    make_contexts(10, 6);
    for (int burst = 0; burst < 36; burst++) begin
      packets = $urandom_range(4, 1);
      id = context_pool[$urandom_range(9)];
      for (int p = 0; p < packets; p++) begin
        int length;
        length = $urandom_range(700, 33);
        if (burst % 3 == 1 && p == 0) begin
          // a bubble inside the packet lets the cell close by age
          queue_packet(id, context_dest[id], length < 200 ? length + 200 : length, 0,
                       $urandom_range(4, 1), $urandom_range(12, 1));
        end else begin
          queue_packet(id, context_dest[id], length);
        end
        if ($urandom_range(3) == 0) begin
          id = context_pool[$urandom_range(9)];
        end
      end
      wait_quiet(24);
      core_cycles($urandom_range(60, 10));
    end
    drain_and_check("gaps");
  endtask

  // every link without credit under full-rate input, then credit again
  task automatic test_backpressure();
    bit [31:0] status;
    longint    taken;
    watchdog_ns = 40000.0;
    set_ready(READY_ON);
    bring_up(8'hFF, 0, 50, 4'h9, 4, 8);
    make_contexts(8, 4);

    for (int phase = 0; phase < 2; phase++) begin
      fork
        if (phase == 0) begin
          mixed_traffic(30, 1'b0, 600, 9216);
        end else begin
          mixed_traffic(30, 1'b1, 33, 65);
        end
      join_none
      core_cycles(900);
      taken = model.beats_accepted;
      core_cycles(300);
      if (model.beats_accepted != taken) begin
        fail($sformatf("phase %0d: beats still taken with no credit on any link", phase));
      end
      read_status($sformatf("phase %0d stalled", phase), status);
      $display("phase %0d stalled: %0d free cells, %0d free queue entries, %0d beats taken",
               phase, status[13:8], status[21:16], taken);
      reg_expect(REG_DROPS, 32'h0, "no drop while credit is withheld");
      for (int n = 0; n < LINK_COUNT; n++) begin
        load_credit(n, 6);
      end
      core_cycles(1200);
      generator_stop = 1'b1;
      wait (generator_done);
      generator_stop = 1'b0;
      wait_quiet(64);
      for (int n = 0; n < LINK_COUNT; n++) begin
        credit_owed[n] = 0;
      end
      core_cycles(4);
      for (int n = 0; n < LINK_COUNT; n++) begin
        load_credit(n, 0);
      end
    end
    fill_buffer();
    fill_every_cell();
    drain_backlog(3, 120);
    drain_backlog(5, 80);
    drain_backlog(7, 60);
    paired_picks();
    start_waves();
    start_ties();
    drain_and_check("backpressure");
  endtask

  // Two cells that may use any link wait while no link has credit. Credit then comes back to two links in one
  // cycle, and the older cell takes the one that comes first in the round-robin order, so the younger one must
  // take the other. Cells held for a link without credit fill the queue slots ahead of the pair, so that the
  // younger cell sits in each of the four slots, and the other link goes through all eight.
  int pair_context;
  int pair_pointer;

  task automatic pair_cell(bit [10:0] dest);
    queue_packet(pair_context, dest, 32, 2);
    pair_context = 1 - pair_context;
  endtask

  task automatic pair_settle();
    while (beat_queue.size() > 0 || offered != null) begin
      @(posedge core_clock);
    end
    core_cycles(20);
  endtask

  task automatic pair_credit(int first, int second = -1);
    credit_owed[first] += 1;
    if (second >= 0) begin
      credit_owed[second] += 1;
    end
    wait_quiet(16);
  endtask

  task automatic paired_picks();
    bit [10:0] any_dest;
    bit [10:0] link_dest[LINK_COUNT];
    set_ready(READY_ON);
    credit_auto = 1'b0;
    any_dest = 11'h5F0;
    write_mask(any_dest, 8'hFF);
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_dest[n] = 11'h500 + 11'(n);
      write_mask(link_dest[n], 8'(1 << n));
    end

    // contexts 0 and 1 hold no remainder, so every packet may take its own dest
    pair_context = 0;
    pair_cell(link_dest[7]);
    pair_settle();
    pair_credit(7);
    pair_pointer = 7;
    for (int slot = 0; slot < 4; slot++) begin
      for (int step = 0; step < LINK_COUNT; step++) begin
        int other;
        int common;
        int holder;
        other = (3 * step + slot) % LINK_COUNT;
        if (slot == 0) begin
          // the older cell in slot 1, then slot 0 freed for the younger one
          holder = (other + 2) % LINK_COUNT;
          pair_cell(link_dest[holder]);
          pair_cell(any_dest);
          pair_settle();
          pair_credit(holder);
          pair_pointer = holder;
          pair_cell(any_dest);
          pair_settle();
        end else begin
          if (other == (pair_pointer + 1) % LINK_COUNT) begin
            pair_cell(link_dest[other]);
            pair_settle();
            pair_credit(other);
            pair_pointer = other;
          end
          holder = (pair_pointer + 2) % LINK_COUNT == other ? (pair_pointer + 3) % LINK_COUNT
                                                             : (pair_pointer + 2) % LINK_COUNT;
          for (int k = 0; k < slot - 1; k++) begin
            pair_cell(link_dest[holder]);
          end
          pair_cell(any_dest);
          pair_cell(any_dest);
          pair_settle();
        end
        common = (pair_pointer + 1) % LINK_COUNT;
        pair_credit(common, other);
        pair_pointer = other;
        if (slot > 1) begin
          credit_owed[holder] += slot - 1;
          wait_quiet(24);
          pair_pointer = holder;
        end
      end
    end
    credit_auto = 1'b1;
    wait_quiet(64);
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // Link 0 starts an 8-beat cell, and a few cycles later the seven other links get credit back in one cycle, each
  // with a cell of one or two beats waiting. Their start reads wait in bank 0 together with link 0's third read,
  // which becomes a current read due 5 cycles after link 0's header. A start read ranks as a current read with 8
  // words in hand, so the third read must go first, or link 0 pauses inside its cell.
  task automatic start_wave(int beats, int delay);
    bit [10:0] link_dest[LINK_COUNT];
    int        sent_before[LINK_COUNT];
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_dest[n] = 11'h520 + 11'(n);
      sent_before[n] = cells_done[n];
    end
    queue_packet(0, link_dest[0], 256, 2);
    for (int n = 1; n < LINK_COUNT; n++) begin
      queue_packet(n % 2, link_dest[n], 32 * beats, 2);
    end
    pair_settle();
    credit_owed[0] += 1;
    core_cycles(delay);
    for (int n = 1; n < LINK_COUNT; n++) begin
      credit_owed[n] += 1;
    end
    wait_quiet(16);
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (cells_done[n] != sent_before[n] + 1) begin
        fail($sformatf("start wave of %0d-beat cells %0d cycles behind link 0: link%0d sent %0d cells, expected 1",
                       beats, delay, n, cells_done[n] - sent_before[n]));
      end
    end
  endtask

  task automatic start_waves();
    bit [10:0] link_dest[LINK_COUNT];
    set_ready(READY_ON);
    credit_auto = 1'b0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_dest[n] = 11'h520 + 11'(n);
      write_mask(link_dest[n], 8'(1 << n));
    end
    for (int beats = 1; beats <= 2; beats++) begin
      for (int delay = 0; delay < 6; delay++) begin
        start_wave(beats, delay);
      end
    end
    credit_auto = 1'b1;
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // A lone one-beat cell on link last moves the round-robin pointer of bank 0 past it. Two idle links then get
  // a one-beat cell each in one pick cycle, so their start reads tie in bank 0, and the link that follows last
  // first in round-robin order must send its header first. The later link's cell is queued first, so that the
  // order of the queue cannot decide it.
  task automatic start_tie(int last, int early, int late);
    longint early_header;
    longint late_header;
    queue_packet(0, 11'h520 + 11'(last), 32);
    pair_settle();
    credit_owed[last] += 1;
    wait_quiet(16);
    header_cycle_of[0] = 0;
    header_cycle_of[1] = 0;
    queue_packet(1, 11'h520 + 11'(late), 32);
    queue_packet(0, 11'h520 + 11'(early), 32);
    pair_settle();
    credit_owed[early] += 1;
    credit_owed[late] += 1;
    wait_quiet(16);
    early_header = header_cycle_of[0];
    late_header = header_cycle_of[1];
    if (early_header == 0 || late_header == 0) begin
      fail($sformatf("start tie after link%0d: link%0d or link%0d sent no header", last, early, late));
    end else if (header_link_of[0] != early || header_link_of[1] != late) begin
      fail($sformatf("start tie after link%0d: the cells went to link%0d and link%0d", last, header_link_of[0],
                     header_link_of[1]));
    end else if (early_header >= late_header) begin
      fail($sformatf("start tie after link%0d: link%0d header at cycle %0d, not before link%0d header at cycle %0d",
                     last, early, early_header, late, late_header));
    end
  endtask

  // each pointer position, with link 0 against the link after the pointer, and the links two and four after it
  task automatic start_ties();
    set_ready(READY_ON);
    credit_auto = 1'b0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      write_mask(11'h520 + 11'(n), 8'(1 << n));
    end
    for (int last = 0; last < LINK_COUNT; last++) begin
      int next;
      next = (last + 1) % LINK_COUNT;
      if (next != 0) begin
        start_tie(last, next, 0);
      end
      start_tie(last, (last + 2) % LINK_COUNT, (last + 4) % LINK_COUNT);
    end
    credit_auto = 1'b1;
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // Every MAC stops taking words while the links have credit, and the input stops at one of the reserves.
  task automatic fill_buffer();
    bit [31:0] status;
    longint    taken;
    set_ready(READY_OFF);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 8);
    end
    for (int i = 0; i < 24; i++) begin
      queue_packet(context_pool[i % 8], context_dest[context_pool[i % 8]], 256);
    end
    for (int i = 0; i < 60; i++) begin
      queue_packet(context_pool[i % 2], context_dest[context_pool[i % 2]], 32);
    end
    core_cycles(300);
    taken = model.beats_accepted;
    read_status("fill buffer", status);
    core_cycles(100);
    $display("buffer full: %0d cells in use, %0d free queue entries", 32 - status[13:8], status[21:16]);
    if (model.beats_accepted != taken) begin
      fail("beats still taken while every link was stopped");
    end
    if (status[21:16] > 5 && status[13:8] > 4) begin
      fail($sformatf("input stopped with %0d free cells and %0d free queue entries, above both reserves",
                     status[13:8], status[21:16]));
    end
    set_ready(READY_ON);
    wait_quiet(64);
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // 26 cells are in use and both counts stand one above their reserves, with QUEUE_DEPTH - 6 cells queued and the
  // rest held two to a stopped link (every link at depth 16, none at 32). A burst of nine beats and four one-beat
  // bursts right behind it are still admitted, and they take the last free cell and the last queue entry.
  task automatic fill_every_cell();
    bit [10:0] dest;
    bit [31:0] status;
    longint    taken;
    int        queued;
    int        left;
    int        held[LINK_COUNT];
    queued = queue_depth - 6;
    left   = 26 - queued;
    for (int n = 0; n < LINK_COUNT; n++) begin
      held[n] = left > 2 ? 2 : left;
      left    = left - held[n];
    end
    dest = 11'h5F1;
    write_mask(dest, 8'hFF);
    core_cycles(2 * flush_half + 40);
    wait_quiet(64);
    set_ready(READY_OFF);
    // A link with a cell and a slot cell takes no more whatever its credit, and a link that is to hold fewer
    // gets exactly as many credits, so the queued cells wait for credit.
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, held[n] == 2 ? 8 : held[n]);
    end
    for (int i = 0; i < 26; i++) begin
      queue_packet(i % 2, dest, 256);
    end
    pair_settle();
    read_status("fill every cell", status);
    $display("26 cells held: %0d queued at depth %0d, %0d free cells, %0d free queue entries", queued, queue_depth,
             status[13:8], status[21:16]);
    if (status[13:8] != 6'd6 || status[21:16] != 6'd6) begin
      fail($sformatf("26 cells held: %0d free cells and %0d free queue entries, expected 6 and 6",
                     status[13:8], status[21:16]));
    end

    taken = model.beats_accepted;
    queue_packet(0, dest, 288);
    for (int i = 0; i < 4; i++) begin
      queue_packet(1 - i % 2, dest, 32);
    end
    core_cycles(60);
    read_status("fill every cell", status);
    $display("last cell: %0d beats taken, %0d free cells, %0d free queue entries", model.beats_accepted - taken,
             status[13:8], status[21:16]);
    if (model.beats_accepted - taken != 13 || status[13:8] != 6'd0 || status[21:16] != 6'd0) begin
      fail($sformatf("last cell: %0d of 13 beats taken, %0d free cells and %0d free queue entries left",
                     model.beats_accepted - taken, status[13:8], status[21:16]));
    end
    set_ready(READY_ON);
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (held[n] < 2) begin
        credit_owed[n] += 8 - held[n];
      end
    end
    wait_quiet(64);
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // Every MAC stops while the links have credit, a backlog of cells of one length fills the buffer, and all eight
  // links start again together. A cell of B beats makes (B + 1) / 2 of its reads in bank 0, and bank 0 grants a
  // read in every cycle in which one waits, so the links get at least (4B + 1) / (8 x ((B + 1) / 2)) of line rate
  // while every link has cells waiting. The drain lasts while the block holds at least two cells for each link. The
  // link monitor fails any idle cycle inside a cell.
  task automatic drain_backlog(int beats, int packets);
    bit [31:0] status;
    int        cells_before;
    int        beats_before;
    int        sent;
    int        held;
    int        window;
    longint    words_before[LINK_COUNT];
    longint    words;
    longint    fewest;
    real       rate;
    real       floor;
    set_ready(READY_OFF);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 8);
    end
    beats_before = model.beats_accepted;
    cells_before = 0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      cells_before += cells_done[n];
    end
    for (int i = 0; i < packets; i++) begin
      queue_packet(context_pool[i % 8], context_dest[context_pool[i % 8]], 32 * beats);
    end
    core_cycles(300);
    read_status("drain backlog", status);

    // restart every link in one cycle
    @(posedge core_clock);
    #(core_period * 0.5);
    for (int n = 0; n < LINK_COUNT; n++) begin
      words_before[n] = link_words[n];
    end
    set_ready(READY_ON);

    // Cells are counted by packets. A packet that dq_ready stops in mid-cell can leave as two cells by age.
    window = 0;
    do begin
      @(posedge core_clock);
      #(core_period * 0.5);
      sent = -cells_before;
      for (int n = 0; n < LINK_COUNT; n++) begin
        sent += cells_done[n];
      end
      held = (model.beats_accepted - beats_before) / beats - sent;
      window++;
    end while (held >= 2 * LINK_COUNT && window < 1000);

    words  = 0;
    fewest = link_words[0] - words_before[0];
    for (int n = 0; n < LINK_COUNT; n++) begin
      words += link_words[n] - words_before[n];
      if (link_words[n] - words_before[n] < fewest) begin
        fewest = link_words[n] - words_before[n];
      end
    end
    rate  = real'(words) / real'(LINK_COUNT * window);
    floor = real'(4 * beats + 1) / real'(LINK_COUNT * ((beats + 1) / 2));
    $display("drain of %0d-beat cells: %0d cells in use at the restart, %0.4f words a cycle a link over %0d cycles, %0.4f on the slowest link, floor %0.4f",
             beats, 32 - status[13:8], rate, window, real'(fewest) / real'(window), floor);
    if (window <= 2 * (4 * beats + 1)) begin
      fail($sformatf("drain of %0d-beat cells: the backlog lasted %0d cycles, no longer than the two cells a link held",
                     beats, window));
    end
    if (rate < floor) begin
      fail($sformatf("drain of %0d-beat cells: %0.4f words a cycle a link, below the floor of %0.4f", beats, rate,
                     floor));
    end

    // every cell made from the backlog sent and matched
    wait_quiet(64);
    model.service_all(cycle);
    foreach (context_pool[i]) begin
      if (model.contexts[context_pool[i]].expected.size() > 0 || model.contexts[context_pool[i]].log.size() > 0) begin
        fail($sformatf("drain of %0d-beat cells: cells of context %0d not sent", beats, context_pool[i]));
      end
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n] = 0;
    end
    core_cycles(4);
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 0);
    end
  endtask

  // links disabled and enabled again in mid-cell under traffic
  task automatic test_link_toggle();
    bit [7:0] value;
    watchdog_ns = 40000.0;
    set_ready(READY_RANDOM, 75);
    bring_up(8'hFF, 6, 128, 4'hB, 6, 8);
    make_contexts(16, 6);
    fork
      mixed_traffic(60, 1'b0, 33, 3000);
    join_none
    core_cycles(300);
    for (int i = 0; i < 14; i++) begin
      do begin
        value = 8'($urandom);
      end while ($countones(value) < 2);
      write_enables(value);
      core_cycles($urandom_range(250, 120));
    end
    generator_stop = 1'b1;
    write_enables(8'hFF);
    wait (generator_done);
    drain_and_check("link toggle");
  endtask

  // the packer model's cases: contexts 0 and 1 against a timer of 1 to 4 cycles
  task automatic flush_model_cases(bit [10:0] dest);
    context_dest[0] = dest;
    context_dest[1] = dest;
    for (int half = 1; half <= 4; half++) begin
      write_flush_half(half);
      for (int offset = 0; offset < 2 * half + 2; offset++) begin
        // stale write-back: the second burst of context 0 starts behind the first's write-back
        queue_packet(0, dest, 16, offset);
        queue_packet(1, dest, 48);
        queue_packet(0, dest, 48);
        wait_quiet(16);

        // a burst read against a flush already chosen, and a tick in the read's cycle
        queue_packet(0, dest, 16, offset);
        repeat (2 * half + offset) begin
          queue_packet(1, dest, 48);
        end
        queue_packet(0, dest, 16);
        wait_quiet(16);

        // a burst taken in the first cycle after the flush bubble
        queue_packet(0, dest, 16, offset);
        repeat (half + offset) begin
          queue_packet(1, dest, 48);
        end
        queue_packet(0, dest, 48);
        wait_quiet(16);
      end
    end
  endtask

  // Flush time from the handshake h of a remainder's last beat: the write-back leaves merge 3 cycles later, so the
  // context is pending from h + 4. The first tick T1 at or after h + 4 loads aged, and the tick T1 + FLUSH_HALF
  // chooses it. The registered pick starts the bubble 2 cycles after that tick, the flush beat takes the input
  // slot 2 cycles later as if handshaken at T1 + FLUSH_HALF + 3, and the header of its one-beat cell follows 12
  // cycles after that. A lone flush header therefore comes at T1 + FLUSH_HALF + 15, between h + FLUSH_HALF + 19
  // and h + 2 x FLUSH_HALF + 18.
  localparam int FLUSH_HEADER_AFTER_TICK = 15;

  function automatic longint flush_header_expected(longint handshake, longint tick, int half);
    longint first;
    first = handshake + 4;
    if ((first - tick) % half != 0) begin
      first += half - ((first - tick) % half + half) % half;
    end
    return first + half + FLUSH_HEADER_AFTER_TICK;
  endfunction

  task automatic wait_flush_header(int id, longint after, int limit);
    int waited;
    waited = 0;
    while (header_cycle_of[id] <= after && waited < limit) begin
      @(posedge core_clock);
      waited++;
    end
  endtask

  // A lone flush holds dq_ready low for exactly the two cycles of its bubble. The flush beat takes the input slot
  // as if handshaken at the first of the two edges that see dq_ready low, 12 cycles ahead of its header.
  function automatic void check_lone_bubble(int id);
    int low;
    low = 0;
    foreach (ready_low_cycles[i]) begin
      if (ready_low_cycles[i] > header_cycle_of[id] - 40 && ready_low_cycles[i] < header_cycle_of[id]) begin
        low++;
        if (ready_low_cycles[i] != header_cycle_of[id] - 12 && ready_low_cycles[i] != header_cycle_of[id] - 11) begin
          fail($sformatf("dq_ready low at cycle %0d, %0d cycles before the header of context %0d's lone flush",
                         ready_low_cycles[i], header_cycle_of[id] - ready_low_cycles[i], id));
        end
      end
    end
    if (low != 2) begin
      fail($sformatf("context %0d's lone flush held dq_ready low for %0d cycles, expected 2", id, low));
    end
  endfunction

  // offer a one-beat packet so that its handshake falls at the given cycle of an idle input
  task automatic packet_at(int id, longint handshake);
    while (cycle < handshake - 1) begin
      @(posedge core_clock);
      #(core_period * 0.1);
    end
    queue_packet(id, context_dest[id], 20);
    while (offered != null || beat_queue.size() > 0) begin
      @(posedge core_clock);
    end
  endtask

  // a remainder is flushed at the time derived above, at both ends of its window, and a context that returns
  // within one period is never flushed
  task automatic flush_timing();
    localparam int HALF = 100;
    longint last_beat[3];
    longint handshake;
    longint tick;
    longint target;
    longint expected;
    longint first_tick;
    int     id;
    int     probe;
    int     early;
    int     late;
    // no other flush may delay the probe's
    core_cycles(2 * flush_half + 40);
    wait_quiet(16);
    write_flush_half(HALF);
    core_cycles(250);
    ready_low_cycles.delete();
    ready_low_watch = 1'b1;

    // a lone flush gives the phase of the timer
    probe = context_pool[3];
    header_cycle_of[probe] = 0;
    packet_at(probe, cycle + 4);
    handshake = sop_cycle_of[probe];
    wait_flush_header(probe, handshake, 2 * HALF + 60);
    if (header_cycle_of[probe] < handshake + HALF + 19 || header_cycle_of[probe] > handshake + 2 * HALF + 18) begin
      fail($sformatf("lone flush header %0d cycles after its beat, outside %0d to %0d with FLUSH_HALF %0d",
                     header_cycle_of[probe] - handshake, HALF + 19, 2 * HALF + 18, HALF));
    end
    tick = header_cycle_of[probe] - FLUSH_HEADER_AFTER_TICK;
    check_lone_bubble(probe);

    // write-backs at the first cycle that a tick can age, and at the cycle after it
    early = context_pool[4];
    late  = context_pool[5];
    header_cycle_of[early] = 0;
    header_cycle_of[late]  = 0;
    target = tick + ((cycle + 20 - tick) / HALF + 1) * HALF - 4;
    packet_at(early, target);
    packet_at(late, target + HALF + 1);

    // contexts that return 84 cycles after their last beat
    for (int i = 0; i < 3; i++) begin
      id = context_pool[i];
      queue_packet(id, context_dest[id], 40 + i, 6);
      while (offered != null || beat_queue.size() > 0) begin
        @(posedge core_clock);
      end
      last_beat[i] = last_taken_cycle;
      model.contexts[id].flush_headers.delete();
    end
    for (int i = 0; i < 3; i++) begin
      id = context_pool[i];
      while (cycle < last_beat[i] + 84) begin
        @(posedge core_clock);
      end
      // the returning packet leaves no remainder, so any flush cell came before it
      queue_packet(id, context_dest[id], 64 - rem_shadow[id]);
    end
    wait_flush_header(late, sop_cycle_of[late], 3 * HALF);
    wait_quiet(32);
    model.service_all(cycle);
    for (int i = 0; i < 3; i++) begin
      id = context_pool[i];
      if (model.contexts[id].flush_headers.size() != 0) begin
        fail($sformatf("context %0d flushed although it returned 84 cycles after its last beat", id));
      end
    end

    for (int i = 0; i < 2; i++) begin
      id = i == 0 ? early : late;
      handshake = sop_cycle_of[id];
      expected = flush_header_expected(handshake, tick, HALF);
      first_tick = expected - HALF - FLUSH_HEADER_AFTER_TICK;
      $display("flush of context %0d: beat at %0d, aged at the tick %0d cycles later, header at %0d, expected %0d",
               id, handshake, first_tick - handshake, header_cycle_of[id], expected);
      if (header_cycle_of[id] != expected) begin
        fail($sformatf("context %0d flush header at cycle %0d, %0d cycles after its beat, expected %0d", id,
                       header_cycle_of[id], header_cycle_of[id] - handshake, expected - handshake));
      end
      check_lone_bubble(id);
      if (first_tick - handshake != (i == 0 ? 4 : HALF + 3)) begin
        fail($sformatf("context %0d: beat at %0d is not at the %s end of the flush window", id, handshake,
                       i == 0 ? "early" : "late"));
      end
    end
    ready_low_watch = 1'b0;
    write_flush_half(40);
  endtask

  // flushes under full-rate input of other contexts, and the flush race
  task automatic test_flush();
    int        target;
    int        flushes;
    bit [31:0] value;
    watchdog_ns = 60000.0;
    set_ready(READY_ON);
    bring_up(8'hFF, 8, 40, 4'hC, 6, 6);
    flush_model_cases(dest_pool[0]);

    // one-beat bursts in two contexts fill the write-back queue
    write_flush_half(0);
    fork
      begin
        generator_done = 1'b0;
        while (!generator_stop) begin
          keep_queue(16);
          queue_packet(0, dest_pool[0], 16);
          queue_packet(1, dest_pool[0], 16);
        end
        generator_done = 1'b1;
      end
    join_none
    core_cycles(20);
    start_window();
    core_cycles(300);
    void'(close_window("16-byte packets in alternating contexts"));
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    wait_quiet(16);

    // short bursts of three contexts with single idle cycles, so that a burst often reads its context while the
    // write-back of the context's previous burst waits one cycle ahead of the write-back queue
    for (int i = 0; i < 400; i++) begin
      int id;
      id = $urandom_range(2);
      queue_packet(id, dest_pool[0], $urandom_range(63, 8), $urandom_range(3) == 0);
    end
    wait_quiet(16);

    // the same with a flush of context 0 in the bubble between two other bursts, swept across the timer phase
    for (int half = 2; half <= 4; half++) begin
      write_flush_half(half);
      for (int offset = 0; offset < 2 * half + 4; offset++) begin
        queue_packet(0, dest_pool[0], 16);
        queue_packet(1, dest_pool[0], 48, offset);
        queue_packet(2, dest_pool[0], 16);
        queue_packet(3, dest_pool[0], 16);
        queue_packet(0, dest_pool[0], 48);
        wait_quiet(16);
      end
    end
    write_flush_half(40);
    wait_quiet(64);

    make_contexts(9, 6);
    flush_timing();
    target = context_pool[8];
    void'(context_pool.pop_back());

    // the remainder waits while others run; its burst returns at a sweep of delays
    for (int delay = 20; delay < 140; delay += 4) begin
      queue_packet(target, context_dest[target], $urandom_range(60, 34));
      for (int spent = 0; spent < delay; ) begin
        int id;
        int length;
        id = context_pool[$urandom_range(7)];
        length = $urandom_range(200, 33);
        queue_packet(id, context_dest[id], length);
        spent += (length + 31) / 32;
      end
      queue_packet(target, context_dest[target], 1500);
      keep_queue(200);
    end
    wait_quiet(64);

    // zero stops the flush timer
    write_flush_half(0);
    core_cycles(150);
    reg_read_value(REG_FLUSHES, value);
    flushes = value;
    queue_packet(target, context_dest[target], 45);
    wait_quiet(24);
    core_cycles(400);
    reg_expect(REG_FLUSHES, 32'(flushes), "no flush while FLUSH_HALF is zero");
    write_flush_half(40);
    core_cycles(200);
    reg_read_value(REG_FLUSHES, value);
    if (value <= flushes) begin
      fail("the remainder was not flushed after FLUSH_HALF was set again");
    end
    drain_and_check("flush");
    if (model.flush_cells < 20) begin
      fail($sformatf("only %0d flush cells", model.flush_cells));
    end
  endtask

  // every context takes a dest of the current pool
  function automatic void spread_dests();
    for (int id = 0; id < 256; id++) begin
      context_dest[id] = dest_pool[id % dest_pool.size()];
    end
  endfunction

  // One-beat packets, each a burst of its own, from two contexts in turn or from a new context every time. Every
  // burst costs a state read and a write-back, and every padded cell 72 link bytes. The rate is that of the
  // input or of the cells sent, whichever is lower, because the buffer can still be filling in a short window.
  task automatic short_packet_window(string name, int length, bit many, real floor);
    real input_rate;
    real output_rate;
    real rate;
    int  first;
    int  second;
    first  = context_pool[0];
    second = context_pool[1];
    fork
      begin
        int previous;
        int id;
        previous = -1;
        generator_done = 1'b0;
        while (!generator_stop) begin
          keep_queue(16);
          if (many) begin
            do begin
              id = $urandom_range(255);
            end while (id == previous);
          end else begin
            id = previous == first ? second : first;
          end
          queue_packet(id, context_dest[id], length);
          previous = id;
        end
        generator_done = 1'b1;
      end
    join_none
    core_cycles(200);
    start_window();
    core_cycles(800);
    input_rate  = close_window(name);
    output_rate = real'(window_cells) * real'(32 / length) / real'(window_cycles);
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    rate = input_rate < output_rate ? input_rate : output_rate;
    $display("%s: %0.4f beats a cycle taken, %0.4f sent", name, input_rate, output_rate);
    figure({name, "_beats_per_cycle"}, $sformatf("%0.4f", rate));
    if (window_offered != window_cycles) begin
      fail($sformatf("%s: input was not offered in every cycle of the window", name));
    end
    if (rate < floor) begin
      fail($sformatf("%s: %0.4f beats a cycle, below the floor of %0.2f", name, rate, floor));
    end
    close_remainders();
    wait_quiet(32);
  endtask

  // Packets of 1 to 32 bytes, each from a context of a pool of 16 other than the one before, so that every packet is
  // a burst of its own. Cells carry several packets here, so the output side is counted in bytes, and the rate is
  // that of the input or of the bytes sent at the input's bytes a beat, whichever is lower.
  task automatic random_short_window(string name, real floor);
    real input_rate;
    real output_rate;
    real rate;
    fork
      begin
        int previous;
        int id;
        previous = -1;
        generator_done = 1'b0;
        while (!generator_stop) begin
          keep_queue(16);
          do begin
            id = context_pool[$urandom_range(15)];
          end while (id == previous);
          queue_packet(id, context_dest[id], $urandom_range(32, 1));
          previous = id;
        end
        generator_done = 1'b1;
      end
    join_none
    core_cycles(200);
    start_window();
    core_cycles(1600);
    input_rate  = close_window(name);
    output_rate = real'(window_bytes_sent) * real'(window_taken) / real'(window_bytes_taken) / real'(window_cycles);
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    rate = input_rate < output_rate ? input_rate : output_rate;
    $display("%s: %0.4f beats a cycle taken, %0.4f sent (%0d of %0d bytes)", name, input_rate, output_rate,
             window_bytes_sent, window_bytes_taken);
    figure({name, "_beats_per_cycle"}, $sformatf("%0.4f", rate));
    if (window_offered != window_cycles) begin
      fail($sformatf("%s: input was not offered in every cycle of the window", name));
    end
    if (rate < floor) begin
      fail($sformatf("%s: %0.4f beats a cycle, below the floor of %0.2f", name, rate, floor));
    end
    close_remainders();
    wait_quiet(32);
  endtask

  // 64- and 65-byte packets over changing contexts on six links, then one-beat packets
  task automatic test_small_packets();
    real rate;
    watchdog_ns = 30000.0;
    set_ready(READY_53_64);
    model.flush_enabled = 1'b0;
    bring_up(8'h3F, 8, 2048, 4'hD, 8, 6);
    make_contexts(40, 8);

    fork
      begin
        int previous;
        int id;
        previous = -1;
        generator_done = 1'b0;
        while (!generator_stop) begin
          keep_queue(64);
          do begin
            id = context_pool[$urandom_range(39)];
          end while (id == previous);
          queue_packet(id, context_dest[id], $urandom_range(65, 64));
          previous = id;
        end
        generator_done = 1'b1;
      end
    join_none
    core_cycles(400);
    start_window();
    core_cycles(3000);
    rate = close_window("64- and 65-byte packets");
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    figure("throughput_64_65_beats_per_cycle", $sformatf("%0.4f", rate));
    if (window_offered != window_cycles) begin
      fail("input was not offered in every cycle of the window");
    end
    if (window_taken < window_cycles) begin
      fail($sformatf("64- and 65-byte packets: %0.4f beats a cycle, below 1.0", rate));
    end
    close_remainders();
    wait_quiet(64);

    // one-beat bursts on six links taking 53 of 64 cycles, then on eight links that are always ready
    spread_dests();
    short_packet_window("alternating_32_byte_6_links", 32, 1'b0, 0.54);
    short_packet_window("alternating_16_byte_6_links", 16, 1'b0, 0.54);
    short_packet_window("new_context_32_byte_6_links", 32, 1'b1, 0.49);
    random_short_window("random_short_6_links", 0.49);
    set_ready(READY_ON);
    make_dests(2, 8);
    write_enables(8'hFF);
    spread_dests();
    short_packet_window("alternating_32_byte_8_links", 32, 1'b0, 0.54);
    short_packet_window("alternating_16_byte_8_links", 16, 1'b0, 0.54);
    short_packet_window("new_context_32_byte_8_links", 32, 1'b1, 0.49);
    random_short_window("random_short_8_links", 0.49);
    drain_and_check("small packets");
  endtask

  // every register, requests that meet, and the error counters
  task automatic test_registers();
    bit [10:0] switch_dest;
    bit [10:0] blocked_dest;
    int        id;
    watchdog_ns = 60000.0;
    set_ready(READY_RANDOM, 80);
    pp_rate_pct = 30;
    power_on();
    read_status_idle("registers at reset");

    // reset values
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL reset");
    reg_expect(REG_LINK_ENABLE, 32'h0, "LINK_ENABLE reset");
    reg_expect(REG_FLUSH_HALF, 32'd512, "FLUSH_HALF reset");
    reg_expect(REG_UNIT, 32'h0, "UNIT reset");
    reg_expect(REG_MASK_ADDR, 32'h0, "MASK_ADDR reset");
    reg_expect(REG_MASK_DATA, 32'h0, "MASK_DATA reset");
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CREDIT + 16'(4 * n), 32'h0, "CREDIT reset");
      reg_expect(REG_CELLS + 16'(4 * n), 32'h0, "CELLS reset");
    end
    reg_expect(REG_DROPS, 32'h0, "DROPS reset");
    reg_expect(REG_FLUSHES, 32'h0, "FLUSHES reset");
    reg_expect(REG_DEST_ERRORS, 32'h0, "DEST_ERRORS reset");
    reg_expect(REG_CREDIT_ERRORS, 32'h0, "CREDIT_ERRORS reset");

    // field widths
    reg_write_value(REG_LINK_ENABLE, 32'hFFFF_FF5A);
    reg_expect(REG_LINK_ENABLE, 32'h5A, "LINK_ENABLE width");
    reg_write_value(REG_LINK_ENABLE, 32'h0);
    reg_write_value(REG_FLUSH_HALF, 32'hFFFF_A5C3);
    reg_expect(REG_FLUSH_HALF, 32'hA5C3, "FLUSH_HALF width");
    reg_write_value(REG_UNIT, 32'hFFFF_FFF9);
    reg_expect(REG_UNIT, 32'h9, "UNIT width");
    reg_write_value(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL width");
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_write_value(REG_CREDIT + 16'(4 * n), 32'hFFFF_FF00 | 32'(17 * n + 3));
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CREDIT + 16'(4 * n), 32'(17 * n + 3), "CREDIT width");
    end
    reg_write_value(REG_MASK_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_MASK_ADDR, 32'h7FF, "MASK_ADDR width");

    // eight masks of one word, and neighbours in other words
    for (int d = 0; d < 8; d++) begin
      write_mask(11'h3A8 + 11'(d), 8'h11 * 8'(d) ^ 8'hC3);
    end
    write_mask(11'h7FF, 8'h81);
    write_mask(11'h000, 8'h7E);
    for (int d = 0; d < 8; d++) begin
      reg_write_value(REG_MASK_ADDR, 32'h3A8 + 32'(d));
      reg_expect(REG_MASK_DATA, 32'(8'h11 * 8'(d) ^ 8'hC3), "MASK_DATA in a shared word");
    end
    reg_write_value(REG_MASK_ADDR, 32'h7FF);
    reg_write_value(REG_MASK_DATA, 32'hFFFF_FF81);
    reg_expect(REG_MASK_DATA, 32'h81, "MASK_DATA width");
    reg_write_value(REG_MASK_ADDR, 32'h000);
    reg_expect(REG_MASK_DATA, 32'h7E, "MASK_DATA of dest 0");

    // read-only and unused addresses
    reg_write_value(REG_ID, 32'h0);
    reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_value(REG_CELLS, 32'h1234);
    reg_write_value(REG_DROPS, 32'h55);
    reg_write_value(REG_FLUSHES, 32'h55);
    reg_write_value(REG_DEST_ERRORS, 32'h55);
    reg_write_value(REG_CREDIT_ERRORS, 32'h55);
    reg_write_value(16'h0018, 32'hFFFF_FFFF);
    reg_write_value(16'h0048, 32'hFFFF_FFFF);
    reg_write_value(16'h0100, 32'hFFFF_FFFF);
    reg_expect(REG_ID, BLOCK_ID, "ID after a write");
    reg_expect(REG_CELLS, 32'h0, "CELLS after a write");
    reg_expect(REG_DROPS, 32'h0, "DROPS after a write");
    reg_expect(REG_FLUSHES, 32'h0, "FLUSHES after a write");
    reg_expect(REG_DEST_ERRORS, 32'h0, "DEST_ERRORS after a write");
    reg_expect(REG_CREDIT_ERRORS, 32'h0, "CREDIT_ERRORS after a write");
    reg_expect(REG_UNIT, 32'h9, "UNIT after writes elsewhere");
    reg_expect(16'h0018, 32'h0, "unused address 0x18");
    reg_expect(16'h001C, 32'h0, "unused address 0x1C");
    reg_expect(16'h0048, 32'h0, "unused address 0x48");
    reg_expect(16'h0090, 32'h0, "unused address 0x90");
    reg_expect(16'h0100, 32'h0, "unused address 0x100");
    reg_expect(16'hFFFC, 32'h0, "unused address 0xFFFC");
    read_status_idle("registers after writes");

    // traffic with a blocked dest, a mask change and extra credit returns
    make_dests(6, 2);
    blocked_dest = 11'h155;
    foreach (dest_pool[i]) begin
      if (dest_pool[i] == blocked_dest) blocked_dest = 11'h156;
    end
    write_mask(blocked_dest, 8'h00);
    switch_dest = dest_pool[2];
    write_mask(switch_dest, 8'h03);
    configure(8'hFF, 8, 0, 4'hA);
    model.flush_enabled = 1'b0;
    make_contexts(12, 6);
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_extra_pct[n] = n == 2 ? 40 : 5;
    end
    context_dest[context_pool[0]] = switch_dest;
    context_dest[context_pool[1]] = switch_dest;
    for (int i = 0; i < 10; i++) begin
      queue_packet(context_pool[11], blocked_dest, 64 * (i % 3 + 1), 2);
    end
    fork
      mixed_traffic(100000, 1'b0, 33, 1200);
    join_none
    core_cycles(500);
    reg_write_value(REG_MASK_ADDR, 32'(switch_dest));
    model.mask_switch_dest  = switch_dest;
    model.mask_switch_value = 8'h30;
    // a cell that looks the mask up while the write is on its way may use either value
    model.allowed[switch_dest] |= 8'h30;
    reg_write_value(REG_MASK_DATA, 32'h30);
    model.mask_switch_cycle = cycle;
    model.set_mask(switch_dest, 8'h30);
    core_cycles(700);

    // block enable cleared under traffic
    reg_write_value(REG_CONTROL, 32'h0);
    dq_closed = 1'b1;
    core_cycles(200);
    enable_block();
    core_cycles(400);
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_extra_pct[n] = 0;
    end
    close_remainders();
    wait_quiet(64);
    if (model.mask_switch_checks == 0) begin
      fail("no cell closed after the mask change was checked");
    end

    // a dest change while the context holds a remainder
    id = context_pool[4];
    queue_packet(id, context_dest[id], 40);
    wait_quiet(16);
    queue_packet(id, dest_pool[5] == context_dest[id] ? dest_pool[4] : dest_pool[5], 90);
    wait_quiet(16);
    queue_packet(id, context_dest[id], 70);
    wait_quiet(16);
    id = context_pool[5];
    queue_packet(id, context_dest[id], 64);
    wait_quiet(16);
    queue_packet(id, dest_pool[5] == context_dest[id] ? dest_pool[4] : dest_pool[5], 64);
    wait_quiet(16);

    // a dest change inside a burst, with carried bytes pending
    id = context_pool[7];
    queue_packet(id, context_dest[id], 64 - rem_shadow[id] + 40);
    queue_packet(id, dest_pool[5] == context_dest[id] ? dest_pool[4] : dest_pool[5], 64);
    queue_packet(id, dest_pool[5] == context_dest[id] ? dest_pool[4] : dest_pool[5], 24);
    wait_quiet(16);
    write_flush_half(32);
    model.flush_enabled = 1'b1;
    drain_and_check("registers");
    if (model.dest_errors == 0) begin
      fail("the dest change with a remainder pending was not counted by the model");
    end
    if (model.model_drops < 10) begin
      fail($sformatf("only %0d drops", model.model_drops));
    end

    // a credit load after the link is disabled and its credit has come back
    write_enables(8'h01);
    write_mask(dest_pool[0], 8'h01);
    load_credit(0, 1);
    id = context_pool[6];
    context_dest[id] = dest_pool[0];
    queue_packet(id, dest_pool[0], 64);
    wait_quiet(32);
    reg_expect(REG_CREDIT, 32'h1, "credit returned after the cell on link 0");
    write_enables(8'h00);
    load_credit(0, 1);
    reg_expect(REG_CREDIT, 32'h1, "credit loaded with link 0 disabled");
    reg_expect(REG_CREDIT_ERRORS, 32'h0, "no credit error before a return at 255");
    reg_expect(REG_CELLS, 32'(cells_done[0]), "CELLS of link 0");

    // a credit return at the maximum count
    load_credit(7, 255);
    credit_check = 1'b0;
    credit_owed[7] = 1;
    core_cycles(10);
    reg_expect(REG_CREDIT_ERRORS, 32'h1, "credit return at 255");
    reg_expect(REG_CREDIT + 16'(4 * 7), 32'd255, "credit count after a return at 255");
    credit_returns_at_max();
    credit_return_stream();

    test_mode_segment();
  endtask

  // returns at 255 on several links in one cycle each count once
  task automatic credit_returns_at_max();
    bit [7:0]  patterns[] = '{8'h03, 8'h07, 8'hFF, 8'hC0, 8'h1C};
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    for (int n = 0; n < LINK_COUNT; n++) begin
      load_credit(n, 255);
    end
    foreach (patterns[p]) begin
      reg_read_value(REG_CREDIT_ERRORS, errors_before);
      @(posedge core_clock);
      for (int n = 0; n < LINK_COUNT; n++) begin
        credit_owed[n] = patterns[p][n];
      end
      // one count a cycle, so eight returns are counted within ten cycles
      core_cycles(12);
      reg_read_value(REG_CREDIT_ERRORS, errors_after);
      if (errors_after - errors_before != 32'($countones(patterns[p]))) begin
        fail($sformatf("credit returns at 255 on links %02x in one cycle raised CREDIT_ERRORS by %0d", patterns[p],
                       errors_after - errors_before));
      end
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CREDIT + 16'(4 * n), 32'd255, "credit count after returns at 255");
      load_credit(n, 0);
    end
  endtask

  // Links 1 and 2 return credit at 255 in each of 400 cycles, two returns a cycle, and every one must be counted
  // once the counter has caught up.
  task automatic credit_return_stream();
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    load_credit(1, 255);
    load_credit(2, 255);
    reg_read_value(REG_CREDIT_ERRORS, errors_before);
    @(posedge core_clock);
    credit_owed[1] = 400;
    credit_owed[2] = 400;
    core_cycles(400 + 1100);
    reg_read_value(REG_CREDIT_ERRORS, errors_after);
    $display("credit return stream: 800 returns at 255 on links 1 and 2 raised CREDIT_ERRORS by %0d",
             errors_after - errors_before);
    if (errors_after - errors_before != 32'd800) begin
      fail($sformatf("credit return stream: 800 returns at 255 on links 1 and 2 in 400 cycles raised CREDIT_ERRORS by %0d",
                     errors_after - errors_before));
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      reg_expect(REG_CREDIT + 16'(4 * n), n == 1 || n == 2 ? 32'd255 : 32'd0, "credit count after a stream of returns at 255");
      reg_expect(REG_CELLS + 16'(4 * n), 32'(cells_done[n]), "CELLS after a stream of returns at 255");
    end
    load_credit(1, 0);
    load_credit(2, 0);
  endtask

  // The test clock multiplexers must pass scan_clk to every domain when scan_mode is set. With scan_en low the
  // block works in that mode as in the functional one: the functional clocks are stopped, and register accesses,
  // a descriptor stream and cells to a link run on scan_clk alone.
  task automatic test_mode_segment();
    bit [10:0] dest;
    bit [31:0] cells_before;
    int        passed_before;
    dest = 11'h2E9;
    credit_check = 1'b1;
    credit_auto  = 1'b1;
    reg_read_value(REG_CELLS + 16'(4 * 3), cells_before);

    // clocks stopped low, then scan_clk selected while it is low
    @(negedge scan_clk);
    functional_clocks_stopped = 1'b1;
    #(scan_period * 0.25);
    scan_mode = 1'b1;
    passed_before = pp_passed;

    reg_expect(REG_ID, BLOCK_ID, "ID read in test mode");
    write_mask(dest, 8'h08);
    load_credit(3, 4);
    write_enables(8'h08);
    reg_expect(REG_LINK_ENABLE, 32'h08, "LINK_ENABLE written in test mode");
    // contexts 0 and 1 are not used by the traffic above
    queue_packet(0, dest, 160);
    queue_packet(1, dest, 64);
    wait_quiet(20, 2000);
    model.service_all(cycle);
    reg_expect(REG_CELLS + 16'(4 * 3), 32'(cells_done[3]), "CELLS<3> in test mode");
    if (cells_done[3] - int'(cells_before) < 2) begin
      fail($sformatf("only %0d cells on link 3 in test mode", cells_done[3] - int'(cells_before)));
    end
    if (pp_passed - passed_before < 20) begin
      fail($sformatf("only %0d descriptors passed in test mode", pp_passed - passed_before));
    end

    // back to the functional clocks
    @(negedge scan_clk);
    #(scan_period * 0.25);
    scan_mode = 1'b0;
    functional_clocks_stopped = 1'b0;
    drain_and_check("after test mode");
  endtask
