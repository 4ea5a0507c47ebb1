const
  SLOTS: 4;
  CHANNELS: 2;
  HISTORY: 1;
  OUTPUT_STEPS: 2;
  MODULUS: 16;
  ACCEPT_MAX: 1;
  VISIT_CYCLES: 4;

  -- one ring word every ingest cycle at most, so writes are at least this many core cycles apart
  WRITE_SPACING: 4;

  -- the guard's step: false takes the visit in progress, true the step of the prefetched request
  GUARD_STEP_FROM_REQUEST: false;

  -- the next visit's read reaches its bank in the first cycle of the visit in progress, not a cycle later
  REQUEST_IN_VISIT_CYCLE: true;

  -- cycle 1 is the trigger's first presentation, the decision comes in cycle 5 and the handshake in cycle 6
  DECISION_CYCLE: 5;

  -- seeded faults: the set and window state taken from cycle 2 instead of the decision cycle, and the set in
  -- use only from the cycle after the handshake
  DECIDE_ON_EARLY_STATE: false;
  IN_USE_AFTER_HANDSHAKE: false;

type
  sample_t: 0..MODULUS-1;
  offset_t: -MODULUS..MODULUS;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..2;
  step_t: 0..OUTPUT_STEPS+HISTORY;
  delay_t: 0..1;
  distance_t: -SLOTS..ACCEPT_MAX;
  timer_t: 0..VISIT_CYCLES-1;
  spacing_t: 0..WRITE_SPACING-1;

  ring_word_t: record
    sample: sample_t;
    epoch: epoch_t;
  end;

  stage_t: record
    valid: boolean;
    step: step_t;
    channel: channel_t;
    word: ring_word_t;
  end;

  capture_state_t: enum { CAP_DECIDE, CAP_RUN, CAP_DONE, CAP_ABORTED, CAP_REFUSED };
  decision_t: 1..DECISION_CYCLE;

var
  -- one bank per channel
  ring: array [slot_t] of array [channel_t] of ring_word_t;
  newest: sample_t;
  epoch: epoch_t;
  fault_used: boolean;

  -- stream position
  frame_sample: sample_t;
  frame_word: channel_t;
  frame_open: boolean;
  since_write: spacing_t;

  -- capture parameters, latched at the handshake
  start: array [channel_t] of sample_t;
  oldest: sample_t;
  capture: capture_state_t;

  -- trigger decision, the trigger's tap set and the valid window as the core sees them
  decision_cycle: decision_t;
  set_loaded: boolean;
  window_nonempty: boolean;
  early_loaded: boolean;
  early_nonempty: boolean;
  load_used: boolean;
  taps_written: boolean;
  handshake_cycle: boolean;

  -- request register and read pipeline
  request_valid: boolean;
  request_step: step_t;
  request_channel: channel_t;
  request_ready: boolean;
  macro_out: stage_t;
  read_register: stage_t;
  decoded: stage_t;

  -- visit sequencer
  visit_step: step_t;
  visit_channel: channel_t;
  visit_timer: timer_t;
  visit_started: boolean;
  guard_step: step_t;
  prefetched: boolean;
  on_time: boolean;

function offset(a: sample_t; b: sample_t): offset_t;
var x: 0..MODULUS-1;
begin
  x := (a - b + MODULUS) % MODULUS;
  if x >= MODULUS/2 then
    return x - MODULUS;
  endif;
  return x;
end;

function shift(a: sample_t; n: offset_t): sample_t;
begin
  return (a + n + 2*MODULUS) % MODULUS;
end;

function sample_of(step: step_t; channel: channel_t): sample_t;
begin
  return shift(start[channel], step - HISTORY);
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.step;
  undefine s.channel;
  undefine s.word;
end;

procedure abort_reads();
begin
  request_valid := false;
  undefine request_step;
  undefine request_channel;
  request_ready := false;
  clear_stage(macro_out);
  clear_stage(read_register);
  clear_stage(decoded);
  capture := CAP_ABORTED;
  undefine visit_step;
  undefine visit_channel;
  undefine visit_timer;
  undefine guard_step;
  visit_started := false;
  prefetched := false;
  on_time := false;
end;

procedure clear_decision();
begin
  undefine decision_cycle;
  undefine set_loaded;
  undefine window_nonempty;
  undefine early_loaded;
  undefine early_nonempty;
end;

procedure end_run();
begin
  undefine load_used;
  undefine taps_written;
  undefine handshake_cycle;
  undefine frame_sample;
  undefine frame_word;
  undefine start;
  undefine oldest;
  undefine ring;
  undefine newest;
  undefine since_write;
  frame_open := false;
  undefine epoch;
  undefine fault_used;
end;

procedure next_position(var step: step_t; var channel: channel_t);
begin
  if channel = CHANNELS-1 then
    step := step + 1;
    channel := 0;
  else
    channel := channel + 1;
  endif;
end;

