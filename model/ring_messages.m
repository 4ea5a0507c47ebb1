const
  SLOTS: 4;
  CHANNELS: 2;
  HISTORY: 1;
  OUTPUT_STEPS: 2;

  -- stream faults and resets in one run: gaps, backward steps, lost lock, each reset
  FAULTS: 1;
  MODULUS: 16;
  EPOCHS: 2;

  -- the largest safe bound here, three below the depth; 508 at full size
  ACCEPT_MAX: 1;

  -- ring words that can be written between the accept rule's state read and the handshake
  DECISION_WRITES: 2;

  -- rules as decided; false gives the rule as first written
  START_AT_WHOLE_FRAME: true;
  CUT_FRAME_RESTARTS: true;
  RECHECK_AT_HANDSHAKE: true;

type
  sample_t: 0..MODULUS-1;
  offset_t: -MODULUS..MODULUS;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS;
  step_t: 0..OUTPUT_STEPS+HISTORY-1;
  output_step_t: 0..OUTPUT_STEPS-1;
  delay_t: 0..1;
  jump_t: -2..1;
  distance_t: -SLOTS-1..ACCEPT_MAX+1;
  taint_t: 0..HISTORY;
  status_t: 0..2;

  ring_word_t: record
    sample: sample_t;
    epoch: epoch_t;
  end;

  capture_state_t: enum { CAP_IDLE, CAP_RUN, CAP_END };
  trigger_state_t: enum { TRIG_IDLE, TRIG_DECIDED };
  word_kind_t: enum { WORD_HEADER, WORD_DATA, WORD_TRAILER };

  out_word_t: record
    kind: word_kind_t;
    step: output_step_t;
    channel: channel_t;
    bad: boolean;
    status: status_t;
    steps: 0..OUTPUT_STEPS;
  end;

var
  -- channelizer and parser
  source_active: boolean;
  source_sample: sample_t;
  source_word: channel_t;
  source_expected: sample_t;
  source_epoch: epoch_t;

  -- resets
  ing_reset: boolean;
  core_reset: boolean;
  out_reset: boolean;
  out_reset_seen: boolean;
  resets_enabled: boolean;
  faults_left: 0..FAULTS;

  -- ring and window
  ring: array [slot_t] of array [channel_t] of ring_word_t;
  window_empty: boolean;
  window_start_set: boolean;
  window_start: sample_t;
  window_newest: sample_t;
  window_epoch: epoch_t;
  frame_open: boolean;
  frame_sample: sample_t;
  frame_word: channel_t;
  frame_cut: boolean;

  -- trigger
  trigger: trigger_state_t;
  trigger_accept: boolean;
  trigger_sample: sample_t;
  trigger_delay: array [channel_t] of delay_t;
  trigger_epoch: epoch_t;
  trigger_spoiled: boolean;
  decision_writes: 0..DECISION_WRITES;

  -- capture
  capture: capture_state_t;
  capture_status: status_t;
  capture_epoch: epoch_t;
  capture_start: array [channel_t] of sample_t;
  capture_oldest: sample_t;
  capture_step: step_t;
  capture_channel: channel_t;
  capture_waiting: boolean;
  capture_taint: array [channel_t] of taint_t;
  header_pending: boolean;

  -- read request and data in flight
  request_full: boolean;
  request_sample: sample_t;
  response_full: boolean;
  response_word: ring_word_t;

  -- filter result in flight
  result_full: boolean;
  result_step: output_step_t;
  result_channel: channel_t;
  result_bad: boolean;
  packed_steps: 0..OUTPUT_STEPS;

  -- receiver
  receiver_open: boolean;
  receiver_words: 0..OUTPUT_STEPS*CHANNELS;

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

function oldest_live(): sample_t;
begin
  return shift(capture_oldest, capture_step);
end;

function visit_sample(): sample_t;
begin
  return shift(capture_start[capture_channel], capture_step - HISTORY);
end;

procedure clear_in_flight();
begin
  request_full := false;
  undefine request_sample;
  response_full := false;
  undefine response_word;
  result_full := false;
  undefine result_step;
  undefine result_channel;
  undefine result_bad;
end;

procedure clear_capture();
begin
  undefine capture_epoch;
  undefine capture_start;
  undefine capture_oldest;
  undefine capture_step;
  undefine capture_channel;
  undefine capture_taint;
  capture_waiting := false;
