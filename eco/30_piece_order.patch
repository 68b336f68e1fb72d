--- a/tb/dace_spf_tb.sv
+++ b/tb/dace_spf_tb.sv
@@ -120,7 +120,6 @@
   logic [63:0] spot_word[$];
   bit spot_used[$];
   int piece_count = 0;
-  int piece_group[$];
   int piece_before[$];
   logic [63:0] piece_word[$];
   bit piece_used[$];
@@ -367,7 +366,6 @@
       end
       else if (kind == "piece") begin
         fields = $sscanf(line, "%s %d %d %h %h %h %h", kind, group, ahead_of, w[0], w[1], w[2], w[3]);
-        piece_group.push_back(group);
         piece_before.push_back(ahead_of);
         for (int k = 0; k < 4; k++) begin
           piece_word.push_back(w[k]);
@@ -380,7 +378,7 @@
     end
     $fclose(fd);
     flush_count = flush_spots.size();
-    piece_count = piece_group.size();
+    piece_count = piece_before.size();
     if (flush_count == 0) begin
       fail({"no flush expected in ", path});
     end
@@ -444,41 +442,63 @@
     end
   endfunction
 
+  // a piece cut in frame g comes after the trailer of frame g - 2 and before that of frame g, in any order
+  function automatic bit piece_open(input int index);
+    return flush_head >= piece_before[index] - 1 && flush_head <= piece_before[index];
+  endfunction
+
+  function automatic bit piece_matches(input int index, input logic [63:0] words[4]);
+    for (int k = 0; k < 4; k++) begin
+      if (piece_word[4 * index + k] !== words[k]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Where equal words are expected in two windows, the open one that closes first takes the piece. A piece
+  // outside every window of its words is taken by the first of them and fails once.
   function automatic void check_piece(input logic [63:0] words[4]);
-    int group;
-    bit found;
-    if (piece_head >= piece_count) begin
-      fail({"truncated piece not expected: ", words_text(words[0], words[1], words[2], words[3])});
-      return;
+    int found;
+    int stray;
+    found = -1;
+    stray = -1;
+    for (int j = piece_head; j < piece_count; j++) begin
+      if (!piece_used[j] && piece_matches(j, words)) begin
+        if (!piece_open(j)) begin
+          stray = stray < 0 ? j : stray;
+        end
+        else if (found < 0 || piece_before[j] < piece_before[found]) begin
+          found = j;
+        end
+      end
     end
-    // a piece cut in frame g comes after the trailer of frame g - 2 and before that of frame g
-    if (flush_head < piece_before[piece_head] - 1 || flush_head > piece_before[piece_head]) begin
-      fail($sformatf("truncated piece %0d arrives after %0d trailers, want %0d or %0d", piece_head, flush_head,
-        piece_before[piece_head] - 1, piece_before[piece_head]));
-    end
-    group = piece_group[piece_head];
-    found = 0;
-    for (int j = piece_head; j < piece_count && piece_group[j] == group; j++) begin
-      if (!piece_used[j] && piece_word[4 * j] === words[0] && piece_word[4 * j + 1] === words[1]
-          && piece_word[4 * j + 2] === words[2] && piece_word[4 * j + 3] === words[3]) begin
-        piece_used[j] = 1'b1;
-        found = 1;
-        break;
-      end
-    end
-    if (!found) begin
-      fail($sformatf("truncated piece %0d differs: got %s, want %s", piece_head,
-        words_text(words[0], words[1], words[2], words[3]),
-        words_text(piece_word[4 * piece_head], piece_word[4 * piece_head + 1], piece_word[4 * piece_head + 2],
-          piece_word[4 * piece_head + 3])));
-      piece_head++;
+    if (found < 0 && stray < 0) begin
+      fail($sformatf("truncated piece not expected after %0d trailers: %s", flush_head,
+        words_text(words[0], words[1], words[2], words[3])));
       return;
     end
+    if (found < 0) begin
+      found = stray;
+      fail($sformatf("truncated piece %0d arrives after %0d trailers, want %0d or %0d", found, flush_head,
+        piece_before[found] - 1, piece_before[found]));
+    end
+    piece_used[found] = 1'b1;
     while (piece_head < piece_count && piece_used[piece_head]) begin
       piece_head++;
     end
   endfunction
 
+  // a piece not yet taken when the trailer that closes its window arrives is missing, and the run still waits for it
+  function automatic void check_pieces_due();
+    for (int j = piece_head; j < piece_count; j++) begin
+      if (!piece_used[j] && piece_before[j] == flush_head) begin
+        fail($sformatf("truncated piece %0d missing before the trailer of frame %0d: %s", j, flush_frame[flush_head],
+          words_text(piece_word[4 * j], piece_word[4 * j + 1], piece_word[4 * j + 2], piece_word[4 * j + 3])));
+      end
+    end
+  endfunction
+
   function automatic void check_trailer(input logic [63:0] words[4], input real at);
     int missing;
     int cycles;
@@ -552,6 +572,7 @@
         end
       end
     end
+    check_pieces_due();
     flush_head++;
   endfunction
 
