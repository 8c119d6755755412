--- a/tests/unit/t2p_back_end_tb.sv
+++ b/tests/unit/t2p_back_end_tb.sv
@@ -225,15 +225,29 @@
   int     round;
   real    lowest [string];
 
-  // Phases that fall short of the bound. Each keeps a floor just under its
-  // lowest figure over four rounds with seed 1, so that a listed phase can't
-  // get worse unseen.
-  localparam int    LISTED_COUNT = 6;
-  localparam string LISTED       [LISTED_COUNT] = '{"five layers, in order", "one layer, out of order",
-                                                   "five layers, out of order", "five layers, desc_ready 90 %",
-                                                   "five layers, after a stall",
-                                                   "one layer, pairs of one, after a stall"};
-  localparam real   LISTED_FLOOR [LISTED_COUNT] = '{0.80, 0.96, 0.90, 0.82, 0.80, 0.98};
+  // One record arrives a cycle, and the drain sends at most one descriptor in
+  // each cycle with desc_ready high, a share p of cycles. A phase of R records,
+  // E of them end-only, is held to min(1, p + (H + E) / R), where H is what the
+  // back end holds ahead of the drain (over 1,000 records), so every phase here
+  // is held to 1.000. The pool phase is the exception, because its window opens
+  // with every buffer full, so a record enters only as another leaves and the
+  // rate shows how the back end recovers, not the merge. Its floor of 0 means no
+  // rate judgement. A phase without a row is held to +min_rate.
+  real phase_floor [string] = '{
+    "one layer, in order"                    : 1.000,
+    "five layers, in order"                  : 1.000,
+    "one layer, out of order"                : 1.000,
+    "five layers, out of order"              : 1.000,
+    "five layers, desc_ready 90 %"           : 1.000,
+    "five layers, after a stall"             : 1.000,
+    "one layer, pairs of one, after a stall" : 1.000,
+    "five layers, chunk pool full"           : 0.000
+  };
+
+  // A phase that misses its floor can be listed here with the lowest rate it
+  // reached, in the form of the table above. It must then stay at or above
+  // that rate and below its floor, so that the list stays true.
+  real known_miss [string];
 
   function automatic void fail(input string text);
     errors++;
@@ -630,34 +644,32 @@
     if (!lowest.exists(name) || rate < lowest[name]) lowest[name] = rate;
   endtask
 
-  // A phase's lowest rate over the rounds is held to the bound unless the
-  // phase is listed. A listed phase must stay above its floor and still fall
-  // short of the bound, so that the list stays true.
+  // A phase's lowest rate over the rounds is held to its floor unless the
+  // phase is a known miss
   task automatic judge();
-    bit  listed;
     real floor;
     foreach (lowest[name]) begin
-      listed = 0;
-      floor  = 0.0;
-      foreach (LISTED[n]) begin
-        if (LISTED[n] == name) begin
-          listed = 1;
-          floor  = LISTED_FLOOR[n];
-        end
-      end
-      $display("LOWEST %s: %.3f records per cycle over %0d rounds", name, lowest[name], rounds);
-      if (listed && lowest[name] >= min_rate) begin
-        fail($sformatf("%s is listed but accepts %.3f records per cycle: take it off the list", name, lowest[name]));
-      end else if (listed && lowest[name] < floor) begin
-        fail($sformatf("%s: %.3f records per cycle, below its listed floor of %.2f", name, lowest[name], floor));
-      end else if (listed) begin
+      floor = phase_floor.exists(name) ? phase_floor[name] : min_rate;
+      $display("LOWEST %s: %.3f records per cycle over %0d rounds, floor %.3f", name, lowest[name], rounds, floor);
+      if (known_miss.exists(name) && lowest[name] >= floor) begin
+        fail($sformatf("%s is listed but accepts %.3f records per cycle, floor %.3f: take it off the list", name,
+                       lowest[name], floor));
+      end else if (known_miss.exists(name) && lowest[name] < known_miss[name]) begin
+        fail($sformatf("%s: %.3f records per cycle, below its listed %.3f", name, lowest[name], known_miss[name]));
+      end else if (known_miss.exists(name)) begin
         misses++;
-        $display("MISS %s: %.3f records per cycle, below %.3f (listed, floor %.2f)", name, lowest[name], min_rate,
-                 floor);
-      end else if (lowest[name] < min_rate) begin
-        fail($sformatf("%s: %.3f records per cycle, below %.3f", name, lowest[name], min_rate));
+        $display("MISS %s: %.3f records per cycle, below its floor of %.3f (listed at %.3f)", name, lowest[name],
+                 floor, known_miss[name]);
+      end else if (lowest[name] < floor) begin
+        fail($sformatf("%s: %.3f records per cycle, below its floor of %.3f", name, lowest[name], floor));
       end
     end
+
+    // a row for a phase that did not run
+    foreach (phase_floor[name])
+      if (!lowest.exists(name)) fail($sformatf("floor given for %s, which did not run", name));
+    foreach (known_miss[name])
+      if (!lowest.exists(name)) fail($sformatf("miss listed for %s, which did not run", name));
   endtask
 
   // ===========================================================================
@@ -712,6 +724,15 @@
       plan_frame(40, 1, 100, 0, 1, 1);
       run_phase("one layer, pairs of one, after a stall", 1, 300, 100, 1);
     end
+
+    // Run the pool phase after the rounds, so that the other phases keep the
+    // plans they had before it was added. Four decoders send at once through a
+    // stall of 2,500 cycles, which leaves the reorder buffer without a free chunk.
+    for (round = 1; round <= rounds; round++) begin
+      clear_plan();
+      plan_frame(24, 5, 80, 70, 0, 1);
+      run_phase("five layers, chunk pool full", 4, 2500, 100, 0);
+    end
     judge();
 
     $display("[unit] %0d records accepted in all, %0d listed misses", accepted_total, misses);
