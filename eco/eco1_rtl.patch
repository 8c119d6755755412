ECO 1 on release 1.1: the merge at one record per cycle.

The merge grants a decoder's next write in the cycle its record is taken,
asks for the next chunk in the cycle a chunk's last entry is written, lets an
owner with nothing buffered spill into the reorder buffer while the release
buffer has no room for a bypass, and gives a free bank slot to a decoder
waiting for its next record. The count's zero test reads the count itself, not
the sum, so the chunk request stays as short as in release 1.1. Applied by
make to a copy of rtl/ (patch -p1).

--- a/rtl/t2p_merge.sv
+++ b/rtl/t2p_merge.sv
@@ -318,6 +318,11 @@
   logic [N-1:0]         space_next;
   logic [N-1:0]         bypass_next;
   logic [N-1:0]         write_cand;
+  logic [N-1:0]         idle_cand;
+  logic [N-1:0]         zero_next;
+  logic [N-1:0]         full_after;
+  logic [N-1:0]         spill_next;
+  logic                 bypass_room;
   logic [N-1:0]         write_bank;
   logic [N-1:0]         grant_write;
   logic [N-1:0]         grant_bypass;
@@ -411,14 +416,26 @@
     alloc_chunk = {alloc_bank, free_in_bank[alloc_bank]};
   end
 
-  // chunk requests: one allocation a cycle, the owner may take the last chunk
+  // The release buffer takes a bypass record granted now only with two
+  // entries free. Without that room an owner with nothing buffered spills
+  // into the reorder buffer instead of waiting at its decoder.
+  assign bypass_room = rb_count <= 3'(RB_DEPTH - 2);
+
+  // Chunk requests: one allocation a cycle, the owner may take the last
+  // chunk. A write into the last entry of a chunk asks for the next chunk in
+  // the same cycle, so a decoder that keeps sending is granted every cycle.
   always_comb begin
     for (int d = 0; d < N; d++) begin
       cnt_buf_next[d] = cnt_buf[d] + CNT_BITS'(xfer_write[d]) - CNT_BITS'(push_from[d]);
-      empty_now[d]    = push_from[d] & (cnt_buf_next[d] == '0);
-      need_chunk[d]   = rec_valid[d] & ~xfer[d] & ~push_from[d]
-                      & (~has_chunk[d] | wr_off[d][6])
-                      & ~(is_owner[d] & (cnt_buf[d] == '0))
+
+      // the count reaches zero, read from the count itself rather than from
+      // the sum, because a release always has a record buffered
+      zero_next[d]    = ~xfer_write[d] & ((cnt_buf[d] == '0) | ((cnt_buf[d] == CNT_BITS'(1)) & push_from[d]));
+      empty_now[d]    = push_from[d] & zero_next[d];
+      full_after[d]   = wr_off[d][6] | (xfer_write[d] & (wr_off[d][5:0] == 6'd63));
+      need_chunk[d]   = rec_valid[d] & ~empty_now[d]
+                      & (~has_chunk[d] | full_after[d])
+                      & ~(is_owner[d] & (cnt_buf[d] == '0) & bypass_room)
                       & alloc_any
                       & ((free_count >= 5'd2) | is_owner[d]);
     end
@@ -429,23 +446,37 @@
   always_comb begin
     for (int d = 0; d < N; d++) begin
       alloc_now[d]   = alloc_pick[d];
-      space_next[d]  = alloc_now[d] | (has_chunk[d] & ~wr_off[d][6] & ~empty_now[d]);
+      space_next[d]  = alloc_now[d] | (has_chunk[d] & ~full_after[d] & ~empty_now[d]);
       if (alloc_now[d]) begin
         write_bank[d] = alloc_chunk[3];
       end else begin
         write_bank[d] = tail_c[d][3];
       end
-      bypass_next[d] = own_valid_next & (own_dec_next == 4'(d)) & (cnt_buf_next[d] == '0);
-      write_cand[d]  = rec_valid[d] & ~xfer[d] & space_next[d] & ~bypass_next[d];
+      bypass_next[d] = own_valid_next & (own_dec_next == 4'(d)) & zero_next[d];
+      spill_next[d]  = bypass_next[d] & ~bypass_room;
+
+      // A decoder whose record is taken now is granted again for its next
+      // one, so the grant of a decoder with nothing more to send goes unused.
+      write_cand[d]  = rec_valid[d] & space_next[d] & (~bypass_next[d] | spill_next[d]);
+
+      // a decoder without a record is granted a free bank slot ahead of its
+      // next record, so that record is taken in the cycle it arrives
+      idle_cand[d]   = ~rec_valid[d] & has_chunk[d] & ~wr_off[d][6] & ~empty_now[d] & ~bypass_next[d];
     end
   end
 
   // one writer per bank
   logic [N-1:0] grant_bank [2];
 
+  // decoders with a record first, then those waiting for one
   always_comb begin
-    grant_bank[0] = rr_pick(write_cand & ~write_bank, last_write[0]);
-    grant_bank[1] = rr_pick(write_cand &  write_bank, last_write[1]);
+    for (int b = 0; b < 2; b++) begin
+      if ((write_cand & (b == 1 ? write_bank : ~write_bank)) != '0) begin
+        grant_bank[b] = rr_pick(write_cand & (b == 1 ? write_bank : ~write_bank), last_write[b]);
+      end else begin
+        grant_bank[b] = rr_pick(idle_cand & (b == 1 ? write_bank : ~write_bank), last_write[b]);
+      end
+    end
   end
 
   assign grant_write = grant_bank[0] | grant_bank[1];
@@ -453,7 +484,7 @@
   // bypass slot for the owner of the next cycle
   always_comb begin
     for (int d = 0; d < N; d++) begin
-      grant_bypass[d] = bypass_next[d] & (rb_count <= 3'(RB_DEPTH - 2));
+      grant_bypass[d] = bypass_next[d] & bypass_room;
     end
   end
 
@@ -897,6 +928,19 @@
   a_owner_queued : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !own_valid |-> (bp_rel == bp_wr));
 
+  // a write lands inside its decoder's tail chunk, a list that empties
+  // takes no chunk in the same cycle, and a release has a record buffered
+  for (genvar d = 0; d < N; d++) begin : g_checks
+    a_release_buffered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      push_from[d] |-> (cnt_buf[d] != '0));
+
+    a_write_in_chunk : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      xfer_write[d] |-> (has_chunk[d] & ~wr_off[d][6]));
+
+    a_empty_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      !(alloc_now[d] & empty_now[d]));
+  end
+
   a_last_layer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     last_layer_q == (cur_layer == own_layers - 6'd1));
 