end;

procedure clear_trigger();
begin
  trigger := TRIG_IDLE;
  undefine trigger_accept;
  undefine trigger_sample;
  undefine trigger_delay;
  undefine trigger_epoch;
  trigger_spoiled := false;
  decision_writes := 0;
end;

procedure receive(w: out_word_t);
begin
  if out_reset | out_reset_seen then
    return;
  endif;

  switch w.kind
  case WORD_HEADER:
    receiver_open := true;
    receiver_words := 0;
  case WORD_DATA:
    if !receiver_open then
      error "data word outside a capture";
    endif;
    if w.bad then
      error "data word computed from a wrong sample";
    endif;
    if receiver_words = OUTPUT_STEPS*CHANNELS then
      error "more data words than the capture length";
    endif;
    if w.step * CHANNELS + w.channel != receiver_words then
      error "data word out of step order";
    endif;
    receiver_words := receiver_words + 1;
  case WORD_TRAILER:
    if !receiver_open then
      error "trailer outside a capture";
    endif;
    if w.steps * CHANNELS > receiver_words | receiver_words >= (w.steps + 1) * CHANNELS then
      error "trailer step count differs from the words sent";
    endif;
    if w.status = 0 & w.steps != OUTPUT_STEPS then
      error "completed capture short of its length";
    endif;
    receiver_open := false;
    undefine receiver_words;
  endswitch;
end;

procedure abort_capture(status: status_t);
begin
  if capture = CAP_RUN then
    clear_in_flight();
    clear_capture();
    capture := CAP_END;
    capture_status := status;
  endif;
end;

procedure end_without_trailer();
begin
  clear_in_flight();
  clear_capture();
  capture := CAP_IDLE;
  undefine capture_status;
  header_pending := false;
  packed_steps := 0;
end;

procedure restart_window();
begin
  window_empty := true;
  window_start_set := false;
  undefine window_start;
  undefine window_newest;
  undefine window_epoch;
  abort_capture(2);
  if trigger = TRIG_DECIDED then
    trigger_spoiled := true;
  endif;
end;

-- ring write port, valid window and guard
procedure ring_write(s: sample_t; w: channel_t; e: epoch_t);
var cell: ring_word_t;
begin
  if core_reset then
    return;
  endif;

  if trigger = TRIG_DECIDED then
    decision_writes := decision_writes + 1;
  endif;

  if w = 0 then
    if !window_empty & (s != shift(window_newest, 1) | (CUT_FRAME_RESTARTS & frame_cut)) then
      restart_window();
    endif;
    if window_empty & (!window_start_set | START_AT_WHOLE_FRAME) then
      window_start := s;
      window_start_set := true;
    endif;
    frame_open := true;
    frame_sample := s;
    frame_word := 0;
    frame_cut := false;
  endif;

  -- the guard sees every write, whole frame or not
  if capture = CAP_RUN then
    if offset(s, oldest_live()) >= SLOTS then
      abort_capture(1);
    endif;
  endif;

  cell.sample := s;
  cell.epoch := e;
  ring[s % SLOTS][w] := cell;

  if frame_open & frame_sample = s & frame_word = w then
    if w = CHANNELS-1 then
      if window_empty then
        window_empty := false;
        window_epoch := e;
      endif;
      window_newest := s;
      frame_open := false;
      undefine frame_sample;
      undefine frame_word;
    else
      frame_word := w + 1;
    endif;
  else
    frame_open := false;
    undefine frame_sample;
    undefine frame_word;
  endif;
end;

procedure ring_resync();
begin
  if core_reset then
    return;
  endif;
  if frame_open then
    frame_cut := true;
  endif;
  frame_open := false;
  undefine frame_sample;
  undefine frame_word;
end;

-- stream source
-- next frame index: the stream's own continuation, a forward gap, or a backward step
ruleset jump: jump_t do
  rule "frame start"
    !ing_reset & !source_active & (jump = 0 | faults_left > 0)
    & !(trigger = TRIG_DECIDED & decision_writes = DECISION_WRITES)
  ==>
    var s: sample_t;
  begin
    s := shift(source_expected, jump);
    if jump != 0 then
      faults_left := faults_left - 1;
    endif;
    if s != source_expected then
      source_epoch := (source_epoch + 1) % EPOCHS;
    endif;
    ring_write(s, 0, source_epoch);
    source_sample := s;
    source_active := true;
    source_word := 1;
  endrule;
