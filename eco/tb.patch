--- a/tb/honfleur_drb_model.sv
+++ b/tb/honfleur_drb_model.sv
@@ -901,8 +901,15 @@
     endfunction
 
     static function bit [7:0] requantize(longint sum, bit [15:0] s);
+      longint product;
       longint scaled;
-      scaled = (sum * longint'(s) + 32768) >>> 16;
+      product = sum * longint'(s);
+      scaled = (product + 32768) >>> 16;
+
+      // an exact tie goes to the even neighbour, before saturation
+      if (product[15:0] == 16'h8000 && scaled[0])
+        scaled--;
+
       if (scaled > 127)
         return 8'd127;
       if (scaled < -128)
--- a/tb/honfleur_drb_tb.sv
+++ b/tb/honfleur_drb_tb.sv
@@ -2206,6 +2206,191 @@
     $display("random: %0d actions, %0d captures", actions, model.captures.size());
   endtask
 
+  // requantizer ties
+  int tie_counts[string];
+
+  // each lane of a channel runs through all 16 input values in 16 samples
+  function bit [15:0] tie_channel(bit [23:0] sample, int c);
+    bit [15:0] value;
+    for (int lane = 0; lane < 4; lane++)
+      value[4 * lane +: 4] = 4'(sample + 24'(4 * lane + c));
+    return value;
+  endfunction
+
+  task automatic send_tie_frames(input int count);
+    for (int i = 0; i < count; i++) begin
+      ing_word(header(0, next_sample));
+      for (int w = 0; w < 32; w++)
+        ing_word({tie_channel(next_sample, 2 * w + 1), tie_channel(next_sample, 2 * w)});
+      next_sample = next_sample + 24'd1;
+    end
+    ing_idle(1);
+  endtask
+
+  // the four filter sums of channel c in output step m, from the samples and taps that the model holds
+  function void lane_sums(honfleur_drb_capture cap, int m, int c, output longint sums[4]);
+    bit [15:0] value;
+    bit [1:0] kind;
+    sums = '{0, 0, 0, 0};
+    for (int k = 0; k < 16; k++) begin
+      longint hi;
+      longint hq;
+      longint x[4];
+      if (!model.sample_of(cap, cap.start_of[c] + 24'(m) - 24'(k), c, value, kind))
+        value = 0;
+      hi = longint'(cap.tap_i[c][k]);
+      hq = longint'(cap.tap_q[c][k]);
+      for (int lane = 0; lane < 4; lane++)
+        x[lane] = longint'($signed(value[4 * lane +: 4]));
+      sums[0] += hi * x[0] - hq * x[1];
+      sums[1] += hi * x[1] + hq * x[0];
+      sums[2] += hi * x[2] - hq * x[3];
+      sums[3] += hi * x[3] + hq * x[2];
+    end
+  endfunction
+
+  function void count_tie(string kind);
+    if (tie_counts.exists(kind))
+      tie_counts[kind]++;
+    else
+      tie_counts[kind] = 1;
+  endfunction
+
+  // Sorts the lanes of data words from to to - 1, which the model has checked, and returns the number of exact
+  // ties, where sum x S_c is an odd multiple of 2^15.
+  function int count_ties(honfleur_drb_capture cap, int from, int to);
+    int ties;
+    ties = 0;
+    for (int index = from; index < to; index++)
+      for (int c = 2 * (index % 32); c < 2 * (index % 32) + 2; c++) begin
+        longint sums[4];
+        lane_sums(cap, index / 32, c, sums);
+        foreach (sums[lane]) begin
+          longint product;
+          longint upper;
+          longint halves;
+          product = sums[lane] * longint'(cap.scale[c]);
+          upper = (product + 32768) >>> 16;
+
+          // a result just above a tie that must stay odd
+          if (product[15:0] > 16'h8000 && product[15:0] < 16'h8100 && upper[0] && upper >= -128 && upper <= 127)
+            count_tie("1 to 255 above a tie, odd result");
+          if (product[15:0] == 16'h8100 && upper[0] && upper >= -128 && upper <= 127)
+            count_tie("256 above a tie, odd result");
+          if (product[15:0] != 16'h8000)
+            continue;
+
+          ties++;
+          halves = product >>> 15;
+          if (halves == 253)
+            count_tie("+126.5 to 126");
+          else if (halves == 255)
+            count_tie("+127.5 to 127, saturated");
+          else if (halves == -255)
+            count_tie("-127.5 to -128");
+          else if (halves == -257)
+            count_tie("-128.5 to -128");
+          else if (halves > 255 || halves < -257)
+            count_tie("beyond the saturation edges");
+          else
+            count_tie($sformatf("%s, to the %s neighbour", halves > 0 ? "positive" : "negative",
+                                upper[0] ? "lower" : "upper"));
+          if (cap.scale[c] == 16'h8000)
+            count_tie("at S_c 0x8000");
+          if (cap.scale[c][7:0] != 0)
+            count_tie("at a scale with a nonzero low byte");
+        end
+      end
+    return ties;
+  endfunction
+
+  task automatic run_ties();
+    honfleur_drb_capture during;
+    honfleur_drb_capture after;
+    int taps[16];
+    bit [15:0] old_scales[16];
+    bit [15:0] new_scales[16];
+    bit [15:0] values[64];
+    int arrival;
+    int ties_before;
+    int ties_during;
+    int ties_after;
+    string kinds[$];
+
+    // Channel c takes tap h_0 and its scales from entry c % 16, with the taps negated in channels 16 to 31 and 48 to
+    // 63. Entries 0 to 4 are at 0x8000 and 5 to 9 at odd scales, 10 gives 1.5 x and 2.5 x, 11 is at the reset
+    // scale, 12 to 14 land just above a tie (14 adds h_1 = 255) and 15 has small random taps at 0x8000.
+    taps = '{1, 3, 253, 255, 257, 16384, 16384, 16384, 16384, 16384, 256, 128, 128, 129, 16384, 0};
+    old_scales = '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 1, 5, 253, 255, 257, 16'h0180, 256, 257, 256, 1,
+                   16'h8000};
+    new_scales = '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 3, 7, 255, 257, 253, 16'h0280, 256, 257, 256, 1,
+                   16'h8000};
+
+    start_up();
+    for (int c = 0; c < 64; c++) begin
+      int sign;
+      sign = (c / 16) % 2 ? -1 : 1;
+      ing_word(header(1, {14'b0, 2'd0, 2'b0, 6'(c)}));
+      for (int k = 0; k < 16; k++)
+        if (c % 16 == 15)
+          ing_word({16'(random_range(-1, 1)), 16'(random_range(-1, 1))});
+        else if (k == 0)
+          ing_word({16'(sign * taps[c % 16]), 16'd0});
+        else if (k == 1 && c % 16 == 14)
+          ing_word({16'(sign * 255), 16'd0});
+        else
+          ing_word(0);
+    end
+    ing_idle(1);
+    for (int c = 0; c < 64; c++)
+      values[c] = old_scales[c % 16];
+    send_table(3, values);
+    send_length(16);
+    next_sample = 24'h6A0000;
+    send_tie_frames(40);
+    core_wait(60);
+
+    // the new scales arrive mid-capture, between frames, and wait for its trailer
+    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hC1), "capture during a scale load", during);
+    send_tie_frames(8);
+    while (during.data_seen < 4 * 32 && !during.trailer_seen)
+      @(posedge core_clk);
+    for (int c = 0; c < 64; c++)
+      values[c] = new_scales[c % 16];
+    send_table(3, values);
+    arrival = during.data_seen;
+    if (during.trailer_seen || !model.pending_scale_valid)
+      report_error("bench: the scale table did not arrive during the capture");
+    send_tie_frames(8);
+    wait_capture(during, 20000);
+    capture_status(during, 0, "capture during a scale load");
+
+    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hC2), "capture on the new scales", after);
+    wait_capture(after, 20000);
+    capture_status(after, 0, "capture on the new scales");
+
+    ties_before = count_ties(during, 0, arrival);
+    ties_during = count_ties(during, arrival, during.data_seen);
+    ties_after = count_ties(after, 0, after.data_seen);
+    $display("ties: %0d in the capture during the scale load (%0d after the table arrived at word %0d), %0d after it",
+             ties_before + ties_during, ties_during, arrival, ties_after);
+    if (ties_during == 0 || ties_after == 0)
+      report_error("no tie in the outputs of the capture during the scale load, or of the one after it");
+
+    kinds = '{"positive, to the lower neighbour", "positive, to the upper neighbour",
+              "negative, to the lower neighbour", "negative, to the upper neighbour", "+126.5 to 126",
+              "+127.5 to 127, saturated", "-127.5 to -128", "-128.5 to -128", "beyond the saturation edges",
+              "at S_c 0x8000", "at a scale with a nonzero low byte", "1 to 255 above a tie, odd result",
+              "256 above a tie, odd result"};
+    foreach (kinds[i]) begin
+      int count;
+      count = tie_counts.exists(kinds[i]) ? tie_counts[kinds[i]] : 0;
+      $display("ties: %-36s %0d outputs checked", kinds[i], count);
+      if (count == 0)
+        report_error($sformatf("no output checked for %s", kinds[i]));
+    end
+  endtask
+
   // all three domains back in reset and a new model, as at time zero, before the next test of a run
   task automatic restart_bench();
     while (streaming || trigger_busy || trigger_queue.size() > 0)
@@ -2250,6 +2435,7 @@
       "triggers": run_triggers();
       "resync": run_resync();
       "random": run_random();
+      "ties": run_ties();
       default: report_error($sformatf("unknown test %s", name));
     endcase
     core_wait(100);
