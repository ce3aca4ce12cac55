  // register map
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_STATUS        = 16'h0004;
  localparam bit [15:0] REG_CONTROL       = 16'h0008;
  localparam bit [15:0] REG_LINK_ENABLE   = 16'h000C;
  localparam bit [15:0] REG_FLUSH_HALF    = 16'h0010;
  localparam bit [15:0] REG_UNIT          = 16'h0014;
  localparam bit [15:0] REG_CREDIT        = 16'h0020;
  localparam bit [15:0] REG_MASK_ADDR     = 16'h0040;
  localparam bit [15:0] REG_MASK_DATA     = 16'h0044;
  localparam bit [15:0] REG_CELLS         = 16'h0060;
  localparam bit [15:0] REG_DROPS         = 16'h0080;
  localparam bit [15:0] REG_FLUSHES       = 16'h0084;
  localparam bit [15:0] REG_DEST_ERRORS   = 16'h0088;
  localparam bit [15:0] REG_CREDIT_ERRORS = 16'h008C;
  localparam bit [31:0] BLOCK_ID          = 32'h4654_5801;

  // link ready patterns
  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_53_64  = 2;
  localparam int READY_RANDOM = 3;

  realtime core_period = 1.0;
  realtime pp_period   = 0.90909;
  realtime reg_period  = 10.0;
  realtime scan_period = 10.0;

  string   test_name;
  int      seed;
  int      errors;
  longint  cycle;
  ftx_model model = new();
  string   figures[$];

  // clocks
  // The functional clocks can be stopped low for a test-mode segment, in which scan_clk drives every domain.
  bit functional_clocks_stopped;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core & ~functional_clocks_stopped;
    end
  end

  initial begin
    #0.137;
    forever begin
      #(pp_period / 2.0);
      clk_pp = ~clk_pp & ~functional_clocks_stopped;
    end
  end

  initial begin
    #2.3;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg & ~functional_clocks_stopped;
    end
  end

  initial begin
    #1.1;
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // The block's assertions start after the power-up reset, because a randomized power-up state need not meet them.
  initial begin
    $assertoff(0, dut);
  end

  // the bench samples each domain on the clock that the block runs it on
  logic core_clock;
  logic pp_clock;
  logic reg_clock;

  assign core_clock = scan_mode ? scan_clk : clk_core;
  assign pp_clock   = scan_mode ? scan_clk : clk_pp;
  assign reg_clock  = scan_mode ? scan_clk : clk_reg;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  task automatic finish_run();
    foreach (figures[i]) begin
      $display("%s", figures[i]);
    end
    $display("run %s: %0d cells and %0d payload bytes checked, %0d beats taken, %0d flush cells, %0d drops, %0d lost to reset, %0d cycles",
             test_name, model.cells_checked, model.bytes_checked, model.beats_accepted,
             model.flush_cells, model.model_drops, model.lost_cells, cycle);
    if (model.cells_checked == 0) begin
      fail("no cell was checked");
    end
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench and %0d model errors", errors, model.errors);
    end
    $finish;
  endtask

  // watchdog, set by each test
  realtime watchdog_ns = 20000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime + 0.001);
    end
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // too many errors end the run early
  always @(posedge core_clock) begin
    if (errors + model.errors > 40) begin
      fail("error limit reached");
      finish_run();
    end
  end

  // dequeue driver and monitor

  ftx_beat beat_queue[$];
  ftx_beat offered;
  bit      offered_taken;
  bit      dq_abort;
  bit      dq_closed;
  int      packet_count;
  int      rem_shadow[256];
  longint  ctx_last_queued[256];
  longint  last_taken_cycle;
  longint  sop_cycle_of[256];
  bit      ready_low_watch;
  longint  ready_low_cycles[$];

  // uncontended packets timed inside random traffic
  bit       gap_watch;
  longint   gap_cycles[$];
  bit [7:0] measured_links_of[int];
  longint   measured_sop_cycle[int];
  longint   link_valid_cycle[LINK_COUNT];

  bit      window_open;
  longint  window_cycles;
  longint  window_offered;
  longint  window_taken;
  longint  window_cells;
  longint  window_bytes_taken;
  longint  window_bytes_sent;

  // core reset bookkeeping
  int      core_reset_age;
  bit      core_xcheck;

  task automatic dq_sample();
    ftx_beat taken;
    taken = null;
    if (core_xcheck && $isunknown(dq_ready)) begin
      fail("dq_ready unknown");
    end
    if (dq_closed && core_xcheck && (core_reset_age == 0 || core_reset_age >= 4) && dq_ready !== 1'b0) begin
      fail("dq_ready high while the port must be closed");
    end
    if (ready_low_watch && dq_ready === 1'b0) begin
      ready_low_cycles.push_back(cycle);
    end
    if (dq_valid && dq_ready === 1'b1 && offered != null) begin
      taken = offered;
      offered_taken = 1'b1;
      last_taken_cycle = cycle;
      if (taken.sop) begin
        sop_cycle_of[taken.context_id] = cycle;
      end
    end
    model.step(cycle, taken);
    if (gap_watch && last_taken_cycle != cycle) begin
      gap_cycles.push_back(cycle);
    end
    if (taken != null && taken.sop && measured_links_of.exists(taken.packet)) begin
      measured_sop_cycle[taken.packet] = cycle;
      for (int n = 0; n < LINK_COUNT; n++) begin
        if (measured_links_of[taken.packet][n] && (link_valid[n] !== 1'b0 || cycle - link_valid_cycle[n] < 8)) begin
          fail($sformatf("latency random: link%0d busy when packet %0d started", n, taken.packet));
        end
      end
    end
    if (window_open) begin
      window_cycles++;
      if (dq_valid) begin
        window_offered++;
      end
      if (taken != null) begin
        window_taken++;
        window_bytes_taken += taken.bytes;
      end
    end
  endtask

  task automatic dq_drive();
    if (dq_abort) begin
      dq_abort = 1'b0;
      offered = null;
      beat_queue.delete();
    end
    if (offered == null || offered_taken) begin
      offered = null;
      offered_taken = 1'b0;
      if (beat_queue.size() > 0) begin
        if (beat_queue[0].idle_before > 0) begin
          beat_queue[0].idle_before--;
        end else begin
          offered = beat_queue.pop_front();
        end
      end
    end
    if (offered != null) begin
      for (int k = 0; k < 32; k++) begin
        dq_data[8*k +: 8] = offered.data[k];
      end
      dq_valid   = 1'b1;
      dq_sop     = offered.sop;
      dq_eop     = offered.eop;
      dq_bytes   = offered.eop ? 6'(offered.bytes) : 6'd32;
      dq_context = offered.context_id;
      dq_dest    = offered.dest;
    end else begin
      dq_valid = 1'b0;
    end
  endtask

  // link monitors, ready and credit

  int       ready_mode[LINK_COUNT];
  int       ready_phase[LINK_COUNT];
  int       ready_pct[LINK_COUNT];
  bit       credit_auto = 1'b1;
  int       credit_owed[LINK_COUNT];
  int       credit_extra_pct[LINK_COUNT];
  int       credit_given[LINK_COUNT];
  int       credit_headers[LINK_COUNT];
  bit       credit_check = 1'b1;
  bit       credit_noise;
  bit       links_quiet;
  int       cells_done[LINK_COUNT];
  longint   link_words[LINK_COUNT];
  int       after_disable[LINK_COUNT];
  bit [7:0] disable_watch;
  longint   link_busy_cycle;
  int       header_link_of[256];
  longint   header_cycle_of[256];
  longint   last_word_cycle_of[256];
  longint   link_header_cycle[LINK_COUNT];

  bit               mon_in_cell[LINK_COUNT];
  bit               mon_hold[LINK_COUNT];
  logic [63:0]      mon_data[LINK_COUNT];
  logic             mon_first[LINK_COUNT];
  logic             mon_last[LINK_COUNT];
  int               mon_words[LINK_COUNT];
  ftx_cell          mon_cell[LINK_COUNT];

  function automatic void link_monitor_clear();
    for (int n = 0; n < LINK_COUNT; n++) begin
      mon_in_cell[n] = 1'b0;
      mon_hold[n]    = 1'b0;
      mon_cell[n]    = null;
    end
  endfunction

  task automatic link_sample(int n);
    logic        valid;
    logic        ready;
    logic [63:0] data;
    logic        first;
    logic        last;
    valid = link_valid[n];
    ready = link_ready[n];
    data  = link_data[n];
    first = link_first[n];
    last  = link_last[n];

    // a region whose gate was closed sees the reset one edge later, when its enable flop is set
    if (!core_xcheck || core_reset_age == 4) begin
      return;
    end
    if ($isunknown(valid)) begin
      fail($sformatf("link%0d_valid unknown", n));
      return;
    end
    if ((core_reset_age >= 5 || links_quiet) && valid) begin
      fail($sformatf("link%0d_valid high during reset, init or with no link enabled", n));
    end
    if (valid) begin
      link_busy_cycle = cycle;
      link_valid_cycle[n] = cycle;
    end
    // the reset may act on any of the first three edges
    if (core_reset_age > 0 && mon_in_cell[n] && !valid) begin
      mon_in_cell[n] = 1'b0;
    end
    if (mon_hold[n] && (!valid || data !== mon_data[n] || first !== mon_first[n] || last !== mon_last[n])) begin
      fail($sformatf("link%0d word not held while ready was low", n));
    end
    if (mon_in_cell[n] && !mon_hold[n] && !valid) begin
      fail($sformatf("link%0d idle cycle inside a cell", n));
    end
    if (valid && ($isunknown(first) || $isunknown(last))) begin
      fail($sformatf("link%0d first or last unknown", n));
    end

    if (valid && ready) begin
      link_words[n]++;
      if (first) begin
        if (mon_in_cell[n]) begin
          fail($sformatf("link%0d header inside a cell", n));
        end
        if ($isunknown(data)) begin
          fail($sformatf("link%0d header unknown", n));
        end
        mon_cell[n] = new();
        mon_cell[n].from_header(data);
        mon_cell[n].link = n;
        mon_cell[n].header_cycle = cycle;
        header_link_of[mon_cell[n].context_id]  = n;
        header_cycle_of[mon_cell[n].context_id] = cycle;
        link_header_cycle[n] = cycle;
        mon_cell[n].words = ftx_cell::payload_words(mon_cell[n].count);
        if (ftx_cell::header_check(data) != data[63:56]) begin
          fail($sformatf("link%0d header check byte %02x, expected %02x", n, data[63:56],
                         ftx_cell::header_check(data)));
        end
        if (!data[51] && data[50:43] != 0) begin
          fail($sformatf("link%0d start offset %0d without a start", n, data[50:43]));
        end
        mon_words[n]   = 0;
        mon_in_cell[n] = 1'b1;
        credit_headers[n]++;
        if (credit_check && credit_headers[n] > credit_given[n]) begin
          fail($sformatf("link%0d sent cell %0d with %0d credits given", n, credit_headers[n], credit_given[n]));
        end
        if (disable_watch[n]) begin
          after_disable[n]++;
          if (after_disable[n] > 2) begin
            fail($sformatf("link%0d started a third cell after its enable was cleared", n));
          end
        end
        if (last) begin
          fail($sformatf("link%0d last on a header", n));
        end
      end else if (!mon_in_cell[n]) begin
        fail($sformatf("link%0d word outside a cell", n));
      end else begin
        for (int k = 0; k < 8; k++) begin
          mon_cell[n].payload.push_back(data[8*k +: 8]);
        end
        mon_words[n]++;
        if (last != (mon_words[n] == mon_cell[n].words)) begin
          fail($sformatf("link%0d last on word %0d of a %0d-word payload", n, mon_words[n], mon_cell[n].words));
          mon_in_cell[n] = 1'b0;
        end else if (last) begin
          mon_in_cell[n] = 1'b0;
          cells_done[n]++;
          if (window_open) begin
            window_cells++;
            window_bytes_sent += mon_cell[n].count;
          end
          last_word_cycle_of[mon_cell[n].context_id] = cycle;
          if (credit_auto) begin
            credit_owed[n]++;
          end
          model.receive(mon_cell[n], cycle);
        end
      end
    end

    mon_hold[n]  = valid && !ready;
    mon_data[n]  = data;
    mon_first[n] = first;
    mon_last[n]  = last;
  endtask

  task automatic link_drive(int n);
    bit ready;
    bit credit;
    case (ready_mode[n])
      READY_ON:     ready = 1'b1;
      READY_OFF:    ready = 1'b0;
      READY_53_64:  ready = ((cycle + ready_phase[n]) % 64) >= 11;
      default:      ready = $urandom_range(99) < ready_pct[n];
    endcase
    link_ready[n] = ready;

    credit = 1'b0;
    if (credit_noise) begin
      credit = $urandom_range(1);
    end else if (credit_owed[n] > 0) begin
      credit = 1'b1;
      credit_owed[n]--;
      credit_given[n]++;
    end else if (credit_extra_pct[n] > 0 && $urandom_range(99) < credit_extra_pct[n] &&
                 credit_given[n] - credit_headers[n] < 200) begin
      credit = 1'b1;
      credit_given[n]++;
    end
    link_credit[n] = credit;
  endtask

  // no pause inside a cell, from the ports alone
  // A core reset abandons the cell on every link, so the cell is forgotten at the first edge that samples
  // rst_core_n low. Nothing else may stop a cell: a disabled link still finishes its current and slot cells.
  logic [LINK_COUNT-1:0] port_in_cell = '0;

  always @(posedge core_clock) begin
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (rst_core_n !== 1'b1) begin
        port_in_cell[n] <= 1'b0;
      end else if (link_valid[n] === 1'b1 && link_ready[n] === 1'b1) begin
        if (link_last[n] === 1'b1) begin
          port_in_cell[n] <= 1'b0;
        end else if (link_first[n] === 1'b1) begin
          port_in_cell[n] <= 1'b1;
        end
      end
    end
  end

  for (genvar n = 0; n < LINK_COUNT; n++) begin : g_port_cell
    no_pause_in_cell: assert property (@(posedge core_clock)
      port_in_cell[n] && rst_core_n === 1'b1 |-> link_valid[n] === 1'b1)
      else fail($sformatf("link%0d_valid low inside a cell, after its header and before its last word", n));
  end

  function automatic bit links_idle();
    return link_valid == '0 && offered == null && beat_queue.size() == 0;
  endfunction

  // core clock process

  always begin
    @(posedge core_clock);
    cycle++;
    if (rst_core_n === 1'b0) begin
      core_reset_age++;
      if (core_reset_age == 4) begin
        core_reset_effect();
      end
    end else begin
      core_reset_age = 0;
    end
    dq_sample();
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_sample(n);
    end
    #(core_period * 0.25);
    dq_drive();
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_drive(n);
    end
  end

  // the synchronizer has asserted: everything behind the core clock is cleared
  function automatic void core_reset_effect();
    core_xcheck = 1'b1;
    dq_closed   = 1'b1;
    links_quiet = 1'b1;
    model.core_reset(cycle);
    model.unit = '0;
    link_monitor_clear();
    for (int n = 0; n < LINK_COUNT; n++) begin
      credit_owed[n]    = 0;
      credit_given[n]   = 0;
      credit_headers[n] = 0;
      cells_done[n]     = 0;
    end
    disable_watch = '0;
    model.flush_cells  = 0;
    model.model_drops  = 0;
    model.dest_errors  = 0;
    foreach (rem_shadow[i]) begin
      rem_shadow[i] = 0;
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clock);
  endtask

  // register port

  bit     reg_busy;
  bit     reg_abort;
  bit     reg_xcheck;
  int     reg_reset_age;
  logic   reg_ack_seen;
  logic   reg_req_seen;
  int     reg_timeout = 2000;

  always @(posedge reg_clock) begin
    if (rst_reg_n === 1'b0) begin
      reg_reset_age++;
      if (reg_reset_age == 4) begin
        reg_xcheck = 1'b1;
      end
    end else begin
      reg_reset_age = 0;
    end
    if (reg_xcheck && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end else if (reg_xcheck) begin
      if (reg_reset_age >= 4 && reg_ack !== 1'b0) begin
        fail("reg_ack high during register port reset");
      end
      if (reg_ack && !reg_ack_seen && !reg_req && reg_reset_age == 0 && !reg_abort) begin
        fail("reg_ack rose without a request");
      end
      // the edge at which reg_ack fell sampled the request seen one edge earlier, and a new one may rise since
      if (!reg_ack && reg_ack_seen && reg_req_seen && reg_reset_age == 0) begin
        fail("reg_ack fell while the request was high");
      end
    end
    reg_ack_seen = reg_ack;
    reg_req_seen = reg_req;
  end

  // the request rises in the current clk_reg cycle when now is set
  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit now = 1'b0);
    int waited;
    while (reg_busy) begin
      @(posedge reg_clock);
    end
    reg_busy = 1'b1;
    if (!now) begin
      @(posedge reg_clock);
      #(reg_period * 0.25);
    end
    reg_addr  = {addr[15:2], 2'($urandom_range(3))};
    reg_write = write;
    reg_wdata = write ? wdata : $urandom;
    reg_req   = 1'b1;
    waited    = 0;
    rdata     = '0;
    forever begin
      @(posedge reg_clock);
      if (reg_abort) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no acknowledge for register 0x%04x", addr));
        break;
      end
    end
    #(reg_period * 0.25);
    reg_req = 1'b0;
    if (!reg_abort) begin
      waited = 0;
      forever begin
        @(posedge reg_clock);
        if (reg_ack === 1'b0 || reg_abort) begin
          break;
        end
        waited++;
        if (waited > reg_timeout) begin
          fail($sformatf("acknowledge for register 0x%04x never fell", addr));
          break;
        end
      end
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_value(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read_value(bit [15:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
    bit [31:0] seen;
    reg_access(1'b0, addr, '0, seen);
    if (seen !== value) begin
      fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, addr, seen, value));
    end
  endtask

  // STATUS has three fields (bit 0 init done, bits 13:8 free cells, bits 21:16 free queue entries), and the
  // register map says that bits outside the fields read 0, so every STATUS read checks the other 24 bits.
  localparam bit [31:0] STATUS_FIELDS = 32'h003F_3F01;

  task automatic read_status(string what, output bit [31:0] status);
    reg_access(1'b0, REG_STATUS, '0, status);
    if ((status & ~STATUS_FIELDS) != 32'h0) begin
      fail($sformatf("%s: STATUS reads 0x%08x, bits 0x%08x set outside its fields", what, status,
                     status & ~STATUS_FIELDS));
    end
  endtask

  // descriptor bus

  int           pp_rate_pct;
  bit           pp_hold_low = 1'b1;
  bit           pp_check;
  bit           pp_hist_valid[2];
  bit [543:0]   pp_hist_data[2];
  bit [543:0]   pp_out_last;
  bit           pp_out_seen;
  longint       pp_edges;
  longint       pp_passed;
  int           pp_reset_age;

  bit           pp_noise;
  bit [543:0]   pp_marker;
  bit           pp_marker_armed;
  bit           pp_marker_seen;
  bit           pp_marker_pending;

  task automatic pp_sample();
    pp_edges++;
    if (rst_pp_n === 1'b0) begin
      pp_reset_age++;
      if (pp_reset_age == 4) begin
        pp_check = 1'b1;
      end
    end else begin
      pp_reset_age = 0;
    end
    if (pp_check && !(pp_reset_age inside {[1:3]})) begin
      if ($isunknown(pp_out_valid)) begin
        fail("pp_out_valid unknown");
      end else begin
        if (pp_out_valid !== pp_hist_valid[1]) begin
          fail($sformatf("pp_out_valid %0b, expected %0b", pp_out_valid, pp_hist_valid[1]));
        end else if (pp_out_valid && pp_out_data !== pp_hist_data[1]) begin
          fail("pp_out_data differs from the descriptor two edges earlier");
        end
        if (!pp_out_valid && pp_out_seen && pp_out_data !== pp_out_last) begin
          fail("pp_out_data changed while pp_out_valid was low");
        end
      end
    end
    if (pp_out_valid === 1'b1) begin
      pp_out_seen = 1'b1;
      pp_passed++;
      if (pp_marker_armed && pp_out_data === pp_marker) begin
        pp_marker_seen = 1'b1;
      end
    end
    pp_out_last = pp_out_data;
    pp_hist_valid[1] = pp_hist_valid[0];
    pp_hist_data[1]  = pp_hist_data[0];
    // a descriptor offered while the stages are in reset must not pass
    pp_hist_valid[0] = pp_in_valid && rst_pp_n === 1'b1;
    pp_hist_data[0]  = pp_in_data;
  endtask

  task automatic pp_drive();
    bit offer;
    offer = pp_noise || (!pp_hold_low && pp_rate_pct > 0 && $urandom_range(99) < pp_rate_pct);
    if (pp_marker_pending) begin
      pp_marker_pending = 1'b0;
      pp_in_data  = pp_marker;
      pp_in_valid = 1'b1;
    end else if (offer) begin
      for (int k = 0; k < 17; k++) begin
        pp_in_data[32*k +: 32] = $urandom;
      end
      pp_in_valid = 1'b1;
    end else begin
      pp_in_valid = 1'b0;
    end
  endtask

  always begin
    @(posedge pp_clock);
    pp_sample();
    #(pp_period * 0.25);
    pp_drive();
  end
