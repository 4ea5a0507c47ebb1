package honfleur_drb_model_pkg;

  import honfleur_drb_capture_pkg::*;

  typedef struct packed {
    bit [1023:0] data;
    bit [63:0] error;
    bit [31:0] written;
  } frame_t;

  // state that the core reads with the ingest's latency
  typedef struct {
    longint at;
    bit [3:0] loaded;
    bit nonempty;
    bit [23:0] start;
    bit [23:0] newest;
    bit [15:0] k_max;
    bit out_reset;
  } window_view_t;

  typedef struct {
    longint at;
    int running;
  } capture_view_t;

  // four tap words on their way to the core, or a bad header that cuts the load in progress
  typedef struct {
    longint seen;
    bit cut;
    int set;
    int channel;
    int quarter;
    bit [31:0] words[4];
  } tap_item_t;

  class honfleur_drb_model;

    // core cycles for an ingest item to reach the core state
    int latency = 40;
    // words that may be written but not yet seen at the output
    int slack_words = 28;
    // output cycles after a reset in which words already sent may still appear
    int reset_grace = 12;

    // Core cycles from the ingest edge that takes a word to the cycle in which the core sees its effect. The
    // ingest reset is counted from the edge at which this model is told of it, one ingest cycle after the reset
    // takes effect.
    int load_seen_delay = 6;
    int frame_restart_delay = 8;
    int reset_restart_delay = 3;

    int errors;
    int ambiguous_triggers;
    bit verbose;

    // parser
    bit locked;
    int links;
    int skip;
    int packet_type;
    int packet_left;
    int packet_pos;
    bit [23:0] packet_arg;
    bit packet_void;

    // data frame in progress
    bit [23:0] frame_sample;
    bit frame_void;
    longint frame_key;

    // tables being collected
    bit [15:0] table_words[64];

    // diagnostic mask
    bit mask_pending;
    bit [38:0] mask;
    bit [6:0] mask_high;

    // configuration in effect
    bit [15:0] delay_k[64];
    bit [15:0] scale[64];
    int length_n;
    bit [15:0] pending_delay[64];
    bit [15:0] pending_scale[64];
    bit pending_delay_valid;
    bit pending_scale_valid;
    longint config_changed_at;

    // tap sets
    bit [3:0] loaded;
    longint set_changed_at[4];
    bit signed [15:0] tap_i[4][64][16];
    bit signed [15:0] tap_q[4][64][16];
    bit load_active;
    int load_set;
    int load_next;
    longint load_seen_at;
    int segment_set;
    int segment_channel;
    longint segment_header_at;
    bit [31:0] first_words[3];
    tap_item_t tap_items[$];
    int dropped;

    // window and ring
    int epoch;
    bit nonempty;
    bit [23:0] start;
    bit [23:0] newest;
    frame_t store[longint];

    // resets as the core sees them
    bit core_in_reset;
    longint core_reset_at;
    longint core_reset_end_at;
    bit core_reset_before;
    bit out_in_reset;

    // credits taken at the output port and not yet used by a word
    int credits;

    // last window restart, and the window it ended
    longint restart_at;
    longint restart_seen_at;
    bit restart_frame_pending;
    bit restart_was_nonempty;
    int restart_from_epoch;

    // captures
    honfleur_drb_capture captures[$];
    honfleur_drb_capture running_capture;
    int next_id;
    int running;

    // output side
    int out_index;
    bit out_in_capture;
    bit need_header;
    longint need_header_from;
    int out_words;

    window_view_t window_log[$];
    capture_view_t capture_log[$];

    function new();
      errors = 0;
      ambiguous_triggers = 0;
      verbose = 0;
      locked = 0;
      links = 0;
      skip = 0;
      packet_left = 0;
      packet_void = 0;
      mask_pending = 0;
      epoch = 0;
      next_id = 0;
      running = 0;
      running_capture = null;
      out_index = -1;
      out_in_capture = 0;
      need_header = 0;
      out_words = 0;
      core_in_reset = 0;
      core_reset_end_at = -1000000;
      out_in_reset = 0;
      restart_at = -1000000;
      restart_seen_at = -1000000;
      restart_frame_pending = 0;
      restart_was_nonempty = 0;
      restart_from_epoch = 0;
      load_seen_at = -1000000;
      segment_header_at = -1000000;
      core_reset_at = -1000000;
      credits = 0;
      foreach (set_changed_at[i])
        set_changed_at[i] = -1000000;
      reset_core_state(-1000000);
      log_window(0);
      log_capture(0, 0);
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR: model: %s", text);
    endfunction

    function void note(string text);
      if (verbose)
        $display("[model] %s", text);
    endfunction

    static function int signed24(bit [23:0] value);
      return int'({{8{value[23]}}, value});
    endfunction

    static function bit well_formed(bit [31:0] word);
      if (word[31:28] != 4'b1010)
        return 0;
      case (word[27:24])
        4'd0: return 1;
        4'd1: return word[23:10] == 0 && word[7:6] == 0;
        4'd2: return word[23:0] == 0;
        4'd3: return word[23:0] == 0;
        4'd4: return word[23:16] == 0;
        4'd5: return word[23:7] == 0;
        default: return 0;
      endcase
    endfunction

    static function int payload_length(int kind);
      case (kind)
        0: return 32;
        1: return 16;
        2: return 64;
        3: return 64;
        4: return 0;
        default: return 1;
      endcase
    endfunction

    function longint store_key(int e, bit [23:0] sample);
      return (longint'(e) << 24) | longint'(sample);
    endfunction

    // reset values
    function void reset_core_state(longint now);
      for (int c = 0; c < 64; c++) begin
        delay_k[c] = 0;
        scale[c] = 16'd256;
      end
      length_n = 64;
      pending_delay_valid = 0;
      pending_scale_valid = 0;
      loaded = 0;
      load_active = 0;
      dropped = 0;
      nonempty = 0;
      epoch++;
      config_changed_at = now;
    endfunction

    function bit [15:0] k_max();
      bit [15:0] largest;
      largest = 0;
      foreach (delay_k[c])
        if (delay_k[c] > largest)
          largest = delay_k[c];
      return largest;
    endfunction

    function void log_window(longint now);
      window_view_t view;
      view.at = now;
      view.loaded = loaded;
      view.nonempty = nonempty;
      view.start = start;
      view.newest = newest;
      view.k_max = k_max();
      view.out_reset = out_in_reset;
      window_log.push_back(view);
      while (window_log.size() > 2 && window_log[1].at < now - 20000)
        void'(window_log.pop_front());
    endfunction

    function void log_capture(longint now, int value);
      capture_view_t view;
      running = value;
      view.at = now;
      view.running = value;
      capture_log.push_back(view);
      while (capture_log.size() > 2 && capture_log[1].at < now - 20000)
        void'(capture_log.pop_front());
    endfunction

    // ingest words, one call per word that the parser takes
    function void ingest_word(longint now, bit [31:0] word);
      if (locked) begin
        if (packet_left > 0) begin
          payload(now, word);
          return;
        end
        if (well_formed(word)) begin
          begin_packet(now, word);
          return;
        end
        note($sformatf("bad header %08h", word));
        cut_item(now);
        locked = 0;
        links = 0;
        skip = 0;
        return;
      end

      if (skip > 0) begin
        skip--;
        return;
      end
      if (well_formed(word)) begin
        links++;
        if (links == 3) begin
          locked = 1;
          note($sformatf("locked at %08h", word));
          begin_packet(now, word);
        end
        else
          skip = payload_length(word[27:24]);
      end
      else
        links = 0;
    endfunction

    function void check_item_time(longint now);
      if (now >= core_reset_end_at - latency && now <= core_reset_end_at + latency)
        fail($sformatf("bench: ingest item at cycle %0d too close to the end of core reset", now));
    endfunction

    function void begin_packet(longint now, bit [31:0] word);
      packet_type = word[27:24];
      packet_arg = word[23:0];
      packet_left = payload_length(packet_type);
      packet_pos = 0;
      packet_void = core_in_reset;
      case (packet_type)
        0: begin
          frame_sample = packet_arg;
          frame_void = core_in_reset;
          if (!core_in_reset && nonempty && packet_arg != newest + 24'd1) begin
            note($sformatf("window restart at sample %06h after %06h", packet_arg, newest));
            restart_window(now, 0);
          end
          frame_key = store_key(epoch, frame_sample);
        end
        1: segment_header(now, packet_arg[9:8], packet_arg[5:0]);
        4: begin
          if (!core_in_reset) begin
            check_item_time(now);
            length_n = packet_arg[15:0];
            config_changed_at = now;
          end
        end
        5: mask_high = packet_arg[6:0];
        default: ;
      endcase
    endfunction

    function void payload(longint now, bit [31:0] word);
      int pos;
      pos = packet_pos;
      packet_pos++;
      packet_left--;
      case (packet_type)
        0: ring_word(now, pos, word);
        1: segment_word(now, pos, word);
        2, 3: begin
          table_words[pos] = word[15:0];
          if (core_in_reset)
            packet_void = 1;
          if (!packet_void)
            check_item_time(now);
          if (pos == 63 && !packet_void)
            table_done(now, packet_type);
        end
        5: begin
          if (!mask_pending)
            mask = 0;
          mask ^= {mask_high, word};
          mask_pending = !core_in_reset;
        end
        default: ;
      endcase
    endfunction

    function void ring_word(longint now, int w, bit [31:0] word);
      frame_t frame;
      bit [31:0] used;
      int flips;
      bit [1:0] kind;

      used = word;
      kind = 0;
      if (mask_pending) begin
        flips = $countones(mask);
        if (flips == 1)
          kind = 1;
        else if (flips == 2) begin
          kind = 2;
          used = word ^ mask[31:0];
        end
        else if (flips > 2)
          kind = 3;
        mask_pending = 0;
      end

      if (core_in_reset) begin
        frame_void = 1;
        return;
      end
      check_item_time(now);

      if (w == 0)
        guard_check(now, frame_sample);
      if (w == 0 && restart_frame_pending) begin
        restart_frame_pending = 0;
        restart_seen_at = now + frame_restart_delay;
        note($sformatf("core sees the window restart in cycle %0d", restart_seen_at));
      end

      if (store.exists(frame_key))
        frame = store[frame_key];
      else
        frame = '0;
      frame.data[32*w +: 32] = used;
      frame.error[2*w +: 2] = kind;
      frame.written[w] = 1;
      store[frame_key] = frame;

      if (w == 0 || w == 31)
        note($sformatf("frame %06h word %0d at cycle %0d", frame_sample, w, now));
      if (w == 31 && !frame_void) begin
        if (!nonempty) begin
          start = frame_sample;
          nonempty = 1;
        end
        newest = frame_sample;
        log_window(now);
      end
    endfunction

    // a restart by a frame is seen from the frame's first payload word, one by the ingest reset at once
    function void restart_window(longint now, bit by_reset);
      restart_at = now;
      restart_was_nonempty = nonempty;
      restart_frame_pending = !by_reset;
      restart_seen_at = by_reset ? now + reset_restart_delay : -1;
      restart_from_epoch = epoch;
      nonempty = 0;
      epoch++;
      frame_key = store_key(epoch, frame_sample);
      log_window(now);
      abort_capture(now, 2);
    endfunction

    // step bounds of the running capture from what the output has shown
    function void step_bounds(output int low, output int high);
      honfleur_drb_capture cap;
      cap = running_capture;
      if (cap.data_seen == 0)
        low = 0;
      else
        low = 15 + (cap.data_seen - 1) / 32;
      high = 15 + (cap.data_seen + slack_words) / 32;
      if (high > cap.steps + 14)
        high = cap.steps + 14;
    endfunction

    function bit capture_may_be_done();
      honfleur_drb_capture cap;
      cap = running_capture;
      return cap.data_seen + slack_words >= cap.total_words();
    endfunction

    function void guard_check(longint now, bit [23:0] sample);
      int low;
      int high;
      int distance;
      if (running_capture == null)
        return;
      if (running_capture.abort_fixed)
        return;
      step_bounds(low, high);
      distance = signed24(sample - (running_capture.t_min - 24'd15));
      if (distance - high >= 512) begin
        note($sformatf("guard fires at sample %06h", sample));
        abort_capture(now, 1);
      end
      else if (distance - low >= 512) begin
        note($sformatf("guard may fire at sample %06h", sample));
        running_capture.allowed |= 3'b010;
      end
    endfunction

    function void abort_capture(longint now, int status);
      honfleur_drb_capture cap;
      cap = running_capture;
      if (cap == null)
        return;
      if (cap.abort_fixed)
        return;
      if (capture_may_be_done())
        cap.allowed |= 3'(1 << status);
      else
        cap.allowed = 3'(1 << status);
      cap.abort_fixed = 1;
      log_capture(now, 2);
    endfunction

    function bit in_use(int set);
      if (running_capture == null)
        return 0;
      return running_capture.set == set && running != 0;
    endfunction

    function bit cut_at(int index);
      if (index < 0 || index >= captures.size())
        return 1;
      return captures[index].cut;
    endfunction

    function bit skippable(int index, bit [63:0] word);
      if (index >= captures.size())
        return 0;
      return captures[index].cut && captures[index].header_word() != word;
    endfunction

    // tap loads
    function void cut_load(longint now);
      if (load_active) begin
        note($sformatf("load of set %0d cut short before item %0d", load_set, load_next));
        load_active = 0;
      end
    endfunction

    function void cut_item(longint now);
      tap_item_t item;
      item.seen = now + load_seen_delay;
      item.cut = 1;
      tap_items.push_back(item);
    endfunction

    // The parser keeps the words of a segment whatever the core does, and the core takes them four at a time.
    function void segment_header(longint now, int set, int channel);
      segment_set = set;
      segment_channel = channel;
      segment_header_at = now;
    endfunction

    function void segment_word(longint now, int k, bit [31:0] word);
      tap_item_t item;
      if (k % 4 != 3) begin
        first_words[k % 4] = word;
        return;
      end
      item.seen = now + load_seen_delay;
      item.cut = 0;
      item.set = segment_set;
      item.channel = segment_channel;
      item.quarter = k / 4;
      for (int i = 0; i < 3; i++)
        item.words[i] = first_words[i];
      item.words[3] = word;
      if (segment_channel == 0 && k == 3) begin
        load_seen_at = item.seen;
        note($sformatf("core sees tap h_3 of set %0d channel 0 in cycle %0d", segment_set, load_seen_at));
      end
      tap_items.push_back(item);
    endfunction

    function void write_taps(tap_item_t item);
      for (int i = 0; i < 4; i++) begin
        tap_i[item.set][item.channel][4 * item.quarter + i] = item.words[i][31:16];
        tap_q[item.set][item.channel][4 * item.quarter + i] = item.words[i][15:0];
      end
    endfunction

    // A first segment's h_3 starts a load and cuts the one in progress. Any other tap item continues the load
    // in progress or cuts it, so a load ends at h_3 of the segment that does not continue it.
    function void tap_item(longint now, tap_item_t item);
      if (item.cut) begin
        cut_load(now);
        return;
      end
      if (item.channel == 0 && item.quarter == 0) begin
        cut_load(now);
        if (in_use(item.set)) begin
          if (running == 2)
            fail($sformatf("bench: load of set %0d at cycle %0d near the end of the capture using it", item.set,
                           now));
          dropped++;
          note($sformatf("load of set %0d dropped", item.set));
          return;
        end
        load_active = 1;
        load_set = item.set;
        load_next = 1;
        loaded[item.set] = 0;
        write_taps(item);
        note($sformatf("load of set %0d starts in cycle %0d", item.set, now));
        log_window(now);
        return;
      end
      if (load_active && item.set == load_set && 4 * item.channel + item.quarter == load_next) begin
        write_taps(item);
        load_next++;
        if (load_next == 256) begin
          load_active = 0;
          loaded[item.set] = 1;
          set_changed_at[item.set] = now;
          note($sformatf("set %0d loaded", item.set));
          log_window(now);
        end
        return;
      end
      cut_load(now);
    endfunction

    // Called at the end of every core cycle. A tap item seen in cycle s reaches the core only if the core is out
    // of reset in cycles s - 1 and s, since a reset whose last cycle is s - 2 or earlier does not cut it.
    function void core_cycle_end(longint now, bit in_reset);
      while (tap_items.size() > 0 && tap_items[0].seen <= now) begin
        tap_item_t item;
        item = tap_items.pop_front();
        if (item.seen < now)
          fail($sformatf("bench: tap item for cycle %0d handled in cycle %0d", item.seen, now));
        else if (in_reset || core_reset_before)
          note($sformatf("tap item of set %0d channel %0d quarter %0d lost in core reset", item.set, item.channel,
                         item.quarter));
        else
          tap_item(now, item);
      end
      core_reset_before = in_reset;
    endfunction

    function void table_done(longint now, int kind);
      if (kind == 2) begin
        pending_delay = table_words;
        pending_delay_valid = 1;
      end
      else begin
        pending_scale = table_words;
        pending_scale_valid = 1;
      end
      if (running == 0)
        apply_pending(now, 1);
    endfunction

    // tables that waited for a capture's end changed before its trailer was seen, so only tables
    // that take effect on arrival mark the configuration as changed
    function void apply_pending(longint now, bit on_arrival = 0);
      if (pending_delay_valid) begin
        delay_k = pending_delay;
        pending_delay_valid = 0;
        if (on_arrival)
          config_changed_at = now;
        log_window(now);
      end
      if (pending_scale_valid) begin
        scale = pending_scale;
        pending_scale_valid = 0;
        if (on_arrival)
          config_changed_at = now;
      end
    endfunction

    // resets, called in the cycle in which each takes effect
    function void ingest_reset(longint now);
      // tap items still on their way come from words that the reset drops
      tap_items.delete();
      locked = 0;
      links = 0;
      skip = 0;
      packet_left = 0;
      if (packet_type == 0)
        frame_void = 1;
      mask_pending = 0;
      if (!core_in_reset) begin
        cut_load(now);
        restart_window(now, 1);
      end
    endfunction

    function void cut_outputs(longint now);
      foreach (captures[i])
        if (!captures[i].trailer_seen)
          captures[i].cut = 1;
      running_capture = null;
      log_capture(now, 0);
      need_header = 1;
      need_header_from = now;
    endfunction

    function void core_reset(longint now);
      core_in_reset = 1;
      core_reset_at = now;
      mask_pending = 0;
      cut_outputs(now);
      reset_core_state(now);
      packet_void = 1;
      frame_void = 1;
      log_window(now);
    endfunction

    function void core_reset_end(longint now);
      core_in_reset = 0;
      core_reset_end_at = now;
    endfunction

    function void out_reset(longint now);
      out_in_reset = 1;
      cut_outputs(now);
      if (running == 0)
        apply_pending(now);
      log_window(now);
    endfunction

    function void out_reset_end(longint now);
      out_in_reset = 0;
      log_window(now);
    endfunction

    // A credit is taken at an out_clk edge that finds out_credit and out_credit_ready high. The count is zero
    // while the output domain is in reset.
    function void credit_edge(longint now, bit in_reset, bit taken);
      if (in_reset)
        credits = 0;
      else if (taken) begin
        credits++;
        if (credits > 255)
          fail($sformatf("cycle %0d: %0d credits outstanding", now, credits));
      end
    endfunction

    // accept rule on one view of the state
    function bit rule(int run_state, window_view_t view, bit [63:0] word);
      bit [23:0] t;
      bit [15:0] dm;
      bit [23:0] delay;
      bit [23:0] t_min;
      int age;
      int distance;
      t = word[23:0];
      dm = word[39:24];
      if (run_state != 0)
        return 0;
      if (!view.loaded[word[41:40]])
        return 0;
      if (!view.nonempty)
        return 0;
      if (view.out_reset)
        return 0;
      delay = 24'((32'(dm) * 32'(view.k_max)) >> 16);
      t_min = t - delay;
      age = signed24(view.newest - view.start);
      if (age > 508)
        age = 508;
      distance = signed24(view.newest - (t_min - 24'd15));
      return distance >= -512 && distance <= age;
    endfunction

    // 0 refused, 1 accepted, 2 either
    function int expected_decision(longint first, longint handshake, bit [63:0] word);
      int runs[$];
      window_view_t views[$];
      int accepted;
      int refused;

      for (int i = 0; i < capture_log.size(); i++) begin
        if (capture_log[i].at <= first && (i + 1 == capture_log.size() || capture_log[i + 1].at > first))
          runs.push_back(capture_log[i].running);
        else if (capture_log[i].at > first && capture_log[i].at <= handshake)
          runs.push_back(capture_log[i].running);
      end
      if (capture_log.size() == 0)
        runs.push_back(running);

      for (int i = 0; i < window_log.size(); i++) begin
        if (window_log[i].at <= first - latency &&
            (i + 1 == window_log.size() || window_log[i + 1].at > first - latency))
          views.push_back(window_log[i]);
        else if (window_log[i].at > first - latency && window_log[i].at <= handshake)
          views.push_back(window_log[i]);
      end
      if (views.size() == 0) begin
        window_view_t view;
        view.at = handshake;
        view.loaded = loaded;
        view.nonempty = nonempty;
        view.start = start;
        view.newest = newest;
        view.k_max = k_max();
        view.out_reset = out_in_reset;
        views.push_back(view);
      end

      // Tap items are applied in the cycle in which the core sees them, so the sets' state now is the one of
      // the decision cycle. A window restart that the core sees by the decision cycle refuses the trigger, and
      // one that it sees later leaves the state of the decision as it was before the restart.
      foreach (views[j])
        views[j].loaded = loaded;
      if (!restart_frame_pending && restart_seen_at <= handshake - 1 && restart_seen_at >= first - latency &&
          !nonempty)
        return 0;
      if (restart_frame_pending || restart_seen_at >= handshake)
        foreach (views[j])
          if (views[j].at >= restart_at)
            views[j].nonempty = restart_was_nonempty;

      accepted = 0;
      refused = 0;
      foreach (runs[i])
        foreach (views[j]) begin
          if (runs[i] == 2) begin
            refused++;
            if (rule(0, views[j], word))
              accepted++;
          end
          else if (rule(runs[i], views[j], word))
            accepted++;
          else
            refused++;
        end
      if (accepted == 0)
        return 0;
      if (refused == 0)
        return 1;
      return 2;
    endfunction

    // a handshake seen at the trigger port
    function int trigger(longint first, longint handshake, bit [63:0] word, bit accept);
      int expected;
      honfleur_drb_capture cap;

      expected = expected_decision(first, handshake, word);
      note($sformatf("trigger %016h first %0d handshake %0d: accept %0d, expected %0d, newest %06h start %06h",
                     word, first, handshake, accept, expected, newest, start));
      if (expected == 2) begin
        ambiguous_triggers++;
        note($sformatf("trigger %016h at cycle %0d may go either way, seen %0d", word, handshake, accept));
      end
      else if (expected != accept)
        fail($sformatf("trigger %016h handshake at cycle %0d: trig_accept %0d, expected %0d",
                       word, handshake, accept, expected));
      if (!accept)
        return expected;

      if (running != 0)
        apply_pending(handshake);
      if (config_changed_at > handshake - latency || set_changed_at[word[41:40]] > handshake - latency)
        fail($sformatf("bench: configuration changed near the trigger at cycle %0d", handshake));

      cap = new(next_id++);
      cap.t = word[23:0];
      cap.dm = word[39:24];
      cap.set = word[41:40];
      cap.tag = word[49:42];
      cap.steps = length_n;
      cap.epoch = epoch;
      cap.t_min = cap.t - 24'((32'(cap.dm) * 32'(k_max())) >> 16);
      cap.accepted_at = handshake;
      for (int c = 0; c < 64; c++) begin
        cap.start_of[c] = cap.t - 24'((32'(cap.dm) * 32'(delay_k[c])) >> 16);
        cap.scale[c] = scale[c];
        for (int k = 0; k < 16; k++) begin
          cap.tap_i[c][k] = tap_i[cap.set][c][k];
          cap.tap_q[c][k] = tap_q[cap.set][c][k];
        end
      end
      captures.push_back(cap);

      // the core sees the output reset a few cycles after this model does, so a capture accepted while the
      // model is in output reset ends with no trailer, and one accepted across a restart can only end with
      // status 2
      if (out_in_reset) begin
        note($sformatf("capture %0d accepted across an output reset, so it may send nothing", cap.id));
        cap.cut = 1;
        log_capture(handshake, 0);
        return expected;
      end
      running_capture = cap;
      log_capture(handshake, 1);
      if (restart_at <= handshake &&
          (restart_at > first - latency || restart_frame_pending || restart_seen_at >= handshake)) begin
        note($sformatf("capture %0d accepted across a window restart", cap.id));
        cap.epoch = restart_from_epoch;
        cap.allowed = 3'b100;
        cap.abort_fixed = 1;
        log_capture(handshake, 2);
      end
      note($sformatf("capture %0d: T %06h DM %0d set %0d N %0d t_min %06h", cap.id, cap.t, cap.dm, cap.set,
                     cap.steps, cap.t_min));
      return expected;
    endfunction

    // sample data as the capture reads it
    function bit sample_of(honfleur_drb_capture cap, bit [23:0] sample, int channel,
                           output bit [15:0] value, output bit [1:0] kind);
      longint key;
      frame_t frame;
      int w;
      key = store_key(cap.epoch, sample);
      w = channel / 2;
      if (!store.exists(key))
        return 0;
      frame = store[key];
      if (!frame.written[w])
        return 0;
      value = frame.data[32*w + 16*(channel % 2) +: 16];
      kind = frame.error[2*w +: 2];
      return 1;
    endfunction

    static function bit [7:0] requantize(longint sum, bit [15:0] s);
      longint product;
      longint scaled;
      product = sum * longint'(s);
      scaled = (product + 32768) >>> 16;

      // an exact tie goes to the even neighbour, before saturation
      if (product[15:0] == 16'h8000 && scaled[0])
        scaled--;

      // symmetric clip, so -128 (0x80) never leaves the block
      if (scaled > 127)
        return 8'd127;
      if (scaled < -127)
        return 8'h81;
      return 8'(scaled);
    endfunction

    function bit [31:0] compute_lane(honfleur_drb_capture cap, int m, int c);
      bit [15:0] value;
      bit [1:0] kind;
      longint xi_sum;
      longint xq_sum;
      longint yi_sum;
      longint yq_sum;
      xi_sum = 0;
      xq_sum = 0;
      yi_sum = 0;
      yq_sum = 0;
      for (int k = 0; k < 16; k++) begin
        longint hi;
        longint hq;
        longint xi;
        longint xq;
        longint yi;
        longint yq;
        if (!sample_of(cap, cap.start_of[c] + 24'(m) - 24'(k), c, value, kind)) begin
          fail($sformatf("capture %0d output step %0d channel %0d: sample %06h was not written when its output left",
                         cap.id, m, c, cap.start_of[c] + 24'(m) - 24'(k)));
          value = 0;
        end
        hi = longint'(cap.tap_i[c][k]);
        hq = longint'(cap.tap_q[c][k]);
        xi = longint'($signed(value[3:0]));
        xq = longint'($signed(value[7:4]));
        yi = longint'($signed(value[11:8]));
        yq = longint'($signed(value[15:12]));
        xi_sum += hi * xi - hq * xq;
        xq_sum += hi * xq + hq * xi;
        yi_sum += hi * yi - hq * yq;
        yq_sum += hi * yq + hq * yi;
      end
      return {requantize(yq_sum, cap.scale[c]), requantize(yi_sum, cap.scale[c]),
              requantize(xq_sum, cap.scale[c]), requantize(xi_sum, cap.scale[c])};
    endfunction

    function bit [63:0] expected_data(honfleur_drb_capture cap, int index);
      int m;
      int w;
      m = index / 32;
      w = index % 32;
      return {compute_lane(cap, m, 2 * w + 1), compute_lane(cap, m, 2 * w)};
    endfunction

    function void count_errors(honfleur_drb_capture cap, int visits, output int corrected, output int uncorrectable);
      bit [15:0] value;
      bit [1:0] kind;
      corrected = 0;
      uncorrectable = 0;
      for (int v = 0; v < visits; v++) begin
        if (!sample_of(cap, cap.visit_sample(v), v % 64, value, kind))
          continue;
        if (kind == 1)
          corrected++;
        else if (kind == 2)
          uncorrectable++;
        else if (kind == 3)
          fail("bench: a ring word was inverted in more than two bits");
      end
      if (corrected > 4095)
        corrected = 4095;
      if (uncorrectable > 4095)
        uncorrectable = 4095;
    endfunction

    // every word leaving the output port
    function void output_word(longint now, bit ctrl, bit [63:0] word);
      honfleur_drb_capture cap;
      out_words++;
      if (credits == 0)
        fail($sformatf("cycle %0d: word %016h sent with no credit outstanding", now, word));
      else
        credits--;

      if (ctrl && word[63:60] == 4'h1) begin
        int next;
        if (out_in_capture && !cut_at(out_index))
          fail($sformatf("cycle %0d: header %016h while capture %0d still owes words", now, word,
                         captures[out_index].id));
        next = out_index + 1;
        while (skippable(next, word))
          next++;
        if (next >= captures.size()) begin
          fail($sformatf("cycle %0d: header %016h with no accepted trigger", now, word));
          out_in_capture = 0;
          return;
        end
        cap = captures[next];
        if (cap.header_word() != word)
          fail($sformatf("cycle %0d: header %016h, expected %016h", now, word, cap.header_word()));
        out_index = next;
        out_in_capture = 1;
        need_header = 0;
        cap.header_seen = 1;
        return;
      end

      if (need_header && now > need_header_from + reset_grace * 3) begin
        fail($sformatf("cycle %0d: word %016h ctrl %0d after a reset, before any header", now, word, ctrl));
        return;
      end
      if (!out_in_capture) begin
        fail($sformatf("cycle %0d: word %016h ctrl %0d outside a capture", now, word, ctrl));
        return;
      end
      cap = captures[out_index];

      if (!ctrl) begin
        bit [63:0] expected;
        if (cap.data_seen >= cap.total_words()) begin
          fail($sformatf("cycle %0d: capture %0d data word beyond its %0d steps", now, cap.id, cap.steps));
          return;
        end
        expected = expected_data(cap, cap.data_seen);
        if (word != expected)
          fail($sformatf("cycle %0d: capture %0d step %0d word %0d is %016h, expected %016h", now, cap.id,
                         cap.data_seen / 32, cap.data_seen % 32, word, expected));
        if (cap.data_seen % 32 == 0)
          cap.first_word_at.push_back(now);
        cap.data_seen++;
        if (cap == running_capture && running == 1 && capture_may_be_done())
          log_capture(now, 2);
        return;
      end

      if (word[63:60] != 4'h2) begin
        fail($sformatf("cycle %0d: control word %016h is neither header nor trailer", now, word));
        return;
      end
      check_trailer(now, cap, word);
      cap.trailer_seen = 1;
      out_in_capture = 0;
      if (cap == running_capture) begin
        running_capture = null;
        log_capture(now, 0);
        apply_pending(now);
      end
      dropped = 0;
    endfunction

    function void check_trailer(longint now, honfleur_drb_capture cap, bit [63:0] word);
      int status;
      int steps;
      int corrected;
      int uncorrectable;
      int low_corrected;
      int low_uncorrectable;
      int high_corrected;
      int high_uncorrectable;
      int drops;

      status = word[59:58];
      steps = word[49:34];
      corrected = word[33:22];
      uncorrectable = word[21:10];
      drops = word[9:2];
      cap.trailer_status = status;
      cap.trailer_dropped = drops;
      note($sformatf("capture %0d trailer %016h status %0d steps %0d corrected %0d uncorrectable %0d dropped %0d",
                     cap.id, word, status, steps, corrected, uncorrectable, drops));

      if (status == 3 || !cap.allowed[status])
        fail($sformatf("cycle %0d: capture %0d trailer status %0d, allowed mask %03b", now, cap.id, status,
                       cap.allowed));
      if (word[57:50] != cap.tag)
        fail($sformatf("cycle %0d: capture %0d trailer tag %02h, expected %02h", now, cap.id, word[57:50], cap.tag));
      if (word[1:0] != 0)
        fail($sformatf("cycle %0d: capture %0d trailer zero bits set", now, cap.id));
      if (steps != cap.data_seen / 32)
        fail($sformatf("cycle %0d: capture %0d trailer steps %0d, %0d data words were sent", now, cap.id, steps,
                       cap.data_seen));
      if (status == 0 && cap.data_seen != cap.total_words())
        fail($sformatf("cycle %0d: capture %0d completed with %0d data words, expected %0d", now, cap.id,
                       cap.data_seen, cap.total_words()));

      count_errors(cap, cap.total_visits(), high_corrected, high_uncorrectable);
      if (status == 0) begin
        if (corrected != high_corrected || uncorrectable != high_uncorrectable)
          fail($sformatf("cycle %0d: capture %0d counts %0d corrected %0d uncorrectable, expected %0d and %0d", now,
                         cap.id, corrected, uncorrectable, high_corrected, high_uncorrectable));
      end
      else begin
        count_errors(cap, cap.visits_proved(cap.data_seen), low_corrected, low_uncorrectable);
        if (corrected < low_corrected || corrected > high_corrected ||
            uncorrectable < low_uncorrectable || uncorrectable > high_uncorrectable)
          fail($sformatf("cycle %0d: capture %0d counts %0d corrected %0d uncorrectable, expected %0d-%0d and %0d-%0d",
                         now, cap.id, corrected, uncorrectable, low_corrected, high_corrected, low_uncorrectable,
                         high_uncorrectable));
      end
      if (drops != (dropped > 255 ? 255 : dropped))
        fail($sformatf("cycle %0d: capture %0d trailer dropped loads %0d, expected %0d", now, cap.id, drops,
                       dropped));
    endfunction

    // at the end of a run every capture that was not cut has shown its trailer
    function void final_check();
      foreach (captures[i]) begin
        if (!captures[i].cut && !captures[i].trailer_seen)
          fail($sformatf("capture %0d (T %06h) never sent its trailer (%0d data words seen)", captures[i].id,
                         captures[i].t, captures[i].data_seen));
      end
    endfunction

    // helpers for the tests
    function bit [23:0] delay_of(bit [15:0] dm, bit [15:0] k);
      return 24'((32'(dm) * 32'(k)) >> 16);
    endfunction

    function honfleur_drb_capture last_capture();
      if (captures.size() == 0)
        return null;
      return captures[captures.size() - 1];
    endfunction

  endclass

endpackage
