--- a/tb/dace_spf_tb.sv
+++ b/tb/dace_spf_tb.sv
@@ -125,6 +125,18 @@
   bit piece_used[$];
   int flush_head = 0;
   int piece_head = 0;
+
+  // stretches of records that can take one of several forms, which differ in their flushes
+  int flush_choice[$];
+  int flush_form[$];
+  int choice_first[$];
+  int choice_end[$];
+  int choice_forms[$];
+  int choice_first_form[$];
+  int form_first[$];
+  int form_end[$];
+  int choice_seen = -1;
+  int choice_errors = 0;
   int dropped_flush = -1;
 
   // link figures
@@ -320,7 +332,9 @@
     int bound;
     int group;
     int ahead_of;
+    int choice;
     logic [63:0] w[4];
+    choice = -1;
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail({"cannot read ", path});
@@ -332,6 +346,41 @@
       if (fields < 1 || kind == "#" || kind == "end") begin
         continue;
       end
+      if (kind == "choice") begin
+        if (choice >= 0) begin
+          fail({"choice inside a choice in ", path});
+        end
+        choice = choice_first.size();
+        choice_first.push_back(flush_spots.size());
+        choice_end.push_back(-1);
+        choice_forms.push_back(0);
+        choice_first_form.push_back(form_first.size());
+        continue;
+      end
+      if (kind == "form" || kind == "endchoice") begin
+        if (choice < 0) begin
+          fail({kind, " outside a choice in ", path});
+          continue;
+        end
+        if (choice_forms[choice] > 0) begin
+          form_end.push_back(flush_spots.size());
+          if (form_end[form_end.size() - 1] == form_first[form_first.size() - 1]) begin
+            fail($sformatf("form %0d of choice %0d holds no flush", choice_forms[choice], choice));
+          end
+        end
+        if (kind == "form") begin
+          form_first.push_back(flush_spots.size());
+          choice_forms[choice]++;
+        end
+        else begin
+          choice_end[choice] = flush_spots.size();
+          if (choice_forms[choice] == 0) begin
+            fail($sformatf("choice %0d holds no form", choice));
+          end
+          choice = -1;
+        end
+        continue;
+      end
       if (kind == "flush") begin
         fields = $sscanf(line, "%s %d %d %d %d %d %d", kind, spots, lose, void_flag, timed, frame, bound);
         if (fields < 7) begin
@@ -340,6 +389,12 @@
         else if (timed == 0) begin
           fail($sformatf("the flush of frame %0d has a bound but is not timed", frame));
         end
+        // the forms of a choice differ in their number of flushes, so no header of theirs can be timed
+        if (choice >= 0 && (timed != 0 || void_flag != 0 || choice_forms[choice] == 0)) begin
+          fail($sformatf("the flush of frame %0d in choice %0d is timed, void or outside a form", frame, choice));
+        end
+        flush_choice.push_back(choice);
+        flush_form.push_back(choice >= 0 ? form_first.size() - 1 : -1);
         flush_spots.push_back(spots);
         flush_lose.push_back(lose);
         flush_void.push_back(void_flag != 0);
@@ -377,6 +432,9 @@
       end
     end
     $fclose(fd);
+    if (choice >= 0) begin
+      fail({"choice not closed in ", path});
+    end
     flush_count = flush_spots.size();
     piece_count = piece_before.size();
     if (flush_count == 0) begin
@@ -431,11 +489,59 @@
     return candidates > 0;
   endfunction
 
