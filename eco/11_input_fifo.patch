--- a/rtl/pixel_fifo.sv
+++ b/rtl/pixel_fifo.sv
@@ -15,16 +15,16 @@
   input logic beat_ready
 );
 
-  localparam int DEPTH = 16;
+  localparam int DEPTH = 32;
 
-  function automatic logic [4:0] to_gray(input logic [4:0] value);
+  function automatic logic [5:0] to_gray(input logic [5:0] value);
     return value ^ (value >> 1);
   endfunction
 
-  function automatic logic [4:0] from_gray(input logic [4:0] value);
-    logic [4:0] result;
-    result[4] = value[4];
-    for (int i = 3; i >= 0; i--) begin
+  function automatic logic [5:0] from_gray(input logic [5:0] value);
+    logic [5:0] result;
+    result[5] = value[5];
+    for (int i = 4; i >= 0; i--) begin
       result[i] = result[i+1] ^ value[i];
     end
     return result;
@@ -52,12 +52,12 @@
   );
 
   // write side
-  logic [4:0] write_count;
-  logic [4:0] write_gray;
-  logic [4:0] read_gray;
-  logic [4:0] read_gray_seen;
-  logic [4:0] read_count_seen;
-  logic [4:0] write_count_next;
+  logic [5:0] write_count;
+  logic [5:0] write_gray;
+  logic [5:0] read_gray;
+  logic [5:0] read_gray_seen;
+  logic [5:0] read_count_seen;
+  logic [5:0] write_count_next;
   logic core_ready_seen;
   logic ready_reg;
   logic mark_pending;
@@ -67,7 +67,7 @@
   logic clear_done;
   logic clear_done_seen;
 
-  sync_cell #(.WIDTH(5)) u_read_pointer_sync (
+  sync_cell #(.WIDTH(6)) u_read_pointer_sync (
     .clk(pix_clk),
     .rst_n(write_rst_n),
     .d(read_gray),
@@ -90,9 +90,9 @@
 
   assign pix_ready = ready_reg & ~test_mode;
   assign write = pix_valid & pix_ready;
-  assign write_count_next = write_count + {4'd0, write};
+  assign write_count_next = write_count + {5'd0, write};
   assign read_count_seen = from_gray(read_gray_seen);
-  assign full_next = (write_count_next[4] != read_count_seen[4]) && (write_count_next[3:0] == read_count_seen[3:0]);
+  assign full_next = (write_count_next[5] != read_count_seen[5]) && (write_count_next[4:0] == read_count_seen[4:0]);
 
   // a reset of this side asks the read side to clear, and no beat is written until its answer has come and gone
   always_ff @(posedge pix_clk or negedge write_rst_n) begin
@@ -127,7 +127,7 @@
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     clock_gate u_entry_gate (
       .clk(pix_clk),
-      .enable(write && (write_count[3:0] == entry)),
+      .enable(write && (write_count[4:0] == entry)),
       .test_enable(scan_en),
       .gated_clk(entry_clk[entry])
     );
@@ -138,10 +138,10 @@
   end
 
   // read side
-  logic [4:0] read_count;
-  logic [4:0] read_count_next;
-  logic [4:0] write_gray_seen;
-  logic [4:0] write_gray_held;
+  logic [5:0] read_count;
+  logic [5:0] read_count_next;
+  logic [5:0] write_gray_seen;
+  logic [5:0] write_gray_held;
   logic clear_request_seen;
   logic not_empty;
   logic load;
@@ -153,7 +153,7 @@
     .q(clear_request_seen)
   );
 
-  sync_cell #(.WIDTH(5)) u_write_pointer_sync (
+  sync_cell #(.WIDTH(6)) u_write_pointer_sync (
     .clk(core_clk),
     .rst_n(read_rst_n),
     .d(write_gray),
@@ -172,7 +172,7 @@
 
   assign not_empty = (read_gray != write_gray_held);
   assign load = ~clear_request_seen & not_empty & (~beat_valid | beat_ready);
-  assign read_count_next = read_count + {4'd0, load};
+  assign read_count_next = read_count + {5'd0, load};
 
   // a pix reset empties this side at a core edge, so the parser sees a beat either whole or not at all
   always_ff @(posedge core_clk or negedge read_rst_n) begin
@@ -200,7 +200,7 @@
 
   always_ff @(posedge core_clk) begin
     if (load) begin
-      {beat_mark, beat_data} <= storage[read_count[3:0]];
+      {beat_mark, beat_data} <= storage[read_count[4:0]];
     end
   end
 
