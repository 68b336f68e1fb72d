diff -ruN a/rtl/dace_spf_pkg.sv b/rtl/dace_spf_pkg.sv
--- a/rtl/dace_spf_pkg.sv	2026-12-21 21:37:56.884898857 +0000
+++ b/rtl/dace_spf_pkg.sv	2026-12-21 21:37:56.887398474 +0000
@@ -111,6 +111,7 @@
     run_t run;
     logic [15:0] frame;
     logic [5:0] span;
+    logic marked;
   } acc_op_t;
 
   // resolver to flush
diff -ruN a/rtl/label_resolver.sv b/rtl/label_resolver.sv
--- a/rtl/label_resolver.sv	2026-12-21 21:37:56.889510711 +0000
+++ b/rtl/label_resolver.sv	2026-12-21 21:37:56.891620067 +0000
@@ -67,7 +67,6 @@
   } step_t;
 
   typedef struct packed {
-    logic marker;
     label_t label;
     logic fresh;
     run_t run;
@@ -223,12 +222,29 @@
   logic offer_take;
   logic taken;
   logic taken_fold;
-  logic [1:0] markers_queued;
-  logic op_pop_marker;
   logic marker_clk;
   logic [15:0] marker_frame;
   logic [5:0] marker_span;
 
+  // pending frame end
+  logic frame_end_pending;
+  logic [1:0] closed_accumulations;
+  logic [FOLD_QUEUE_DEPTH-1:0] fold_valid;
+  logic [FOLD_QUEUE_DEPTH-1:0] fold_closed;
+  logic [FOLD_QUEUE_DEPTH-1:0] closed_next;
+  logic closed_fold_queued;
+  logic [1:0] op_held;
+  logic [1:0] op_entered;
+  logic head_held;
+  logic head_unchecked;
+  logic end_offer;
+  logic acc_offer;
+  logic fold_offer;
+  logic taken_end;
+  logic use_end;
+  logic use_head;
+  logic closed_offer;
+
   logic pw_union;
 
   // gated clocks
@@ -421,7 +437,8 @@
   assign list_ok = !b_config.series_start && prev_complete;
   assign row_end_go = b_valid && b_kind == RS_ROW_END && (row_index >= 9'd255 || n_ready);
   assign frame_start_go = b_valid && b_kind == RS_FRAME_START && (!list_ok || n_ready);
-  assign fd_push = b_valid && b_kind == RS_FRAME_DONE && !fd_sent && op_space && fold_empty;
+  assign fd_push = b_valid && b_kind == RS_FRAME_DONE && !fd_sent && !frame_end_pending
+    && (b_done_info.done_kind == DONE_NEXT || fold_empty);
   assign frame_done_go = b_valid && b_kind == RS_FRAME_DONE && fd_sent && fd_ready;
   assign frame_complete = b_done_info.done_kind == DONE_NEXT && row_index == 9'd256;
   assign b_done = run_done || row_end_go || frame_start_go || frame_done_go;
@@ -668,17 +685,15 @@
   assign fd_info.runs_labeled = runs_labeled;
 
   // accumulator queue
-  // Folds wait in a queue of their own and are offered only while this queue is empty, so an accumulation can
-  // overtake queued folds but a fold never overtakes an earlier accumulation. The frame end enters only behind the
-  // last fold.
+  // Folds wait in a queue of their own and are offered while this queue is empty, so an accumulation can overtake
+  // queued folds but a fold never overtakes an earlier accumulation.
   assign op_space = op_count != 2'd2;
-  assign op_push = write_final || fd_push;
+  assign op_push = write_final;
   assign op_head = op_entry[op_read];
-  assign op_pop = taken && !taken_fold;
+  assign op_pop = taken && !taken_fold && !taken_end;
 
   always_comb begin
     op_next = '0;
-    op_next.marker = fd_push;
     op_next.label = final_label;
     op_next.fresh = start_final && !b_any;
     op_next.run = b_run;
@@ -719,6 +734,33 @@
     end
 
     assign op_entry[k] = entry_q;
+
+    // held test, against record a of each queued fold of the closed frame
+    // The test compares the stored label, so an entry is checked a cycle after it enters and waits for that. A new
+    // label from the pool is never such a record, so that entry goes at once.
+    logic held_match;
+    logic held;
+    logic entered;
+
+    always_comb begin
+      held_match = 1'b0;
+      for (int j = 0; j < FOLD_QUEUE_DEPTH; j++) begin
+        held_match = held_match | (fold_closed[j] && fold_entry[j].keep == entry_q.label);
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        held <= 1'b0;
+        entered <= 1'b0;
+      end else begin
+        held <= held_match && !(op_push && op_write == 1'(k));
+        entered <= op_push && op_write == 1'(k) && b_any;
+      end
+    end
+
+    assign op_held[k] = held;
+    assign op_entered[k] = entered;
   end
 
   // fold queue
@@ -774,37 +816,84 @@
     end
 
     assign fold_entry[k] = entry_q;
+
+    // the folds queued when a frame end is presented belong to the closed frame
+    logic closed;
+
+    assign fold_valid[k] = fold_count == FOLD_COUNT_W'(FOLD_QUEUE_DEPTH) || (fold_read <= fold_write
+      ? FOLD_PTR_W'(k) >= fold_read && FOLD_PTR_W'(k) < fold_write
+      : FOLD_PTR_W'(k) >= fold_read || FOLD_PTR_W'(k) < fold_write);
+
+    always_comb begin
+      closed_next[k] = closed;
+      if (fold_pop && fold_read == FOLD_PTR_W'(k)) begin
+        closed_next[k] = 1'b0;
+      end else if (fd_push) begin
+        closed_next[k] = fold_valid[k];
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        closed <= 1'b0;
+      end else begin
+        closed <= closed_next[k];
+      end
+    end
+
+    assign fold_closed[k] = closed;
   end
 
   // offer to the accumulator
   // A taken operation leaves its queue a cycle after the handshake and is offered, not valid, in that cycle, since
   // the accumulator loads its compute stage from it then.
-  assign op_valid = !taken && (op_count != 2'd0 || (!fold_empty && !fold_hold));
+  // The closed frame's accumulations go first, then the pending frame end once no operation of the closed frame is
+  // queued. The next frame's accumulations overtake the closed frame's folds, except one held by a fold into its
+  // label, which lets the closed folds go ahead of it. The closed folds are the oldest of their queue.
+  assign head_held = op_held[op_read] && !op_entered[op_read];
+  assign head_unchecked = op_entered[op_read] && closed_fold_queued;
+  assign end_offer = frame_end_pending && closed_accumulations == 2'd0 && !closed_fold_queued;
+  assign acc_offer = op_count != 2'd0
+    && (closed_accumulations != 2'd0 || (!end_offer && !head_held && !head_unchecked));
+  assign fold_offer = !fold_empty && !end_offer
+    && (op_count == 2'd0 ? !fold_hold : closed_accumulations == 2'd0 && head_held && closed_fold_queued);
+  assign op_valid = !taken && (acc_offer || end_offer || fold_offer);
   assign offer_take = op_valid && op_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taken <= 1'b0;
       taken_fold <= 1'b0;
+      taken_end <= 1'b0;
     end else begin
       taken <= offer_take;
       if (offer_take) begin
-        taken_fold <= op_count == 2'd0;
+        taken_fold <= !acc_offer && !end_offer;
+        taken_end <= end_offer;
       end
     end
   end
 
-  // Operations ahead of a queued frame end belong to that frame, and the next frame's configuration may already
-  // be in place, so they take the frame number and span kept with the frame end.
-  assign op_pop_marker = op_pop && op_head.marker;
-
+  // The frame end is kept apart from the operation queue until the accumulator has taken it, with the closed
+  // frame's number and span. The next frame's configuration can already be in place, so the closed frame's
+  // operations take the kept values.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      markers_queued <= 2'd0;
-    end else if (fd_push && !op_pop_marker) begin
-      markers_queued <= markers_queued + 2'd1;
-    end else if (op_pop_marker && !fd_push) begin
-      markers_queued <= markers_queued - 2'd1;
+      frame_end_pending <= 1'b0;
+      closed_accumulations <= 2'd0;
+      closed_fold_queued <= 1'b0;
+    end else begin
+      if (fd_push) begin
+        frame_end_pending <= 1'b1;
+      end else if (taken && taken_end) begin
+        frame_end_pending <= 1'b0;
+      end
+      if (fd_push) begin
+        closed_accumulations <= op_count - {1'b0, op_pop};
+      end else if (op_pop && closed_accumulations != 2'd0) begin
+        closed_accumulations <= closed_accumulations - 2'd1;
+      end
+      closed_fold_queued <= closed_next != '0;
     end
   end
 
@@ -820,12 +909,21 @@
     marker_span <= frame_config.span;
   end
 
+  // Operations of the next frame offered while the frame end is pending are marked, so that the accumulator counts
+  // their pieces towards the next frame.
+  assign use_end = taken ? taken_end : end_offer;
+  assign use_head = taken ? !taken_fold && !taken_end : acc_offer;
+  assign closed_offer = use_head ? closed_accumulations != 2'd0 : closed_fold_queued;
+
   always_comb begin
     op_item = '0;
-    op_item.frame = markers_queued != 2'd0 ? marker_frame : frame_config.frame;
-    op_item.span = markers_queued != 2'd0 ? marker_span : frame_config.span;
-    if (taken ? !taken_fold : op_count != 2'd0) begin
-      op_item.kind = op_head.marker ? OP_FRAME_DONE : OP_ACC;
+    op_item.frame = closed_offer ? marker_frame : frame_config.frame;
+    op_item.span = closed_offer ? marker_span : frame_config.span;
+    op_item.marked = frame_end_pending && !closed_offer;
+    if (use_end) begin
+      op_item.kind = OP_FRAME_DONE;
+    end else if (use_head) begin
+      op_item.kind = OP_ACC;
       op_item.label = op_head.label;
       op_item.fresh = op_head.fresh;
       op_item.run = op_head.run;
diff -ruN a/rtl/moment_accumulator.sv b/rtl/moment_accumulator.sv
--- a/rtl/moment_accumulator.sv	2026-12-21 21:37:56.893644162 +0000
+++ b/rtl/moment_accumulator.sv	2026-12-21 21:37:56.895689629 +0000
@@ -75,6 +75,7 @@
   run_t stage_run;
   logic [15:0] stage_frame;
   logic [5:0] stage_span;
+  logic stage_marked;
   logic [31:0] stage_sum_y;
 
   // pipeline flags
@@ -91,7 +92,8 @@
   logic spacing_ok;
 
   // piece room
-  logic [1:0] piece_credits_used;
+  logic [2:0] pieces_held;
+  logic [2:0] places_reserved;
   logic [1:0] pieces_needed;
   logic credit_ok;
 
@@ -113,6 +115,7 @@
   logic second_load;
   logic issue;
   logic pipe_empty;
+  logic queue_empty;
   logic marker_done;
   logic emitter_grant;
   logic [1:0] emitter_wait;
@@ -131,14 +134,15 @@
   end
 
   assign pieces_needed = offer_fold ? 2'd2 : 2'd1;
-  assign credit_ok = {1'b0, piece_credits_used} + {1'b0, pieces_needed} <= 3'd2;
+  assign credit_ok = {1'b0, pieces_held} + {1'b0, places_reserved} + {2'b0, pieces_needed} <= 4'd4;
   assign write_load = acc_compute || fold_rebase;
   assign issue_possible = spacing_ok && credit_ok && !write_load && !second_load;
   assign issue = op_valid && !offer_marker && issue_possible && !emitter_turn;
 
   assign pipe_empty = !(issued || reading || acc_compute || fold_first || fold_merge || fold_rebase || (mem_en && mem_we));
-  assign marker_done = op_valid && offer_marker && pipe_empty && piece_credits_used == 2'd0;
-  assign op_ready = offer_marker ? pipe_empty && piece_credits_used == 2'd0 : issue_possible && !emitter_turn;
+  assign queue_empty = pieces_held == 3'd0 && places_reserved == 3'd0;
+  assign marker_done = op_valid && offer_marker && pipe_empty && queue_empty;
+  assign op_ready = offer_marker ? pipe_empty && queue_empty : issue_possible && !emitter_turn;
 
   assign em_rd_ready = !write_load && !second_load && !issue;
   assign emitter_grant = em_rd_valid && em_rd_ready;
@@ -206,6 +210,7 @@
     stage_run <= op_item.run;
     stage_frame <= op_item.frame;
     stage_span <= op_item.span;
+    stage_marked <= op_item.marked;
   end
 
   // run product
@@ -325,7 +330,7 @@
 
   assign em_rd_data = record_in;
 
-  // fold record b, also the second piece place
+  // fold record b
   record_bits_t hold_b_bits;
   moment_record_t hold_b;
   logic [5:0] hold_b_age;
@@ -489,21 +494,21 @@
   assign write_q = pad(write_bits);
 
   // truncated pieces, a before b
+  // piece_bits takes the record of every merge, and record b of a fold in the cycle after. The registered cut then
+  // moves each piece into the first free place of the queue, so no place is loaded from the merge logic, whose
+  // paths are the longest in the block.
   record_bits_t piece_bits;
-  moment_record_t piece;
-  logic piece_full;
-  logic hold_b_piece;
-  logic piece_first;
-  logic acc_piece;
-  logic take_piece;
-  logic take_hold_b;
-  logic piece_out;
-  logic hold_b_out;
-  logic piece_release;
-
-  assign acc_piece = acc_compute && x_trunc;
-  assign take_piece = (acc_piece && !piece_full) || (fold_merge && x_trunc);
-  assign take_hold_b = fold_first || (acc_piece && piece_full);
+  record_bits_t [3:0] places;
+  logic [1:0] piece_oldest;
+  logic [1:0] write_place;
+  logic merge_cut;
+  logic merge_marked;
+  logic acc_merged;
+  logic b_cut;
+  logic b_moving;
+  logic piece_move;
+  logic [1:0] pieces_cut;
+  logic piece_take;
 
   logic hold_b_clk;
   logic fold_first_clk;
@@ -511,7 +516,7 @@
 
   clock_gate u_hold_b_gate (
     .clk(clk),
-    .enable(take_hold_b),
+    .enable(fold_first),
     .test_enable(test_enable),
     .gated_clk(hold_b_clk)
   );
@@ -525,7 +530,7 @@
 
   clock_gate u_piece_gate (
     .clk(clk),
-    .enable(take_piece),
+    .enable(merge_load || b_cut),
     .test_enable(test_enable),
     .gated_clk(piece_clk)
   );
@@ -541,76 +546,97 @@
   end
 
   always_ff @(posedge piece_clk) begin
-    piece_bits <= strip(record_in);
+    piece_bits <= merge_load ? strip(record_in) : hold_b_bits;
   end
 
   assign hold_b = pad(hold_b_bits);
-  assign piece = pad(piece_bits);
-
-  assign tr_valid = piece_full || hold_b_piece;
-  assign tr_record = (piece_full && (piece_first || !hold_b_piece)) ? piece : hold_b;
-  assign piece_out = tr_ready && piece_full && (piece_first || !hold_b_piece);
-  assign hold_b_out = tr_ready && hold_b_piece && !(piece_full && piece_first);
 
+  // cut results of the last merge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      piece_full <= 1'b0;
-      hold_b_piece <= 1'b0;
-      piece_first <= 1'b0;
+      merge_cut <= 1'b0;
+      merge_marked <= 1'b0;
+      acc_merged <= 1'b0;
+      b_cut <= 1'b0;
+      b_moving <= 1'b0;
     end else begin
-      if (take_piece) begin
-        piece_full <= 1'b1;
-      end else if (piece_out) begin
-        piece_full <= 1'b0;
-      end
-      if (acc_piece && piece_full) begin
-        hold_b_piece <= 1'b1;
-      end else if (fold_merge && hold_b_trunc) begin
-        hold_b_piece <= 1'b1;
-      end else if (hold_b_out) begin
-        hold_b_piece <= 1'b0;
-      end
-      if (take_piece) begin
-        piece_first <= !hold_b_piece || hold_b_out;
-      end else if (acc_piece && piece_full) begin
-        piece_first <= 1'b1;
-      end
+      merge_cut <= merge_load && x_trunc;
+      merge_marked <= stage_marked;
+      acc_merged <= acc_compute;
+      b_cut <= fold_merge && hold_b_trunc;
+      b_moving <= b_cut;
+    end
+  end
+
+  assign pieces_cut = {1'b0, merge_cut} + {1'b0, b_cut};
+  assign piece_move = merge_cut || b_moving;
+  assign write_place = piece_oldest + pieces_held[1:0];
+
+  // piece queue
+  for (genvar k = 0; k < 4; k++) begin : g_place
+    logic place_clk;
+    record_bits_t place_bits;
+
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(piece_move && write_place == 2'(k)),
+      .test_enable(test_enable),
+      .gated_clk(place_clk)
+    );
+
+    always_ff @(posedge place_clk) begin
+      place_bits <= piece_bits;
     end
+
+    assign places[k] = place_bits;
   end
 
-  // Every op reserves room for the pieces it can make when it issues, so a
-  // piece never waits inside the pipeline.
-  assign piece_release = (acc_compute && !x_trunc) || (fold_merge && !x_trunc);
+  assign tr_valid = pieces_held != 3'd0;
+  assign tr_record = pad(places[piece_oldest]);
+  assign piece_take = tr_valid && tr_ready;
 
+  // Every op reserves a place for each piece it can cut when it issues, so a piece never waits inside the
+  // pipeline. A place is given back a cycle after the merge when it stays empty, and taken up when its piece
+  // moves in, for record b of a fold one cycle later.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      piece_credits_used <= 2'd0;
+      pieces_held <= 3'd0;
+      piece_oldest <= 2'd0;
+      places_reserved <= 3'd0;
     end else begin
-      piece_credits_used <= piece_credits_used + (issue ? pieces_needed : 2'd0) - {1'b0, piece_release}
-        - {1'b0, fold_merge && !hold_b_trunc} - {1'b0, piece_out} - {1'b0, hold_b_out};
+      pieces_held <= pieces_held + {2'd0, piece_move} - {2'd0, piece_take};
+      if (piece_take) begin
+        piece_oldest <= piece_oldest + 2'd1;
+      end
+      places_reserved <= places_reserved + (issue ? {1'b0, pieces_needed} : 3'd0) - {2'd0, acc_merged}
+        - {2'd0, fold_rebase} - {2'd0, fold_rebase && !b_cut} - {2'd0, b_moving};
     end
   end
 
   // frame done answer
+  // The pieces of ops marked as the next frame's, which started while the frame end waited, count towards the
+  // next frame.
   logic [15:0] piece_count;
-  logic piece_made;
+  logic [15:0] next_piece_count;
 
-  assign piece_made = acc_piece || (fold_merge && x_trunc) || (fold_merge && hold_b_trunc);
+  function automatic logic [15:0] add_pieces(input logic [15:0] count, input logic [1:0] pieces);
+    return {1'b0, count} + 17'(pieces) > 17'h0FFFF ? 16'hFFFF : count + 16'(pieces);
+  endfunction
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       acc_done_valid <= 1'b0;
       piece_count <= '0;
+      next_piece_count <= '0;
     end else begin
       acc_done_valid <= marker_done;
       if (acc_done_valid) begin
-        piece_count <= '0;
-      end else if (piece_made) begin
-        if (fold_merge && x_trunc && hold_b_trunc) begin
-          piece_count <= piece_count >= 16'hFFFE ? 16'hFFFF : piece_count + 16'd2;
-        end else if (piece_count != '1) begin
-          piece_count <= piece_count + 16'd1;
-        end
+        piece_count <= next_piece_count;
+        next_piece_count <= '0;
+      end else if (merge_marked) begin
+        next_piece_count <= add_pieces(next_piece_count, pieces_cut);
+      end else begin
+        piece_count <= add_pieces(piece_count, pieces_cut);
       end
     end
   end
diff -ruN a/rtl/spot_flush.sv b/rtl/spot_flush.sv
--- a/rtl/spot_flush.sv	2026-12-21 21:37:56.897696302 +0000
+++ b/rtl/spot_flush.sv	2026-12-21 21:37:56.899728703 +0000
@@ -205,8 +205,10 @@
   logic [1:0] held_frees;
   logic room;
 
+  // Emitted roots are roots that the closed frame did not touch, which no queued operation writes, so reads start
+  // at once. At a series end every open root is emitted, and the reads wait for the accumulator's report.
   assign room = {1'b0, queue_used} + {1'b0, reads_out} < 3'd2;
-  assign em_rd_valid = label_full && done_seen && room && !tr_valid && held_frees != 2'd2;
+  assign em_rd_valid = label_full && (done_seen || !series_end) && room && !tr_valid && held_frees != 2'd2;
   assign em_rd_label = label_q;
   assign read_grant = em_rd_valid && em_rd_ready;
 
