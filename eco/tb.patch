--- a/tb/honfleur_drb_model.sv
+++ b/tb/honfleur_drb_model.sv
@@ -910,10 +910,11 @@
       if (product[15:0] == 16'h8000 && scaled[0])
         scaled--;
 
+      // symmetric clip, so -128 (0x80) never leaves the block
       if (scaled > 127)
         return 8'd127;
-      if (scaled < -128)
-        return 8'h80;
+      if (scaled < -127)
+        return 8'h81;
       return 8'(scaled);
     endfunction
 
--- a/tb/honfleur_drb_tb.sv
+++ b/tb/honfleur_drb_tb.sv
@@ -2391,6 +2391,182 @@
     end
   endtask
 
+  // requantizer clip
+  string clip_classes[11];
+  int clip_counts[2][11];
+  longint clip_lowest[2];
+  longint clip_highest[2];
+
+  // entries 10 and 11 read constant samples under their full-scale taps, the others the pattern of the ties
+  function bit [15:0] clip_channel(bit [23:0] sample, int c);
+    if (c % 16 == 10 || c % 16 == 11)
+      return 16'h7788;
+    return tie_channel(sample, c);
+  endfunction
+
+  task automatic send_clip_frames(input int count);
+    for (int i = 0; i < count; i++) begin
+      ing_word(header(0, next_sample));
+      for (int w = 0; w < 32; w++)
+        ing_word({clip_channel(next_sample, 2 * w + 1), clip_channel(next_sample, 2 * w)});
+      next_sample = next_sample + 24'd1;
+    end
+    ing_idle(1);
+  endtask
+
+  function void count_clip(int column, int kind);
+    clip_counts[column][kind]++;
+  endfunction
+
+  // Sorts the lanes of data words from to to - 1, which the model has checked, by their quotient after rounding
+  // and before the clip, and returns the number of lanes beyond the clip. Column 0 takes only lanes at S_c 0x8000.
+  function int count_clips(honfleur_drb_capture cap, int column, int from, int to);
+    int clipped;
+    clipped = 0;
+    for (int index = from; index < to; index++)
+      for (int c = 2 * (index % 32); c < 2 * (index % 32) + 2; c++) begin
+        longint sums[4];
+        if (column == 0 && cap.scale[c] != 16'h8000)
+          continue;
+        lane_sums(cap, index / 32, c, sums);
+        foreach (sums[lane]) begin
+          longint product;
+          longint quotient;
+          longint halves;
+          product = sums[lane] * longint'(cap.scale[c]);
+          quotient = (product + 32768) >>> 16;
+          if (product[15:0] == 16'h8000 && quotient[0])
+            quotient--;
+          if (quotient < clip_lowest[column])
+            clip_lowest[column] = quotient;
+          if (quotient > clip_highest[column])
+            clip_highest[column] = quotient;
+          if (quotient < -127 || quotient > 127)
+            clipped++;
+
+          if (quotient == -127)
+            count_clip(column, 0);
+          else if (quotient == -128)
+            count_clip(column, 1);
+          else if (quotient == -129)
+            count_clip(column, 2);
+          else if (quotient <= -2097152)
+            count_clip(column, 3);
+          else if (quotient == 127)
+            count_clip(column, 4);
+          else if (quotient == 128)
+            count_clip(column, 5);
+          else if (quotient >= 2097152)
+            count_clip(column, 6);
+          else if (quotient >= -126 && quotient <= 126)
+            count_clip(column, 10);
+
+          if (product[15:0] != 16'h8000)
+            continue;
+          halves = product >>> 15;
+          if (halves == -255)
+            count_clip(column, 7);
+          else if (halves == -257)
+            count_clip(column, 8);
+          else if (halves == 255)
+            count_clip(column, 9);
+        end
+      end
+    return clipped;
+  endfunction
+
+  task automatic run_clips();
+    honfleur_drb_capture during;
+    honfleur_drb_capture after;
+    int taps[16];
+    bit [15:0] new_scales[16];
+    bit [15:0] values[64];
+    int arrival;
+    int clipped_before;
+    int clipped_during;
+    int clipped_after;
+
+    // Channel c takes tap h_0 and its scales from entry c % 16, with h_0 negated in channels 16 to 31 and 48 to 63.
+    // Every old scale is 0x8000, where entries 0 to 4 give quotients of 127, 127.5, 128, 128.5 and 129 in both signs
+    // from inputs of 1 and -1. At the new scales entries 5 to 9 give 127, 128, 129, 127.5 and 128.5 in both signs
+    // from inputs of 4 and 2 and their negatives. Entries 10 and 11 hold every tap at full scale, for sums close to
+    // 2^23, and 15 has small random taps.
+    taps = '{254, 255, 256, 257, 258, 16384, 16384, 16384, 16384, 16384, 0, 0, 127, 129, 1, 0};
+    new_scales = '{16'h8001, 16'h8001, 16'h8001, 16'h8001, 16'h8001, 127, 128, 129, 255, 257, 16'hFFFF, 16'hFFFF,
+                   16'h8080, 16'h7F7F, 16'hFFFF, 16'h00FF};
+    clip_classes = '{"-127", "-128", "-129", "-2^21 and below", "+127", "+128", "+2^21 and above", "tie at -127.5",
+                     "tie at -128.5", "tie at +127.5", "-126 to +126"};
+    for (int column = 0; column < 2; column++) begin
+      clip_lowest[column] = 0;
+      clip_highest[column] = 0;
+      for (int kind = 0; kind < 11; kind++)
+        clip_counts[column][kind] = 0;
+    end
+
+    start_up();
+    for (int c = 0; c < 64; c++) begin
+      int sign;
+      sign = (c / 16) % 2 ? -1 : 1;
+      ing_word(header(1, {14'b0, 2'd0, 2'b0, 6'(c)}));
+      for (int k = 0; k < 16; k++)
+        if (c % 16 == 10)
+          ing_word({16'h8000, 16'h7FFF});
+        else if (c % 16 == 11)
+          ing_word({16'h7FFF, 16'h8000});
+        else if (c % 16 == 15)
+          ing_word({16'(random_range(-1, 1)), 16'(random_range(-1, 1))});
+        else if (k == 0)
+          ing_word({16'(sign * taps[c % 16]), 16'd0});
+        else
+          ing_word(0);
+    end
+    ing_idle(1);
+    for (int c = 0; c < 64; c++)
+      values[c] = 16'h8000;
+    send_table(3, values);
+    send_length(16);
+    next_sample = 24'h3C0000;
+    send_clip_frames(40);
+    core_wait(60);
+
+    // the new scales arrive mid-capture, between frames, and wait for its trailer
+    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hD1), "capture during a scale load", during);
+    send_clip_frames(8);
+    while (during.data_seen < 4 * 32 && !during.trailer_seen)
+      @(posedge core_clk);
+    for (int c = 0; c < 64; c++)
+      values[c] = new_scales[c % 16];
+    send_table(3, values);
+    arrival = during.data_seen;
+    if (during.trailer_seen || !model.pending_scale_valid)
+      report_error("bench: the scale table did not arrive during the capture");
+    send_clip_frames(8);
+    wait_capture(during, 20000);
+    capture_status(during, 0, "capture during a scale load");
+
+    start_capture(trigger_word(newest() - 24'd20, 16'd0, 0, 8'hD2), "capture on the new scales", after);
+    wait_capture(after, 20000);
+    capture_status(after, 0, "capture on the new scales");
+
+    clipped_before = count_clips(during, 0, 0, arrival);
+    clipped_during = count_clips(during, 0, arrival, during.data_seen);
+    clipped_after = count_clips(after, 1, 0, after.data_seen);
+    $display("clips: %0d lanes beyond the clip in the capture during the scale load (%0d after word %0d), %0d after it",
+             clipped_before + clipped_during, clipped_during, arrival, clipped_after);
+    if (clipped_during == 0 || clipped_after == 0)
+      report_error("no lane beyond the clip in the capture during the scale load, or in the one after it");
+
+    foreach (clip_classes[kind]) begin
+      $display("clips: %-16s %0d outputs checked at S_c 0x8000, %0d at the scales loaded during a capture",
+               clip_classes[kind], clip_counts[0][kind], clip_counts[1][kind]);
+      if (clip_counts[0][kind] == 0 || clip_counts[1][kind] == 0)
+        report_error($sformatf("no output checked for the quotient %s at one of the two scale settings",
+                               clip_classes[kind]));
+    end
+    $display("clips: quotients from %0d to %0d at S_c 0x8000, %0d to %0d at the scales loaded during a capture",
+             clip_lowest[0], clip_highest[0], clip_lowest[1], clip_highest[1]);
+  endtask
+
   // all three domains back in reset and a new model, as at time zero, before the next test of a run
   task automatic restart_bench();
     while (streaming || trigger_busy || trigger_queue.size() > 0)
@@ -2436,6 +2612,7 @@
       "resync": run_resync();
       "random": run_random();
       "ties": run_ties();
+      "clips": run_clips();
       default: report_error($sformatf("unknown test %s", name));
     endcase
     core_wait(100);
