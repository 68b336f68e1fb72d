--- a/rtl/stream_parser.sv
+++ b/rtl/stream_parser.sv
@@ -41,6 +41,7 @@
   logic [5:0] col;
   logic series_start;
   logic mark_handled;
+  logic start_pending;
   logic [15:0] hunt_count;
   logic [15:0] shadow_threshold;
   logic [19:0] shadow_min_size;
@@ -50,9 +51,11 @@
   logic frame_open_next;
   logic series_start_next;
   logic mark_handled_next;
+  logic start_pending_next;
   logic count_discard;
   logic clear_hunt;
   logic start_frame;
+  logic take_number;
   logic take_config;
   logic advance_pixel;
   logic emit;
@@ -68,16 +71,35 @@
     frame_open_next = frame_open;
     series_start_next = series_start;
     mark_handled_next = mark_handled;
+    start_pending_next = start_pending;
     count_discard = 1'b0;
     clear_hunt = 1'b0;
     start_frame = 1'b0;
+    take_number = 1'b0;
     take_config = 1'b0;
     advance_pixel = 1'b0;
     consume = 1'b0;
     emit = 1'b0;
     item = '0;
 
-    if (beat_valid && output_free) begin
+    if (start_pending) begin
+      // the frame whose header closed the held frame starts from the number taken with it; no beat is read, so a
+      // fifo reset in between cannot withdraw the header from a frame already closed as continuing
+      if (output_free) begin
+        emit = 1'b1;
+        item.kind = PS_FRAME_START;
+        item.config_info.frame = frame_number;
+        item.config_info.threshold = shadow_threshold;
+        item.config_info.min_size = shadow_min_size;
+        item.config_info.span = shadow_span;
+        item.config_info.series_start = series_start;
+        start_frame = 1'b1;
+        frame_open_next = 1'b1;
+        series_start_next = 1'b0;
+        start_pending_next = 1'b0;
+        state_next = FRAME;
+      end
+    end else if (beat_valid && output_free) begin
       if (beat_mark && !mark_handled) begin
         // a marked beat follows a fifo reset. what is open is closed and the beat is read again while hunting
         state_next = HUNT;
@@ -115,7 +137,8 @@
 
           default: begin
             if (frame_header && frame_open) begin
-              // frame done first, the header is read again in the next cycle
+              // frame done first, its end kind decided by the header that is taken with it; the next frame starts
+              // in the next cycle
               emit = 1'b1;
               item.kind = PS_FRAME_DONE;
               item.config_info.frame = frame_number;
@@ -126,6 +149,9 @@
               if (next_kind != DONE_NEXT) begin
                 series_start_next = 1'b1;
               end
+              take_number = 1'b1;
+              start_pending_next = 1'b1;
+              consume = 1'b1;
             end else if (frame_header) begin
               emit = 1'b1;
               item.kind = PS_FRAME_START;
@@ -135,6 +161,7 @@
               item.config_info.span = shadow_span;
               item.config_info.series_start = series_start;
               start_frame = 1'b1;
+              take_number = 1'b1;
               frame_open_next = 1'b1;
               series_start_next = 1'b0;
               consume = 1'b1;
@@ -179,6 +206,7 @@
       col <= '0;
       series_start <= 1'b1;
       mark_handled <= 1'b0;
+      start_pending <= 1'b0;
       hunt_count <= '0;
       shadow_threshold <= RESET_THRESHOLD;
       shadow_min_size <= RESET_MIN_SIZE;
@@ -188,6 +216,7 @@
       frame_open <= frame_open_next;
       series_start <= series_start_next;
       mark_handled <= mark_handled_next;
+      start_pending <= start_pending_next;
 
       // hunt count saturates and restarts with each frame done
       if (clear_hunt) begin
@@ -196,8 +225,11 @@
         hunt_count <= hunt_count + 16'd1;
       end
 
-      if (start_frame) begin
+      if (take_number) begin
         frame_number <= beat_data[15:0];
+      end
+
+      if (start_frame) begin
         row <= '0;
         col <= '0;
       end else if (advance_pixel) begin
