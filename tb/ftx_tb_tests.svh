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
  endtask

  task automatic read_status_idle(string what);
    bit [31:0] status;
    reg_read_value(REG_STATUS, status);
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

  // cells find an idle link with credit; the largest first-word latency is reported
  task automatic test_latency();
    int id;
    int lengths[] = '{33, 64, 65, 100, 255, 256, 257, 288, 512, 1000};
    int short_lengths[] = '{40, 33, 64, 20, 48, 100, 36};
    watchdog_ns = 30000.0;
    set_ready(READY_ON);
    bring_up(8'hFF, 16, 64, 4'h1, 4, 8);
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

    drain_and_check("latency");
    figure("first_word_latency_cycles", $sformatf("%0d", model.latency_max));
    if (model.latency_samples < 40) begin
      fail($sformatf("only %0d latency samples", model.latency_samples));
    end
    if (model.latency_max > 24) begin
      fail($sformatf("first-word latency %0d cycles, above 24", model.latency_max));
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

  task automatic test_reset_core();
    bit [10:0] lost_dest;
    bit [10:0] first_dest;
    int        id;
    watchdog_ns = 40000.0;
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
      reg_read_value(REG_STATUS, status);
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
    paired_picks();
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

  // Every MAC stops taking words while the links have credit. Four cells stream at most, so four links hold a
  // cell being sent and a slot cell and the other four a slot cell, and the queue fills behind them. The most cells
  // that can be in use is then 31 (one open, two in the close stage, 16 queued, 8 in slots, 4 being sent), and
  // the queue reserve stops the input well before that.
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
    reg_read_value(REG_STATUS, status);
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
    real       rate;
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
    rate = close_window("16-byte packets in alternating contexts");
    generator_stop = 1'b1;
    wait (generator_done);
    generator_stop = 1'b0;
    figure("alternating_16_byte_beats_per_cycle", $sformatf("%0.4f", rate));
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

  // 64- and 65-byte packets over changing contexts on six links, then 32-byte packets
  task automatic test_small_packets();
    real rate;
    int  first;
    int  second;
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

    // 32-byte packets in alternating contexts: a CTX access and a padded cell per beat
    first  = context_pool[0];
    second = context_pool[1];
    fork
      begin
        generator_done = 1'b0;
        while (!generator_stop) begin
          keep_queue(16);
          queue_packet(first, context_dest[first], 32);
          queue_packet(second, context_dest[second], 32);
        end
        generator_done = 1'b1;
      end
    join_none
    core_cycles(100);
    start_window();
    core_cycles(1500);
    rate = close_window("32-byte packets in alternating contexts");
    generator_stop = 1'b1;
    wait (generator_done);
    figure("alternating_32_byte_beats_per_cycle", $sformatf("%0.4f", rate));
    if (window_taken == 0) begin
      fail("no 32-byte packet was taken");
    end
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
