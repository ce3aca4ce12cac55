--- a/rtl/ftx_read_sched.sv
+++ b/rtl/ftx_read_sched.sv
@@ -61,30 +61,58 @@
   // send at once, because a bank then has no spare cycle for a read taken out of order.
   logic [1:0][LINKS-1:0] above_last;
   logic [1:0][LINKS-1:0] bank_request;
-  logic [LINKS-1:0][4:0] urgency;
   logic [1:0][LINKS-1:0] bank_grant;
 
   assign bank_request[0] = request & ~next_bank;
   assign bank_request[1] = request & next_bank;
 
   // A cell that starts on a gearbox with no word in hand leaves its link idle until its header, which waits for
-  // its first two reads. Those two reads rank with reads of current cells that hold START_WORDS words, so that
-  // other links' reads with more words in hand do not hold back a start on an idle link.
-  localparam logic [4:0] START_WORDS = 5'd8;
+  // its first two reads. Each of those reads has a due cycle of its own, 5 and 7 cycles after the first cycle in
+  // which the first read was requested, and ranks with reads of current cells by due cycle. A current read due in
+  // the same cycle goes first, and a start read past its due cycle ranks as due now, so that it never displaces a
+  // current read that is due. words_held leaves out the word on the link, so a current read with W words in it is
+  // due W - 3 cycles ahead, and a start read with s cycles left ranks with one of DUE_WORDS + s words.
+  localparam logic [4:0] DUE_WORDS = 5'd3;
+  localparam logic [2:0] FIRST_DUE = 3'd5;
+  localparam logic [2:0] SECOND_DUE = 3'd7;
 
-  logic [LINKS-1:0] idle_start;
-  logic [LINKS-1:0] starting;
+  logic [LINKS-1:0]      idle_start;
+  logic [LINKS-1:0]      first_start;
+  logic [LINKS-1:0]      second_start;
+  logic [LINKS-1:0][2:0] start_age;
+  logic [LINKS-1:0][2:0] start_slack;
+  logic [LINKS-1:0][5:0] urgency;
 
   always_comb begin
     for (int link = 0; link < LINKS; link++) begin
-      starting[link] = (first_read[link] & (words_held[link] == 5'd0)) |
-                       (read_active[link] & ~streaming[link] & idle_start[link]);
+      first_start[link]  = first_read[link] & (words_held[link] == 5'd0);
+      second_start[link] = read_active[link] & ~streaming[link] & idle_start[link];
+      if (second_start[link]) begin
+        start_slack[link] = (start_age[link] >= SECOND_DUE) ? 3'd0 : SECOND_DUE - start_age[link];
+      end else begin
+        start_slack[link] = (start_age[link] >= FIRST_DUE) ? 3'd0 : FIRST_DUE - start_age[link];
+      end
       if (streaming[link]) begin
-        urgency[link] = words_held[link];
-      end else if (starting[link]) begin
-        urgency[link] = START_WORDS;
+        urgency[link] = {words_held[link], 1'b0};
+      end else if (first_start[link] | second_start[link]) begin
+        urgency[link] = {DUE_WORDS + 5'(start_slack[link]), 1'b1};
       end else begin
-        urgency[link] = 5'd31;
+        urgency[link] = 6'h3f;
+      end
+    end
+  end
+
+  // counts from the first start request of a cell until its second start read is granted
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_age <= '0;
+    end else begin
+      for (int link = 0; link < LINKS; link++) begin
+        if (!(first_start[link] || second_start[link])) begin
+          start_age[link] <= '0;
+        end else if (start_age[link] != 3'd7) begin
+          start_age[link] <= start_age[link] + 3'd1;
+        end
       end
     end
   end
@@ -96,7 +124,7 @@
     end else begin
       for (int link = 0; link < LINKS; link++) begin
         if (grant[link]) begin
-          idle_start[link] <= first_read[link] & (words_held[link] == 5'd0) & ~next_final[link];
+          idle_start[link] <= first_start[link] & ~next_final[link];
         end
       end
     end
