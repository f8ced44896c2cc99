diff -ruN a/model/lps_model.py b/model/lps_model.py
--- a/model/lps_model.py
+++ b/model/lps_model.py
@@ -667,9 +667,10 @@
     return beats
 
 
-def seed_header(channel, rung, ctu_x, ctu_y, candidate, cost, first, last, frame):
+def seed_header(channel, rung, ctu_x, ctu_y, candidate, cost, first, last, frame, row_last):
     return (channel | (rung << 3) | (ctu_x << 6) | (ctu_y << 12) | (candidate << 18)
-            | ((cost & 0xFFFFFFFF) << 20) | (int(first) << 52) | (int(last) << 53) | (frame << 54))
+            | ((cost & 0xFFFFFFFF) << 20) | (int(first) << 52) | (int(last) << 53) | (frame << 54)
+            | (int(row_last) << 58))
 
 
 # FRAME
@@ -741,7 +742,7 @@
             trees[(r, c, j)] = candidates[choice]
 
             header = seed_header(self.channel, r, c, j, choice, costs[choice], index == 0,
-                                 index == self.total_ctus - 1, self.number)
+                                 index == self.total_ctus - 1, self.number, c == g.cols[r] - 1)
             beats.append((1, header))
             beats.append((0, tree_word(candidates[choice])))
             records = scaled_vectors(g, r, c, j, self.top_units)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -253,7 +253,8 @@
         assert header & 7 == 3 and (header >> 3) & 7 == r
         assert (header >> 6) & 63 == c and (header >> 12) & 63 == j
         assert (header >> 52) & 1 == (index == 0) and (header >> 53) & 1 == (index == len(ctus) - 1)
-        assert (header >> 54) & 15 == 5 and header >> 58 == 0
+        assert (header >> 54) & 15 == 5 and (header >> 58) & 1 == (c == g.cols[r] - 1)
+        assert header >> 59 == 0
         tree = m.word_tree(beats[10 * index + 1][1])
         assert m.is_legal(tree)
         for w in range(8):
diff -ruN a/rtl/lps_seed_out.sv b/rtl/lps_seed_out.sv
--- a/rtl/lps_seed_out.sv
+++ b/rtl/lps_seed_out.sv
@@ -268,7 +268,7 @@
   logic         data_clk;
   logic         load_data;
 