+  // a choice is open from its start until a trailer picks a form
+  function automatic bit choice_open();
+    return flush_head < flush_count && flush_choice[flush_head] >= 0
+      && flush_head == choice_first[flush_choice[flush_head]];
+  endfunction
+
+  // errors from the first record of a choice on count against the form it takes
+  function automatic void note_choice();
+    if (choice_seen != flush_choice[flush_head]) begin
+      choice_seen = flush_choice[flush_head];
+      choice_errors = errors;
+    end
+  endfunction
+
+  // until then a spot is taken by the first flush of every form that expects it
+  function automatic bit take_open_spot(input logic [63:0] words[4]);
+    int choice;
+    bit found;
+    choice = flush_choice[flush_head];
+    found = 0;
+    for (int form = choice_first_form[choice]; form < choice_first_form[choice] + choice_forms[choice]; form++) begin
+      if (take_spot(form_first[form], words, 4)) begin
+        found = 1;
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic bit trailer_listed(input int flush, input logic [63:0] words[4]);
+    int first;
+    for (int j = 0; j < trailer_count[flush]; j++) begin
+      first = trailer_first[flush] + 4 * j;
+      if (words[0] === trailer_word[first] && words[1] === trailer_word[first + 1]
+          && words[2] === trailer_word[first + 2] && words[3] === trailer_word[first + 3]) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   function automatic void check_spot(input logic [63:0] words[4]);
     if (flush_head >= flush_count) begin
       fail({"spot record after the last expected trailer: ", words_text(words[0], words[1], words[2], words[3])});
       return;
     end
+    if (choice_open()) begin
+      note_choice();
+      if (!take_open_spot(words)) begin
+        fail($sformatf("spot record not expected in the first flush of any form of the choice of frame %0d: %s",
+          flush_frame[flush_head], words_text(words[0], words[1], words[2], words[3])));
+      end
+      return;
+    end
     if (!take_spot(flush_head, words, 4)) begin
       fail($sformatf("spot record not expected in the flush of frame %0d: %s", flush_frame[flush_head],
         words_text(words[0], words[1], words[2], words[3])));
@@ -504,10 +610,47 @@
     int cycles;
     int first;
     bit matched;
+    int choice;
+    int form;
+    string remark;
     if (flush_head >= flush_count) begin
       fail({"trailer not expected: ", words_text(words[0], words[1], words[2], words[3])});
       return;
     end
+
+    // A trailer of another frame than the one that the chosen form waits for ends the form there, and is checked
+    // against what follows the choice. A flush that never comes would otherwise hold every later record back.
+    choice = flush_choice[flush_head];
+    if (choice >= 0 && !choice_open() && words[0][61:46] != flush_frame[flush_head]) begin
+      form = flush_form[flush_head];
+      fail($sformatf("choice of frame %0d: form %0d of %0d ends without the trailer of frame %0d",
+        flush_frame[choice_first[choice]], form - choice_first_form[choice] + 1, choice_forms[choice],
+        flush_frame[flush_head]));
+      flush_head = choice_end[choice];
+      if (flush_head >= flush_count) begin
+        fail({"trailer not expected: ", words_text(words[0], words[1], words[2], words[3])});
+        return;
+      end
+      choice = flush_choice[flush_head];
+    end
+
+    // the first trailer of a choice picks the form whose first flush lists it
+    if (choice_open()) begin
+      note_choice();
+      form = -1;
+      for (int j = choice_first_form[choice]; j < choice_first_form[choice] + choice_forms[choice]; j++) begin
+        if (form < 0 && trailer_listed(form_first[j], words)) begin
+          form = j;
+        end
+      end
+      if (form < 0) begin
+        fail($sformatf("choice of frame %0d: the trailer fits the first flush of none of its %0d forms: %s",
+          flush_frame[flush_head], choice_forms[choice], words_text(words[0], words[1], words[2], words[3])));
+        flush_head = choice_end[choice];
+        return;
+      end
+      flush_head = form_first[form];
+    end
     // a scene whose outcome depends on the phase of a reset lists every allowed trailer
     matched = 0;
     for (int j = 0; j < trailer_count[flush_head]; j++) begin
@@ -574,6 +717,16 @@
     end
     check_pieces_due();
     flush_head++;
+    if (choice >= 0 && flush_head == form_end[flush_form[flush_head - 1]]) begin
+      form = flush_form[flush_head - 1];
+      remark = "";
+      if (errors > choice_errors) begin
+        remark = ", with errors";
+      end
+      $display("choice of frame %0d takes form %0d of %0d%s", flush_frame[choice_first[choice]],
+        form - choice_first_form[choice] + 1, choice_forms[choice], remark);
+      flush_head = choice_end[choice];
+    end
   endfunction
 
   function automatic int real_words(input logic [63:0] words[4]);