-- One cycle of the trigger decision, in which the core may see a load of the trigger's set start and a frame
-- start that restarts the window. Other ring writes before the handshake are in the start states, and the
-- restart's word is not held to the write spacing.
ruleset load: boolean; restart: 0..2 do
  rule "decision cycle"
    capture = CAP_DECIDE
    & (!load | !load_used)
    & (restart = 0 | (!frame_open & !fault_used))
  ==>
    var s: sample_t;
    var accept: boolean;
  begin
    if load then
      load_used := true;
      set_loaded := false;
      taps_written := true;
    endif;

    if restart > 0 then
      if restart = 1 then
        s := shift(newest, 2);
      else
        s := shift(newest, -1);
      endif;
      fault_used := true;
      epoch := epoch + 1;
      window_nonempty := false;
      ring[s % SLOTS][0].sample := s;
      ring[s % SLOTS][0].epoch := epoch;
      frame_open := true;
      frame_sample := s;
      frame_word := 1;
    endif;

    if DECIDE_ON_EARLY_STATE & decision_cycle = 2 then
      early_loaded := set_loaded;
      early_nonempty := window_nonempty;
    endif;

    if decision_cycle = DECISION_CYCLE then
      if DECIDE_ON_EARLY_STATE then
        accept := early_loaded & early_nonempty;
      else
        accept := set_loaded & window_nonempty;
      endif;
      clear_decision();
      if accept then
        capture := CAP_RUN;
        handshake_cycle := true;
      else
        abort_reads();
        capture := CAP_REFUSED;
        end_run();
      endif;
    else
      decision_cycle := decision_cycle + 1;
    endif;
  endrule;
endruleset;

-- one core cycle; the inputs are whether a ring word arrives, where a new frame goes, output room, and in the
-- handshake cycle a load of the capture's set (later loads are dropped in the same way)
ruleset write: 0..3; room: boolean; load: boolean do
  rule "core cycle"
    capture = CAP_RUN
    & (write = 0 | since_write = WRITE_SPACING-1)
    & (write < 2 | (!frame_open & !fault_used))
    & (!load | (handshake_cycle & !load_used))
  ==>
    var s: sample_t;
    var w: channel_t;
    var writing: boolean;
    var read_bank_busy: boolean;
    var live: sample_t;
    var x: sample_t;
    var newest_next: sample_t;
    var step: step_t;
    var channel: channel_t;
  begin
    writing := write > 0;
    newest_next := newest;

    -- the set is in use from the handshake, so a load that starts now is dropped
    if load then
      load_used := true;
      if IN_USE_AFTER_HANDSHAKE then
        taps_written := true;
      endif;
    endif;

    -- write port, window and guard, all in the write's cycle
    if writing then
      if frame_open then
        s := frame_sample;
        w := frame_word;
      else
        w := 0;
        switch write
        case 1: s := shift(newest, 1);
        case 2: s := shift(newest, 2);
        case 3: s := shift(newest, -1);
        endswitch;
        if write > 1 then
          fault_used := true;
          epoch := epoch + 1;
        endif;
      endif;

      live := shift(oldest, guard_step);
      if write > 1 then
        abort_reads();
      elsif offset(s, live) >= SLOTS then
        abort_reads();
      endif;

      ring[s % SLOTS][w].sample := s;
      ring[s % SLOTS][w].epoch := epoch;

      if w = CHANNELS-1 then
        frame_open := false;
        undefine frame_sample;
        undefine frame_word;
        newest_next := s;
      else
        frame_open := true;
        frame_sample := s;
        frame_word := w + 1;
      endif;
      since_write := 0;
    elsif since_write < WRITE_SPACING-1 then
      since_write := since_write + 1;
    endif;

    if capture = CAP_RUN then
      -- visit start takes the decoded word
      if visit_timer = 0 & !visit_started & room then
        if decoded.valid & decoded.step = visit_step & decoded.channel = visit_channel then
          x := sample_of(visit_step, visit_channel);
          if decoded.word.sample != x | decoded.word.epoch != 0 then
            error "visit used a stale or overwritten word";
          endif;
          if taps_written then
            error "visit used taps that a load is writing";
          endif;
          clear_stage(decoded);
          on_time := false;
          visit_started := true;
          guard_step := visit_step;
          visit_timer := VISIT_CYCLES-1;
        elsif decoded.valid then
          error "decoded word belongs to another visit";
        elsif on_time then
          error "a write delayed a visit whose sample was written";
        endif;
      elsif visit_timer > 0 then
        visit_timer := visit_timer - 1;
      endif;

      -- pipeline registers move at the edge
      if read_register.valid then
        if decoded.valid then
          error "decoded word overwritten before its visit";
        endif;
        decoded := read_register;
      endif;
      read_register := macro_out;
      clear_stage(macro_out);

      -- prefetch the next visit in the first cycle of the visit in progress
      if visit_started & !request_valid & !prefetched & (REQUEST_IN_VISIT_CYCLE = true) then
        step := visit_step;
        channel := visit_channel;
        next_position(step, channel);
        if step < OUTPUT_STEPS+HISTORY then
          request_valid := true;
          request_step := step;
          request_channel := channel;
          request_ready := false;
          prefetched := true;
          on_time := offset(sample_of(step, channel), newest) <= 0;
          if GUARD_STEP_FROM_REQUEST then
            guard_step := step;
          endif;
        endif;
      endif;

      -- bank arbitration: the write goes first, the read retries next cycle
      if request_valid then
        x := sample_of(request_step, request_channel);
        if offset(x, newest) <= 0 then
          request_ready := true;
        endif;
        read_bank_busy := writing & w = request_channel;
        if request_ready & !read_bank_busy then
          macro_out.valid := true;
          macro_out.step := request_step;
          macro_out.channel := request_channel;
          macro_out.word := ring[x % SLOTS][request_channel];
          request_valid := false;
          request_ready := false;
        endif;
      endif;

      -- prefetch from a register, reaching the bank a cycle later
      if visit_started & !request_valid & !prefetched & (REQUEST_IN_VISIT_CYCLE = false) then
        step := visit_step;
        channel := visit_channel;
        next_position(step, channel);
        if step < OUTPUT_STEPS+HISTORY then
          request_valid := true;
          request_step := step;
          request_channel := channel;
          request_ready := false;
          prefetched := true;
          on_time := offset(sample_of(step, channel), newest) <= 0;
          if GUARD_STEP_FROM_REQUEST then
            guard_step := step;
          endif;
        endif;
      endif;

      -- visit end
      if visit_started & visit_timer = 0 then
        visit_started := false;
        prefetched := false;
        next_position(visit_step, visit_channel);
        if visit_step = OUTPUT_STEPS+HISTORY then
          capture := CAP_DONE;
          prefetched := false;
          on_time := false;
          undefine guard_step;
          undefine visit_step;
          undefine visit_channel;
          undefine visit_timer;
        endif;
      endif;
    endif;

    newest := newest_next;
    if handshake_cycle then
      handshake_cycle := false;
      if !taps_written then
        undefine load_used;
      endif;
    endif;
    if capture != CAP_RUN then
      end_run();
    endif;
  endrule;
