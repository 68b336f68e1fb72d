--- a/tb/dace_spf_tb.sv
+++ b/tb/dace_spf_tb.sv
@@ -81,6 +81,7 @@
   int timeout_us = 0;
   bit figures = 0;
   string stall_figure = "";
+  string goal_figure = "";
   int stall_limit = -1;
   longint stall_base = 0;
   bit monitor_on = 0;
@@ -133,6 +134,8 @@
   longint beats_sent = 0;
   real header_time[$];
   int flush_cycles_max = 0;
+  longint window_stalls = 0;
+  int bounded_flush_max = 0;
   int flushes_timed = 0;
 
   // spot side
@@ -222,6 +225,10 @@
     if (stall_figure != "") begin
       $display("FIGURE %s %0d", stall_figure, link_stalls);
     end
+    if (goal_figure != "") begin
+      $display("FIGURE %s_stall_cycles %0d", goal_figure, window_stalls);
+      $display("FIGURE %s_flush_cycles %0d", goal_figure, bounded_flush_max);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -231,9 +238,16 @@
     $finish;
   endfunction
 
+  // with goals set, the stalls of a window and a flush over its bound go into figures and fail nothing
   function automatic void check_stalls();
-    if (stall_limit >= 0 && link_stalls - stall_base > stall_limit) begin
-      fail($sformatf("%0d link stall cycles where at most %0d are allowed", link_stalls - stall_base, stall_limit));
+    if (stall_limit >= 0) begin
+      window_stalls += link_stalls - stall_base;
+      if (goal_figure != "") begin
+        $display("%0d link stall cycles in a window, goal %0d", link_stalls - stall_base, stall_limit);
+      end
+      else if (link_stalls - stall_base > stall_limit) begin
+        fail($sformatf("%0d link stall cycles where at most %0d are allowed", link_stalls - stall_base, stall_limit));
+      end
     end
     stall_limit = -1;
   endfunction
@@ -528,7 +542,10 @@
         if (flush_bound[flush_head] >= 0) begin
           $display("flush of frame %0d took %0d core cycles, bound %0d", flush_frame[flush_head], cycles,
             flush_bound[flush_head]);
-          if (cycles > flush_bound[flush_head]) begin
+          if (cycles > bounded_flush_max) begin
+            bounded_flush_max = cycles;
+          end
+          if (cycles > flush_bound[flush_head] && goal_figure == "") begin
             fail($sformatf("the flush of frame %0d takes %0d core cycles, more than %0d", flush_frame[flush_head],
               cycles, flush_bound[flush_head]));
           end
@@ -894,6 +911,7 @@
         "timeout_us": fields = $sscanf(line, "%s %d", kind, timeout_us);
         "figures": figures = 1;
         "stall_figure": fields = $sscanf(line, "%s %s", kind, stall_figure);
+        "goals": fields = $sscanf(line, "%s %s", kind, goal_figure);
         "stall_limit": begin
           fields = $sscanf(line, "%s %d", kind, stall_limit);
           stall_base = link_stalls;