-  assign header = {70'd0, frame_number, head_last, head_first, head_cost, head_candidate,
+  assign header = {69'd0, head_row_end, frame_number, head_last, head_first, head_cost, head_candidate,
                    head_y, head_x, head_rung + 3'd1, frame_channel};
   assign keep_low = head_column_mask[{word[0], 1'b0}] & head_row_mask[word[2:1]];
   assign keep_high = head_column_mask[{word[0], 1'b1}] & head_row_mask[word[2:1]];
diff -ruN a/tb/lps_tb.sv b/tb/lps_tb.sv
--- a/tb/lps_tb.sv
+++ b/tb/lps_tb.sv
@@ -18,6 +18,7 @@
   localparam int IDLE_SETTLE = 200;
   localparam int IDLE_CYCLES = 3000;
   localparam int DRAIN_CYCLES = 300;
+  localparam int ROW_END_SETTLE = 100;          // cycles from a CTU's last sample beat to its result
 
   // PORTS
   logic         clk_core = 1'b0;
@@ -182,7 +183,7 @@
 
   // RESETS AND SAMPLE FAULTS
   typedef enum int {FATE_COMPLETE, FATE_REJECT, FATE_ERROR, FATE_RESET} fate_t;
-  typedef enum int {CUT_SAMPLES, CUT_SEED, CUT_DECISION, CUT_HELD_FIRST} cut_t;
+  typedef enum int {CUT_SAMPLES, CUT_SEED, CUT_DECISION, CUT_HELD_FIRST, CUT_ROW_END} cut_t;
 
   int    plan_count = 0;
   int    plan_start [PLAN_MAX];                  // decision beat of the cut frame's start
@@ -579,23 +580,24 @@
     plan_frames();
 
     // Reset run: from a random start the frame completes once, is cut in
-    // mid-CTU, in mid-packet at the seed output and in mid-packet at the
-    // decision input, and then completes again.
+    // mid-CTU, in mid-packet at the seed output, in mid-packet at the
+    // decision input and at the edge that loads a row-end header, and then
+    // completes again.
     frame_start = 0;
     while (frame_start < dec_count && !(dec_mem[frame_start][128] && dec_mem[frame_start][127:124] == TYPE_FRAME)) begin
       frame_start++;
     end
     if (test == "reset") begin
       random_start = 1'b1;
-      pass_count = 5;
+      pass_count = 6;
       complete_passes = 2;
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < 4; k++) begin
         plan_start[k] = (k + 1) * dec_count + frame_start;
         plan_end[k] = (k + 2) * dec_count;
         plan_line[k] = (k + 1) * frame_count;
-        plan_cut[k] = cut_t'(k);
+        plan_cut[k] = k < 3 ? cut_t'(k) : CUT_ROW_END;
       end
-      plan_count = 3;
+      plan_count = 4;
     end
 
     // Misplaced run: a smp_first in mid-CTU in the first pass, a first beat
@@ -653,6 +655,12 @@
   int           cut_base = -1;
   int           cut_offset = 0;
 
+  // reset at a row-end header
+  longint       row_end_samples = -1;            // cycle by which the next CTU's samples were in
+  longint       row_end_reset = -1;              // cycle that drives rst_n low
+  logic [127:0] row_end_header = '0;
+  bit           row_end_landed = 1'b0;
+
   // port history
   logic         rst_at_1 = 1'b0;                 // rst_n at the previous edge
   logic         rst_at_2 = 1'b0;                 // and at the one before
@@ -788,6 +796,7 @@
       CUT_DECISION: return dec_index == plan_start[p] + 1 + TOP_CTU_BEATS + 4 || dec_index == plan_end[p];
       CUT_HELD_FIRST: return (in_line && smp_offer && offer_cycles >= 3) || line_index > plan_line[p]
                              || (in_line && line_beat > 0);
+      CUT_ROW_END: return cycle == row_end_reset || (line_index > plan_line[p] && dec_index == plan_end[p]);
       default: return 1'b0;
     endcase
   endfunction
@@ -942,6 +951,20 @@
         end
       end
 
+      // ROW-END HEADER IN RESET
+      // seed_valid clears from the pin at the first edge of the reset, while
+      // the output register still loads the header.
+      if (row_end_reset >= 0 && cycle == row_end_reset + 1) begin
+        if ({seen_seed_data[127:59], seen_seed_data[57:0]} != {row_end_header[127:59], row_end_header[57:0]}) begin
+          fail($sformatf("the row-end cut did not reset the block at the edge that loads header %032h", row_end_header));
+        end else if (seen_seed_data[58] != row_end_header[58]) begin
+          fail($sformatf("row_last is %0d in the header loaded at the first edge of the reset", seen_seed_data[58]));
+        end else begin
+          row_end_landed = 1'b1;
+          if (verbose) $display("%0d: row-end header %032h loaded at the first edge of the reset", cycle, seen_seed_data);
+        end
+      end
+
       // DECISION SOURCE
       if (setup_cycles > 0) begin
         dec_valid = chance(50);
@@ -996,6 +1019,28 @@
 
       // SEED RECEIVER
       seed_ready = setup_cycles > 0 ? chance(50) : chance(ready_percent);
+
+      // The last beat of the packet ahead of a row-end header is held until
+      // that CTU has been evaluated. Its header then loads at the second edge
+      // after the beat goes, and the row-end cut resets the block at that edge.
+      if (checking && row_end_reset < 0 && plan_index < plan_count && plan_cut[plan_index] == CUT_ROW_END
+          && dec_index > plan_start[plan_index] && seen_seed_valid && packet_fill == PACKET_BEATS - 1
+          && packet_equals(next_packet, PACKET_BEATS - 1)
+          && !expected_beat(next_packet + 1, 0)[52] && expected_beat(next_packet + 1, 0)[58]) begin
+        int ctu;
+        ctu = next_packet + 1 - frame_first_packet;
+        seed_ready = 1'b0;
+        if (row_end_samples < 0 && (line_index > plan_line[plan_index]
+            || (line_index == plan_line[plan_index] && line_beat >= (ctu + 1) * CTU_BEATS))) begin
+          row_end_samples = cycle;
+        end
+        if (row_end_samples >= 0 && cycle >= row_end_samples + ROW_END_SETTLE) begin
+          seed_ready = 1'b1;
+          row_end_reset = cycle + 2;
+          row_end_header = expected_beat(next_packet + 1, 0);
+        end
+      end
+
       rst_n = rst_now;
 
       // TRANSFERS AT THE NEXT EDGE
@@ -1158,6 +1203,7 @@
     if (packet_fill != 0) fail($sformatf("seed packet left at %0d beats", packet_fill));
     if (pending != 0) fail($sformatf("%0d packets of a frame that was never cut", pending));
     if (level_queue.size() > 0) fail($sformatf("dec_error never became %0d", level_queue[0]));
+    if (test == "reset" && !row_end_landed) fail("no reset landed on the edge that loads a row-end header");
     if (test == "workload") begin
       longint mean;
       real    ratio;
diff -ruN a/tb/unit/lps_seed_out_tb.sv b/tb/unit/lps_seed_out_tb.sv
--- a/tb/unit/lps_seed_out_tb.sv
+++ b/tb/unit/lps_seed_out_tb.sv
@@ -133,6 +133,7 @@
         want[52] = p.first;
         want[53] = p.last;
         want[57:54] = frame_number;
+        want[58] = p.row_end;
       end else if (beat == 1) begin
         want = tree_memory[p.tree_addr];
       end else begin