endruleset;

rule "capture over"
  capture = CAP_DONE | capture = CAP_ABORTED | capture = CAP_REFUSED
==>
endrule;

-- a trigger just presented, at every edge of condition 5, with up to one frame written in part
ruleset distance: distance_t; d0: delay_t; d1: delay_t; written: 0..CHANNELS+1; spacing: spacing_t do
  startstate
    newest := 0;
    epoch := 0;
    fault_used := false;
    for i: 0..SLOTS-1 do
      for c: channel_t do
        ring[(i + MODULUS - SLOTS + 1) % SLOTS][c].sample := shift(newest, i - SLOTS + 1);
        ring[(i + MODULUS - SLOTS + 1) % SLOTS][c].epoch := 0;
      endfor;
    endfor;

    -- words after the frame at newest, written before the decision or between it and the handshake
    for k: 0..CHANNELS do
      if k < written then
        ring[shift(newest, 1 + k / CHANNELS) % SLOTS][k % CHANNELS].sample := shift(newest, 1 + k / CHANNELS);
      endif;
    endfor;
    frame_open := written % CHANNELS != 0;
    if frame_open then
      frame_sample := shift(newest, 1 + written / CHANNELS);
      frame_word := written % CHANNELS;
    else
      undefine frame_sample;
      undefine frame_word;
    endif;
    since_write := spacing;

    oldest := shift(newest, -distance);
    if written >= CHANNELS then
      newest := shift(newest, 1);
    endif;
    start[0] := shift(oldest, HISTORY + (d0 > d1 ? d0 : d1) - d0);
    start[1] := shift(oldest, HISTORY + (d0 > d1 ? d0 : d1) - d1);
    capture := CAP_DECIDE;
    decision_cycle := 1;
    set_loaded := true;
    window_nonempty := true;
    undefine early_loaded;
    undefine early_nonempty;
    load_used := false;
    taps_written := false;
    undefine handshake_cycle;

    request_valid := true;
    request_step := 0;
    request_channel := 0;
    request_ready := false;
    clear_stage(macro_out);
    clear_stage(read_register);
    clear_stage(decoded);
    visit_step := 0;
    visit_channel := 0;
    visit_timer := 0;
    visit_started := false;
    guard_step := 0;
    prefetched := false;
    on_time := false;
  endstartstate;
endruleset;

invariant "a slot still needed holds its sample until read or the guard fires"
  capture = CAP_RUN & request_valid & offset(sample_of(request_step, request_channel), newest) <= 0
  ->
  ring[sample_of(request_step, request_channel) % SLOTS][request_channel].sample
    = sample_of(request_step, request_channel);