endruleset;

rule "frame word"
  !ing_reset & source_active
  & !(trigger = TRIG_DECIDED & decision_writes = DECISION_WRITES)
==>
  ring_write(source_sample, source_word, source_epoch);
  if source_word = CHANNELS-1 then
    source_active := false;
    source_expected := shift(source_sample, 1);
    undefine source_sample;
    undefine source_word;
  else
    source_word := source_word + 1;
  endif;
endrule;

rule "parser loses lock in a frame"
  !ing_reset & source_active & faults_left > 0
==>
  faults_left := faults_left - 1;
  ring_resync();
  source_active := false;
  source_expected := shift(source_sample, 1);
  undefine source_sample;
  undefine source_word;
endrule;

-- trigger decision and handshake
-- triggers placed around the edges of the accept rule; any other trigger is refused like these
ruleset distance: distance_t; d0: delay_t; d1: delay_t do
  rule "trigger decided"
    !core_reset & trigger = TRIG_IDLE
  ==>
    var oldest: sample_t;
    var depth: offset_t;
    var accept: boolean;
  begin
    accept := capture = CAP_IDLE & !window_empty & !out_reset_seen;
    if accept then
      oldest := shift(window_newest, -distance);
      depth := offset(window_newest, window_start);
      if depth > ACCEPT_MAX then
        depth := ACCEPT_MAX;
      endif;
      accept := -SLOTS <= distance & distance <= depth;
    endif;
    trigger := TRIG_DECIDED;
    trigger_accept := accept;
    decision_writes := 0;
    trigger_spoiled := false;
    if accept then
      trigger_sample := shift(oldest, (d0 > d1 ? d0 : d1) + HISTORY);
      trigger_delay[0] := d0;
      trigger_delay[1] := d1;
      trigger_epoch := window_epoch;
    endif;
  endrule;
endruleset;

rule "trigger handshake"
  trigger = TRIG_DECIDED
==>
  var accept: boolean;
begin
  accept := trigger_accept;
  if RECHECK_AT_HANDSHAKE & (trigger_spoiled | out_reset_seen) then
    accept := false;
  endif;
  if accept then
    if capture != CAP_IDLE then
      error "capture started while one is running";
    endif;
    capture := CAP_RUN;
    undefine capture_status;
    capture_epoch := trigger_epoch;
    for c: channel_t do
      capture_start[c] := shift(trigger_sample, -trigger_delay[c]);
      capture_taint[c] := 0;
    endfor;
    capture_oldest := shift(trigger_sample, -(trigger_delay[0] > trigger_delay[1] ? trigger_delay[0] : trigger_delay[1]) - HISTORY);
    capture_step := 0;
    capture_channel := 0;
    capture_waiting := false;
    header_pending := true;
    packed_steps := 0;
  endif;
  clear_trigger();
endrule;

-- capture engine
rule "read request"
  capture = CAP_RUN & !header_pending & !capture_waiting & !request_full & !response_full
  & !window_empty & offset(visit_sample(), window_newest) <= 0
==>
  request_full := true;
  request_sample := visit_sample();
  capture_waiting := true;
endrule;

rule "ring read"
  request_full
==>
  if capture != CAP_RUN then
    error "read request outside a capture";
  endif;
  response_full := true;
  response_word := ring[request_sample % SLOTS][capture_channel];
  request_full := false;
  undefine request_sample;
endrule;

rule "visit"
  response_full & !result_full
==>
  var good: boolean;
  var bad: boolean;
begin
  if capture != CAP_RUN | !capture_waiting then
    error "read data that no visit expects";
  endif;

  good := response_word.sample = visit_sample() & response_word.epoch = capture_epoch;
  bad := !good | capture_taint[capture_channel] > 0;
  if good then
    if capture_taint[capture_channel] > 0 then
      capture_taint[capture_channel] := capture_taint[capture_channel] - 1;
    endif;
  else
    capture_taint[capture_channel] := HISTORY;
  endif;

  if capture_step >= HISTORY then
    result_full := true;
    result_step := capture_step - HISTORY;
    result_channel := capture_channel;
    result_bad := bad;
  endif;

  response_full := false;
  undefine response_word;
  capture_waiting := false;

  if capture_channel = CHANNELS-1 then
    if capture_step = OUTPUT_STEPS+HISTORY-1 then
      capture := CAP_END;
      capture_status := 0;
      clear_capture();
    else
      capture_step := capture_step + 1;
      capture_channel := 0;
    endif;
  else
    capture_channel := capture_channel + 1;
  endif;
