--- a/tb/ftx_tb_bench.svh
+++ b/tb/ftx_tb_bench.svh
@@ -261,6 +261,7 @@
   int       header_link_of[256];
   longint   header_cycle_of[256];
   longint   last_word_cycle_of[256];
+  longint   link_header_cycle[LINK_COUNT];
 
   bit               mon_in_cell[LINK_COUNT];
   bit               mon_hold[LINK_COUNT];
@@ -334,6 +335,7 @@
         mon_cell[n].header_cycle = cycle;
         header_link_of[mon_cell[n].context_id]  = n;
         header_cycle_of[mon_cell[n].context_id] = cycle;
+        link_header_cycle[n] = cycle;
         mon_cell[n].words = ftx_cell::payload_words(mon_cell[n].count);
         if (ftx_cell::header_check(data) != data[63:56]) begin
           fail($sformatf("link%0d header check byte %02x, expected %02x", n, data[63:56],
--- a/tb/ftx_tb_tests.svh
+++ b/tb/ftx_tb_tests.svh
@@ -853,6 +853,194 @@
     end
   endtask
 
+  // cells of other links starting beside the measured cell
+
+  int    credit_header_cycles[LINK_COUNT];
+  int    starting_max[int];
+  string starting_max_case[int];
+
+  // A cell that waits in the spray queue for nothing but its credit is picked a fixed time after the credit pulse,
+  // and on an idle link its header is taken 5 cycles after its first read request. That credit-to-header time is
+  // measured on a lone cell for each link, so that a credit pulse places the cell's first request to the cycle.
+  task automatic credit_header_delays();
+    longint pulse;
+    int     waited;
+    for (int n = 0; n < LINK_COUNT; n++) begin
+      int sent_before;
+      sent_before = cells_done[n];
+      queue_packet(n % 2, 11'h520 + 11'(n), 256);
+      model.latency_exempt[packet_count] = 1'b1;
+      pair_settle();
+      @(posedge core_clock);
+      #(core_period * 0.1);
+      pulse = cycle;
+      credit_owed[n] += 1;
+      waited = 0;
+      while (cells_done[n] == sent_before && waited < 200) begin
+        @(posedge core_clock);
+        waited++;
+      end
+      wait_quiet(8);
+      credit_header_cycles[n] = int'(link_header_cycle[n] - pulse);
+      if (cells_done[n] != sent_before + 1 || link_header_cycle[n] <= pulse) begin
+        fail($sformatf("starting links: lone cell on link%0d not sent once after its credit", n));
+      end
+    end
+    $display("starting links: credit pulse to header of a lone cell on links 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d cycles",
+             credit_header_cycles[0], credit_header_cycles[1], credit_header_cycles[2], credit_header_cycles[3],
+             credit_header_cycles[4], credit_header_cycles[5], credit_header_cycles[6], credit_header_cycles[7]);
+  endtask
+
+  // Each cell that starts on another idle link puts a start read and then a third read in bank 0. These cells wait
+  // in the spray queue without credit, and their credit pulses are timed from the measured packet's first beat, so
+  // that each starts in one of the 4 cycles before the measured cell's first read request, two a cycle at most.
+  task automatic starting_links_trial(int measured, int others[$], int offsets[$]);
+    bit [10:0] link_dest[LINK_COUNT];
+    int        sent_before[LINK_COUNT];
+    longint    pulse[LINK_COUNT];
+    longint    first_beat;
+    longint    first_request;
+    int        packet;
+    int        latency;
+    int        waiting;
+    int        in_window;
+    string     pattern;
+    for (int n = 0; n < LINK_COUNT; n++) begin
+      link_dest[n]   = 11'h520 + 11'(n);
+      sent_before[n] = cells_done[n];
+      pulse[n]       = -1;
+    end
+
+    // the measured link has its credit, the others wait in the queue for theirs
+    credit_owed[measured] += 1;
+    foreach (others[i]) begin
+      queue_packet(i % 2, link_dest[others[i]], 256);
+      model.latency_exempt[packet_count] = 1'b1;
+    end
+    pair_settle();
+    sop_cycle_of[0] = -1;
+    queue_packet(0, link_dest[measured], 256);
+    packet = packet_count;
+    model.latency_exempt[packet] = 1'b1;
+    while (sop_cycle_of[0] < 0) begin
+      @(posedge core_clock);
+      #(core_period * 0.1);
+    end
+
+    // Taken at one beat a cycle, the packet's cell has its first request 14 cycles after the first beat.
+    first_beat = sop_cycle_of[0];
+    foreach (others[i]) begin
+      pulse[others[i]] = first_beat + 15 + offsets[i] - credit_header_cycles[others[i]];
+      if (pulse[others[i]] < cycle) begin
+        fail($sformatf("starting links: credit pulse for link%0d cannot be placed", others[i]));
+        pulse[others[i]] = cycle;
+      end
+    end
+    waiting = others.size();
+    while (waiting > 0) begin
+      foreach (others[i]) begin
+        if (pulse[others[i]] == cycle) begin
+          credit_owed[others[i]] += 1;
+          waiting--;
+        end
+      end
+      if (waiting > 0) begin
+        @(posedge core_clock);
+        #(core_period * 0.1);
+      end
+    end
+    wait_quiet(16);
+    model.service_all(cycle);
+
+    // the case as placed
+    if (last_taken_cycle != first_beat + 7) begin
+      fail($sformatf("starting links: measured packet taken in cycles %0d to %0d, not at one beat a cycle", first_beat,
+                     last_taken_cycle));
+    end
+    first_request = last_taken_cycle + 7;
+    in_window = 0;
+    pattern = "";
+    foreach (others[i]) begin
+      int     n;
+      longint start;
+      n = others[i];
+      start = pulse[n] + credit_header_cycles[n] - 5;
+      if (cells_done[n] != sent_before[n] + 1) begin
+        fail($sformatf("starting links: link%0d sent %0d cells, expected 1", n, cells_done[n] - sent_before[n]));
+      end else if (link_header_cycle[n] < start + 5) begin
+        fail($sformatf("starting links: link%0d header at cycle %0d, before its credit allowed", n,
+                       link_header_cycle[n]));
+      end else if (start >= first_request - 4 && start < first_request) begin
+        in_window++;
+      end
+      pattern = {pattern, $sformatf(" %0d@%0d", n, start - first_request)};
+    end
+    if (cells_done[measured] != sent_before[measured] + 1 || !model.packet_latency.exists(packet) ||
+        model.packet_link[packet] != measured) begin
+      fail($sformatf("starting links: measured cell not sent once on link%0d", measured));
+      return;
+    end
+    latency = model.packet_latency[packet];
+    $display("starting links: %0d of %0d other links started in the 4 cycles before the first request of link%0d (link@cycle:%s), first-word latency %0d cycles",
+             in_window, others.size(), measured, pattern, latency);
+    if (in_window != others.size()) begin
+      fail($sformatf("starting links: %0d of %0d other links started in the window", in_window, others.size()));
+    end
+    if (!starting_max.exists(others.size()) || latency > starting_max[others.size()]) begin
+      starting_max[others.size()] = latency;
+      starting_max_case[others.size()] = $sformatf("link%0d measured, link@cycle:%s", measured, pattern);
+    end
+    if (latency > 24) begin
+      fail($sformatf("starting links: first-word latency %0d cycles, above 24, on link%0d with %0d other links starting",
+                     latency, measured, others.size()));
+    end
+  endtask
+
+  task automatic starting_links();
+    // credits are loaded only while the links are disabled with nothing in flight
+    wait_quiet(64);
+    credit_auto = 1'b0;
+    write_enables(8'h00);
+    for (int n = 0; n < LINK_COUNT; n++) begin
+      load_credit(n, 0);
+      write_mask(11'h520 + 11'(n), 8'(1 << n));
+    end
+    write_enables(8'hFF);
+    credit_header_delays();
+
+    // seven other links, two starts a cycle
+    starting_links_trial(0, '{1, 2, 3, 4, 5, 6, 7}, '{0, 0, 1, 1, 2, 2, 3});
+    starting_links_trial(2, '{3, 4, 5, 6, 7, 0, 1}, '{0, 0, 1, 1, 2, 2, 3});
+    starting_links_trial(4, '{5, 6, 7, 0, 1, 2, 3}, '{0, 0, 1, 1, 2, 2, 3});
+    starting_links_trial(6, '{7, 0, 1, 2, 3, 4, 5}, '{0, 0, 1, 1, 2, 2, 3});
+
+    // five other links
+    starting_links_trial(1, '{2, 3, 4, 5, 6}, '{0, 0, 1, 1, 2});
+    starting_links_trial(3, '{4, 5, 6, 7, 0}, '{0, 1, 2, 3, 3});
+    starting_links_trial(5, '{6, 7, 0, 1, 2}, '{1, 1, 2, 2, 3});
+    starting_links_trial(7, '{0, 1, 2, 3, 4}, '{1, 2, 2, 3, 3});
+
+    // orders that held the measured start reads longest under the release 1.2 rule
+    starting_links_trial(5, '{2, 4, 3, 1, 7, 0, 6}, '{0, 1, 1, 2, 2, 3, 3});
+    starting_links_trial(6, '{3, 4, 1, 7, 5, 0, 2}, '{0, 1, 1, 2, 2, 3, 3});
+    starting_links_trial(7, '{5, 4, 0, 3, 6, 1, 2}, '{0, 0, 1, 1, 2, 2, 3});
+
+    write_enables(8'h00);
+    for (int n = 0; n < LINK_COUNT; n++) begin
+      load_credit(n, 16);
+    end
+    write_enables(8'hFF);
+    credit_auto = 1'b1;
+    foreach (starting_max[count]) begin
+      figure($sformatf("starting_links_%0d_first_word_latency_cycles", count), $sformatf("%0d", starting_max[count]));
+      $display("starting links: %0d other links, largest first-word latency %0d cycles: %s", count,
+               starting_max[count], starting_max_case[count]);
+    end
+    if (starting_max.size() != 2) begin
+      fail("starting links: a case was not timed");
+    end
+  endtask
+
   // cells find an idle link with credit; the largest first-word latency is reported
   task automatic test_latency();
     int id;
@@ -898,6 +1086,7 @@
     idle_link_first();
     latency_sweep();
     latency_random();
+    starting_links();
 
     drain_and_check("latency");
     latency_max = model.latency_max > random_max ? model.latency_max : random_max;
