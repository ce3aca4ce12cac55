package ftx_model_pkg;

  localparam int BEAT_BYTES = 32;
  localparam int CELL_BEATS = 8;
  localparam int CONTEXTS = 256;
  localparam int DESTS = 2048;
  localparam int LINKS = 8;

  // a whole beat joins the open cell only while it is younger than this
  localparam int AGE_LIMIT = 8;

  typedef struct {
    byte unsigned value;
    bit           start;
    bit           held;
    int           packet;
    bit [10:0]    dest;
  } tagged_byte_t;

  class ftx_beat;
    byte unsigned data[BEAT_BYTES];
    int           bytes;
    bit           sop;
    bit           eop;
    bit [7:0]     context_id;
    bit [10:0]    dest;
    int           packet;
    longint       cycle;
    bit           burst_end;
    bit           settled;
    int           idle_before;
  endclass

  class ftx_cell;
    bit [10:0]    dest;
    bit [7:0]     context_id;
    bit [15:0]    seq;
    int           count;
    bit           start_present;
    bit [7:0]     start_offset;
    bit [3:0]     unit;
    bit [7:0]     check;
    byte unsigned payload[$];
    int           words;
    bit           flush;
    bit           dropped;
    int           link;
    longint       header_cycle;
    longint       last_cycle;
    int           start_packets[$];

    function bit [63:0] header();
      bit [63:0] word;
      word = '0;
      word[10:0]  = dest;
      word[18:11] = context_id;
      word[34:19] = seq;
      word[42:35] = 8'(count - 1);
      if (start_present) begin
        word[50:43] = start_offset;
        word[51]    = 1'b1;
      end
      word[55:52] = unit;
      word[63:56] = header_check(word);
      return word;
    endfunction

    static function bit [7:0] header_check(bit [63:0] word);
      bit [7:0] sum;
      sum = '0;
      for (int i = 0; i < 7; i++) begin
        sum ^= word[8*i +: 8];
      end
      return sum;
    endfunction

    static function int payload_words(int count);
      if (count <= 2 * BEAT_BYTES) begin
        return 8;
      end
      return (count + BEAT_BYTES - 1) / BEAT_BYTES * 4;
    endfunction

    // unpack a header word; the payload is filled by the caller
    function void from_header(bit [63:0] word);
      dest          = word[10:0];
      context_id    = word[18:11];
      seq           = word[34:19];
      count         = int'(word[42:35]) + 1;
      start_offset  = word[50:43];
      start_present = word[51];
      unit          = word[55:52];
      check         = word[63:56];
      flush         = count < BEAT_BYTES;
    endfunction

    function string describe();
      return $sformatf("ctx %0d seq %0d dest %0d bytes %0d start %0d/%0d link %0d",
                       context_id, seq, dest, count, start_present, start_offset, link);
    endfunction
  endclass

  typedef class ftx_model;

  // Cells are produced lazily, in sequence order, as the observed cells of the
  // context ask for them. A flush can only fall between two bursts of one
  // context, and the observed cell at that sequence number tells whether it did.
  class ftx_context;
    int               id;
    ftx_model         top;
    tagged_byte_t     pending[$];
    tagged_byte_t     open_bytes[$];
    int               open_beats;
    longint           open_cycle;
    longint           open_last_cycle;
    bit               in_burst;
    bit [15:0]        seq;
    ftx_beat          log[$];
    ftx_cell          expected[$];
    ftx_cell          received[int];
    longint           flush_headers[$];

    function new(int id, ftx_model top);
      this.id  = id;
      this.top = top;
    endfunction

    function bit idle();
      return log.size() == 0 && expected.size() == 0 && received.size() == 0 &&
             open_beats == 0 && !in_burst;
    endfunction

    function void clear();
      pending.delete();
      open_bytes.delete();
      open_beats = 0;
      in_burst   = 0;
      seq        = '0;
      log.delete();
      expected.delete();
      received.delete();
      flush_headers.delete();
    endfunction

    function void close_cell();
      ftx_cell made;
      made            = new();
      made.context_id = 8'(id);
      made.seq        = seq;
      made.dest       = open_bytes[0].dest;
      made.unit       = top.unit;
      made.count      = open_beats * BEAT_BYTES;
      made.words      = ftx_cell::payload_words(made.count);
      made.last_cycle = open_last_cycle;
      foreach (open_bytes[i]) begin
        made.payload.push_back(open_bytes[i].value);
        if (open_bytes[i].start) begin
          if (!made.start_present) begin
            made.start_present = 1'b1;
            made.start_offset  = 8'(i);
          end
          if (!open_bytes[i].held) begin
            made.start_packets.push_back(open_bytes[i].packet);
          end
        end
      end
      made.dropped = top.dest_blocked(made.dest);
      expected.push_back(made);
      seq++;
      open_bytes.delete();
      open_beats = 0;
    endfunction

    function void flush_remainder();
      ftx_cell made;
      made            = new();
      made.context_id = 8'(id);
      made.seq        = seq;
      made.dest       = pending[0].dest;
      made.unit       = top.unit;
      made.count      = pending.size();
      made.words      = 8;
      made.flush      = 1'b1;
      foreach (pending[i]) begin
        made.payload.push_back(pending[i].value);
        if (pending[i].start && !made.start_present) begin
          made.start_present = 1'b1;
          made.start_offset  = 8'(i);
        end
      end
      made.dropped = top.dest_blocked(made.dest);
      expected.push_back(made);
      top.flush_cells++;
      seq++;
      pending.delete();
    endfunction

    function void consume(ftx_beat beat);
      if (!in_burst) begin
        in_burst = 1'b1;
        foreach (pending[i]) begin
          pending[i].held = 1'b1;
        end
      end

      // every packet start is checked against the bytes still pending, at a burst start and inside a burst
      if (pending.size() > 0 && beat.sop && beat.dest != pending[0].dest) begin
        top.dest_errors++;
      end

      for (int k = 0; k < beat.bytes; k++) begin
        tagged_byte_t entry;
        entry.value  = beat.data[k];
        entry.start  = beat.sop && k == 0;
        entry.held   = 1'b0;
        entry.packet = beat.packet;
        entry.dest   = beat.dest;
        pending.push_back(entry);
      end

      while (pending.size() >= BEAT_BYTES) begin
        if (open_beats > 0 && beat.cycle - open_cycle >= AGE_LIMIT) begin
          close_cell();
        end
        if (open_beats == 0) begin
          open_cycle = beat.cycle;
        end
        repeat (BEAT_BYTES) begin
          open_bytes.push_back(pending.pop_front());
        end
        open_beats++;
        open_last_cycle = beat.cycle;
        if (open_beats == CELL_BEATS) begin
          close_cell();
        end
      end

      if (beat.burst_end) begin
        if (open_beats > 0) begin
          close_cell();
        end
        in_burst = 1'b0;
      end
    endfunction

    // lossy: cells that did not arrive are counted as lost (core reset)
    function void service(longint now, bit lossy);
      forever begin
        if (expected.size() > 0) begin
          ftx_cell head;
          int      key;
          head = expected[0];
          key  = int'(head.seq);
          if (head.dropped) begin
            if (received.exists(key)) begin
              top.error($sformatf("cell that should be dropped was sent: %s", received[key].describe()));
              received.delete(key);
            end
            top.model_drops++;
            void'(expected.pop_front());
            continue;
          end
          if (received.exists(key)) begin
            top.compare(head, received[key]);
            received.delete(key);
            void'(expected.pop_front());
            continue;
          end
          if (lossy) begin
            top.lost_cells++;
            void'(expected.pop_front());
            continue;
          end
          return;
        end

        if (log.size() > 0) begin
          if (!log[0].settled && !lossy) begin
            return;
          end
          if (!in_burst && pending.size() > 0 && top.flush_enabled) begin
            if (received.exists(int'(seq))) begin
              // a burst too short to complete a beat adds to the remainder, so the flush comes after it
              if (received[int'(seq)].count == pending.size()) begin
                flush_headers.push_back(received[int'(seq)].header_cycle);
                flush_remainder();
                continue;
              end
            end else if (!lossy) begin
              return;
            end
          end
          consume(log.pop_front());
          continue;
        end

        if (open_beats > 0 && (lossy || now - open_cycle >= AGE_LIMIT)) begin
          close_cell();
          continue;
        end
        if (!in_burst && pending.size() > 0 && received.exists(int'(seq))) begin
          if (received[int'(seq)].count == pending.size()) begin
            flush_headers.push_back(received[int'(seq)].header_cycle);
            flush_remainder();
            continue;
          end
        end
        return;
      end
    endfunction
  endclass

  class ftx_model;
    ftx_context   contexts[CONTEXTS];
    ftx_beat      last_beat;
    longint       sop_cycle[int];

    bit [3:0]     unit;
    bit [7:0]     mask[DESTS];
    bit [7:0]     allowed[DESTS];
    bit [7:0]     link_enables;
    bit [7:0]     enabled_ever;
    bit           flush_enabled;
    bit [10:0]    mask_switch_dest;
    bit [7:0]     mask_switch_value;
    longint       mask_switch_cycle;
    int           mask_switch_checks;

    int           errors;
    int           error_limit;
    int           cells_checked;
    int           bytes_checked;
    int           flush_cells;
    int           model_drops;
    int           dest_errors;
    int           lost_cells;
    int           link_cells[LINKS];
    int           latency_max;
    int           latency_samples;
    int           packet_latency[int];
    int           packet_link[int];
    bit           latency_exempt[int];
    int           beats_accepted;

    function new();
      foreach (contexts[i]) begin
        contexts[i] = new(i, this);
      end
      error_limit   = 20;
      flush_enabled = 1'b1;
      latency_max   = -1;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH FAIL: %s", text);
      end
    endfunction

    function void set_mask(bit [10:0] dest, bit [7:0] value);
      mask[dest] = value;
      allowed[dest] |= value;
    endfunction

    function void set_link_enables(bit [7:0] value);
      link_enables = value;
      enabled_ever |= value;
    endfunction

    function bit dest_blocked(bit [10:0] dest);
      return (mask[dest] & link_enables) == 8'h00;
    endfunction

    // one call per clk_core cycle, with the beat taken at that edge or null
    function void step(longint cycle, ftx_beat beat);
      if (last_beat != null) begin
        if (last_beat.eop && (beat == null || beat.context_id != last_beat.context_id)) begin
          last_beat.burst_end = 1'b1;
        end
        last_beat.settled = 1'b1;
      end
      if (beat != null) begin
        beat.cycle = cycle;
        if (beat.sop) begin
          sop_cycle[beat.packet] = cycle;
        end
        contexts[beat.context_id].log.push_back(beat);
        beats_accepted++;
      end
      last_beat = beat;
    endfunction

    function void receive(ftx_cell seen, longint now);
      int key;
      key = int'(seen.seq);
      if (contexts[seen.context_id].received.exists(key)) begin
        error($sformatf("second cell with the same sequence number: %s", seen.describe()));
        return;
      end
      contexts[seen.context_id].received[key] = seen;
      contexts[seen.context_id].service(now, 1'b0);
    endfunction

    function void compare(ftx_cell want, ftx_cell got);
      string diff;
      diff = "";
      if (got.dest != want.dest) diff = {diff, $sformatf(" dest %0d/%0d", got.dest, want.dest)};
      if (got.count != want.count) diff = {diff, $sformatf(" bytes %0d/%0d", got.count, want.count)};
      if (got.start_present != want.start_present || got.start_offset != want.start_offset) begin
        diff = {diff, $sformatf(" start %0d:%0d/%0d:%0d", got.start_present, got.start_offset,
                                want.start_present, want.start_offset)};
      end
      if (got.unit != want.unit) diff = {diff, $sformatf(" unit %0d/%0d", got.unit, want.unit)};
      if (got.words != want.words) diff = {diff, $sformatf(" words %0d/%0d", got.words, want.words)};
      if (got.payload.size() == 8 * want.words) begin
        for (int i = 0; i < got.payload.size(); i++) begin
          byte unsigned value;
          value = i < want.payload.size() ? want.payload[i] : 8'h00;
          if (got.payload[i] != value) begin
            diff = {diff, $sformatf(" byte %0d %02x/%02x", i, got.payload[i], value)};
            break;
          end
        end
      end
      if (!allowed[got.dest][got.link]) begin
        diff = {diff, $sformatf(" link %0d outside mask %02x", got.link, allowed[got.dest])};
      end
      if (mask_switch_cycle > 0 && want.dest == mask_switch_dest && want.last_cycle > mask_switch_cycle) begin
        mask_switch_checks++;
        if (!mask_switch_value[got.link]) begin
          diff = {diff, $sformatf(" link %0d outside the new mask %02x", got.link, mask_switch_value)};
        end
      end
      if (!enabled_ever[got.link]) begin
        diff = {diff, $sformatf(" link %0d never enabled", got.link)};
      end
      if (diff != "") begin
        error($sformatf("cell %s differs (seen/expected):%s", want.describe(), diff));
      end

      // packets of contended traffic are timed but kept out of the bound
      foreach (want.start_packets[i]) begin
        int packet;
        int latency;
        packet = want.start_packets[i];
        latency = int'(got.header_cycle - sop_cycle[packet]);
        sop_cycle.delete(packet);
        packet_latency[packet] = latency;
        packet_link[packet] = got.link;
        if (latency_exempt.exists(packet)) begin
          latency_exempt.delete(packet);
          continue;
        end
        latency_samples++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      cells_checked++;
      bytes_checked += want.count;
      link_cells[got.link]++;
    endfunction

    function void service_all(longint now);
      foreach (contexts[i]) begin
        contexts[i].service(now, 1'b0);
      end
    endfunction

    // core reset: check what arrived, count the rest as lost, start again
    function void core_reset(longint now);
      if (last_beat != null) begin
        last_beat.settled = 1'b1;
        last_beat = null;
      end
      foreach (contexts[i]) begin
        contexts[i].service(now, 1'b1);
        if (contexts[i].received.size() > 0) begin
          foreach (contexts[i].received[key]) begin
            error($sformatf("cell without a model match before reset: %s",
                            contexts[i].received[key].describe()));
          end
        end
        contexts[i].clear();
      end
      sop_cycle.delete();
      packet_latency.delete();
      packet_link.delete();
      latency_exempt.delete();
      foreach (mask[d]) begin
        mask[d]    = '0;
        allowed[d] = '0;
      end
      link_enables = '0;
      enabled_ever = '0;
    endfunction

    // end of run: every beat must have left, and no remainder may be left
    // behind while the flush timer runs
    function void final_check(longint now, bit remainders_allowed);
      if (last_beat != null) begin
        last_beat.settled = 1'b1;
      end
      foreach (contexts[i]) begin
        ftx_context entry;
        entry = contexts[i];
        entry.service(now, 1'b0);
        if (entry.expected.size() > 0) begin
          error($sformatf("cell never seen: %s", entry.expected[0].describe()));
        end
        if (entry.log.size() > 0) begin
          error($sformatf("context %0d: %0d beats never reached a cell", i, entry.log.size()));
        end
        if (entry.open_beats > 0) begin
          error($sformatf("context %0d: open cell of %0d beats never closed", i, entry.open_beats));
        end
        foreach (entry.received[key]) begin
          error($sformatf("cell without a model match: %s", entry.received[key].describe()));
        end
        if (entry.pending.size() > 0 && !remainders_allowed) begin
          error($sformatf("context %0d: remainder of %0d bytes never flushed", i, entry.pending.size()));
        end
      end
    endfunction

    function int remainder_bytes(int context_id);
      return contexts[context_id].pending.size();
    endfunction
  endclass

endpackage