endrule;

-- output packer
rule "header"
  header_pending
==>
  var w: out_word_t;
begin
  undefine w;
  w.kind := WORD_HEADER;
  receive(w);
  header_pending := false;
endrule;

rule "data word"
  result_full
==>
  var w: out_word_t;
begin
  if capture = CAP_IDLE then
    error "result outside a capture";
  endif;
  undefine w;
  w.kind := WORD_DATA;
  w.step := result_step;
  w.channel := result_channel;
  w.bad := result_bad;
  receive(w);
  if result_channel = CHANNELS-1 then
    packed_steps := packed_steps + 1;
  endif;
  result_full := false;
  undefine result_step;
  undefine result_channel;
  undefine result_bad;
endrule;

rule "trailer"
  capture = CAP_END & !result_full & !header_pending
==>
  var w: out_word_t;
begin
  undefine w;
  w.kind := WORD_TRAILER;
  w.status := capture_status;
  w.steps := packed_steps;
  receive(w);
  capture := CAP_IDLE;
  undefine capture_status;
  packed_steps := 0;
endrule;

rule "no further resets"
  resets_enabled
==>
  resets_enabled := false;
endrule;

-- ingest domain reset
rule "ingest reset"
  resets_enabled & faults_left > 0 & !ing_reset
==>
  faults_left := faults_left - 1;
  ing_reset := true;
  source_active := false;
  undefine source_sample;
  undefine source_word;
  if !core_reset then
    frame_open := false;
    undefine frame_sample;
    undefine frame_word;
    frame_cut := false;
    restart_window();
  endif;
endrule;

rule "ingest reset ends"
  ing_reset
==>
  ing_reset := false;
endrule;

-- core domain reset
rule "core reset"
  resets_enabled & faults_left > 0 & !core_reset
==>
  faults_left := faults_left - 1;
  core_reset := true;
  end_without_trailer();
  clear_trigger();
  window_empty := true;
  window_start_set := false;
  undefine window_start;
  undefine window_newest;
  undefine window_epoch;
  frame_open := false;
  frame_cut := false;
  undefine frame_sample;
  undefine frame_word;
endrule;

rule "core reset ends"
  core_reset
==>
  core_reset := false;
endrule;

-- output domain reset, with the core side's view through its synchronizer
rule "output reset"
  resets_enabled & faults_left > 0 & !out_reset & !out_reset_seen
==>
  faults_left := faults_left - 1;
  out_reset := true;
  receiver_open := false;
  undefine receiver_words;
endrule;

rule "core sees output reset"
  out_reset & !out_reset_seen
==>
  out_reset_seen := true;
  if capture != CAP_IDLE then
    end_without_trailer();
  endif;
endrule;

rule "output reset ends"
  out_reset & out_reset_seen
==>
  out_reset := false;
endrule;

rule "core sees output reset end"
  !out_reset & out_reset_seen
==>
  out_reset_seen := false;
endrule;

startstate
  -- an epoch that no frame carries marks a slot never written
  for i: slot_t do
    for c: channel_t do
      ring[i][c].sample := 0;
      ring[i][c].epoch := EPOCHS;
    endfor;
  endfor;
  resets_enabled := true;
  faults_left := FAULTS;
  source_active := false;
  undefine source_sample;
  undefine source_word;
  source_expected := 0;
  source_epoch := 0;
  ing_reset := false;
  core_reset := false;
  out_reset := false;
  out_reset_seen := false;
  window_empty := true;
  window_start_set := false;
  undefine window_start;
  undefine window_newest;
  undefine window_epoch;
  frame_open := false;
  frame_cut := false;
  undefine frame_sample;
  undefine frame_word;
  clear_trigger();
  capture := CAP_IDLE;
  undefine capture_status;
  clear_capture();
  header_pending := false;
  clear_in_flight();
  packed_steps := 0;
  receiver_open := false;
  undefine receiver_words;
endstartstate;

-- with resets switched off for good, every capture must still reach its trailer
liveness "every capture ends"
  capture = CAP_IDLE | resets_enabled;
