module rewind (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        item_valid,
  input  logic [2:0]  item_kind,
  input  logic [5:0]  item_index,
  input  logic [15:0] item_data,
  input  logic        ing_in_reset,
  input  logic        out_in_reset,
  output logic [15:0] delay_max,
  input  logic        trig_busy,
  input  logic        cap_start,
  input  logic [23:0] cap_sample,
  input  logic [15:0] cap_dm,
  input  logic [23:0] cap_oldest,
  output logic        cap_active,
  output logic        cap_abort,
  output logic        cap_finish,
  output logic [1:0]  cap_status,
  input  logic        trailer_written,
  input  logic        tap_ready,
  output logic        guard_armed,
  output logic [23:0] oldest_live,
  input  logic        guard_abort,
  input  logic        window_restart,
  input  logic [23:0] window_newest,
  output logic        read_request,
  output logic [5:0]  read_channel,
  output logic [8:0]  read_sample,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [15:0] read_data,
  input  logic        read_corrected,
  input  logic        read_uncorrectable,
  output logic        visit_valid,
  output logic [5:0]  visit_channel,
  output logic [15:0] visit_sample,
  output logic        visit_output,
  output logic        visit_corrected,
  output logic        visit_uncorrectable,
  input  logic        res_valid,
  input  logic [4:0]  fifo_free,
  input  logic        word_written
);

  typedef enum logic [2:0] {
    IDLE,
    OFFSETS,
    RUN,
    DRAIN,
    TRAILER
  } phase_t;

  typedef struct packed {
    logic [15:0] data;
    logic        corrected;
    logic        uncorrectable;
  } fetched_t;

  localparam int CHANNELS = 64;
  localparam int TREE_LEVELS = 6;
  localparam int TREE_ROWS [TREE_LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};
  localparam logic [15:0] LENGTH_RESET = 16'd64;
  localparam logic [1:0] PREFETCH_DEPTH = 2'd2;

  // room for the word of this visit and the trailer
  localparam logic [5:0] ROOM_MARGIN = 6'd2;

  phase_t      phase;
  logic        control_enable;
  logic        control_clk;
  logic        staging_clk;
  logic        committed_clk;
  logic        visit_clk;
  logic        abort_now;
  logic        abort_trailer;
  logic [1:0]  abort_status;

  logic        delay_item;
  logic        resync_item;
  logic        table_first;
  logic        table_next;
  logic        table_shift;
  logic        table_run;
  logic [5:0]  table_index;
  logic        table_pending;
  logic [15:0] staged_max;
  logic        commit;
  logic [15:0] staging [CHANNELS];
  logic [15:0] committed [CHANNELS];
  logic [15:0] offset [CHANNELS];
  logic [15:0] length;
  logic [16:0] capture_steps;
  logic [23:0] capture_base;

  logic        multiply_run;
  logic [5:0]  multiply_channel;
  logic        factor_valid;
  logic [5:0]  factor_channel;
  logic [15:0] factor;
  logic [63:0] tree_rows;
  logic        rows_valid;
  logic [5:0]  rows_channel;
  logic [31:0] product_sum [2];
  logic [15:0] product_high;

  logic        generate_valid;
  logic [5:0]  generate_channel;
  logic [16:0] generate_steps;
  logic        generate_last;
  logic [23:0] generate_base;
  logic        generate_take;
  logic        lookup_valid;
  logic [5:0]  lookup_channel;
  logic [23:0] lookup_base;
  logic [15:0] lookup_delay;
  logic        lookup_load;
  logic        address_valid;
  logic [5:0]  address_channel;
  logic [23:0] address_sample;
  logic        address_load;
  logic        request_valid;
  logic [5:0]  request_channel;
  logic [23:0] request_sample;
  logic        request_fresh;
  logic        request_written;
  logic        request_load;
  logic [1:0]  prefetch_count;

  fetched_t    queue_head;
  fetched_t    queue_tail;
  fetched_t    fetched;
  logic [1:0]  queue_count;
  logic        queue_push;

  logic        issue;
  logic [1:0]  spacing;
  logic        first_visit;
  logic [5:0]  next_channel;
  logic [3:0]  fill_left;
  logic [16:0] visit_steps;
  logic        visit_last;
  logic        step_end;
  logic [4:0]  reserved;
  logic [2:0]  in_flight;
  logic        room;

  assign cap_active = cap_start | (phase != IDLE);

  // unit gate
  assign control_enable = core_rst | cap_start | (phase != IDLE) | item_valid | ing_in_reset
                        | table_pending | visit_valid | cap_abort | cap_finish;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // delay table staging, shifted in index order
  assign delay_item = item_valid & (item_kind == 3'd2);
  assign resync_item = item_valid & (item_kind == 3'd7);
  assign table_first = delay_item & (item_index == 6'd0);
  assign table_next = delay_item & table_run & (item_index == table_index);
  assign table_shift = table_first | table_next;

  // The trigger reads K_max while it decides, so a commit waits for both the decision and the
  // capture that it may start.
  assign commit = table_pending & ~cap_active & ~trig_busy;

  always_ff @(posedge control_clk) begin
    if (core_rst || ing_in_reset || resync_item) begin
      table_run <= 1'b0;
    end else if (delay_item) begin
      table_run <= table_shift & (item_index != 6'd63);
    end
  end

  always_ff @(posedge control_clk) begin
    if (table_shift) begin
      table_index <= item_index + 6'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (table_first) begin
      staged_max <= item_data;
    end else if (table_next && item_data > staged_max) begin
      staged_max <= item_data;
    end
  end

  // A table that starts while an earlier one waits for the capture to end overwrites the
  // staging copy, so the waiting table is given up.
  always_ff @(posedge control_clk) begin
    if (core_rst || table_first) begin
      table_pending <= 1'b0;
    end else if (table_next && item_index == 6'd63) begin
      table_pending <= 1'b1;
    end else if (commit) begin
      table_pending <= 1'b0;
    end
  end

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (table_shift),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit | core_rst),
    .test_enable (scan_en),
    .gclk        (committed_clk)
  );

  for (genvar index = 0; index < CHANNELS; index++) begin : g_table
    if (index == CHANNELS - 1) begin : g_last
      always_ff @(posedge staging_clk) begin
        staging[index] <= item_data;
      end
    end else begin : g_body
      always_ff @(posedge staging_clk) begin
        staging[index] <= staging[index+1];
      end
    end

    always_ff @(posedge committed_clk) begin
      if (core_rst) begin
        committed[index] <= '0;
      end else begin
        committed[index] <= staging[index];
      end
    end
  end

  always_ff @(posedge committed_clk) begin
    if (core_rst) begin
      delay_max <= '0;
    end else begin
      delay_max <= staged_max;
    end
  end

  // capture length
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      length <= LENGTH_RESET;
    end else if (item_valid && item_kind == 3'd4) begin
      length <= item_data;
    end
  end

  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      capture_steps <= {1'b0, length} + 17'd15;
      capture_base <= cap_sample - 24'd15;
    end
  end

  // Aborts. A restart or an output reset in the handshake cycle also ends the new capture.
  assign abort_trailer = cap_start | (phase == OFFSETS) | (phase == RUN) | (phase == DRAIN);
  assign abort_now = out_in_reset ? cap_active
                   : abort_trailer & (window_restart | (guard_armed & guard_abort));
  assign abort_status = window_restart ? 2'd2 : 2'd1;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      phase <= IDLE;
    end else if (abort_now) begin
      phase <= out_in_reset ? IDLE : TRAILER;
    end else begin
      case (phase)
        IDLE:    phase <= cap_start ? OFFSETS : IDLE;
        OFFSETS: phase <= (rows_valid && rows_channel == 6'd63) ? RUN : OFFSETS;
        RUN:     phase <= (issue && visit_last && next_channel == 6'd63) ? DRAIN : RUN;
        DRAIN:   phase <= (in_flight == '0) ? TRAILER : DRAIN;
        default: phase <= trailer_written ? IDLE : TRAILER;
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      cap_abort <= 1'b0;
      cap_finish <= 1'b0;
    end else begin
      cap_abort <= abort_now;
      cap_finish <= (abort_now & ~out_in_reset) | ((phase == DRAIN) & (in_flight == '0));
    end
  end

  always_ff @(posedge control_clk) begin
    if (abort_now) begin
      cap_status <= abort_status;
    end else if (phase == DRAIN) begin
      cap_status <= 2'd0;
    end
  end

  // start offsets, D_c = floor(DM x K_c / 65536), one channel a cycle
  always_ff @(posedge control_clk) begin
    if (core_rst || abort_now) begin
      multiply_run <= 1'b0;
    end else if (cap_start) begin
      multiply_run <= 1'b1;
    end else if (multiply_channel == 6'd63) begin
      multiply_run <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      multiply_channel <= '0;
    end else if (multiply_run) begin
      multiply_channel <= multiply_channel + 6'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst || abort_now) begin
      factor_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      factor_valid <= multiply_run;
      rows_valid <= factor_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (multiply_run) begin
      factor <= committed[multiply_channel];
      factor_channel <= multiply_channel;
    end
    if (factor_valid) begin
      product_sum[0] <= tree_rows[31:0];
      product_sum[1] <= tree_rows[63:32];
      rows_channel <= factor_channel;
    end
  end

  // carry-save tree of DM x K_c, two rows left for the adder
  function automatic logic [63:0] product_rows(logic [15:0] multiplicand, logic [15:0] multiplier);
    logic [31:0] rows [16];
    logic [31:0] next [16];
    int          groups;

    for (int row = 0; row < 16; row++) begin
      rows[row] = {16'd0, multiplicand & {16{multiplier[row]}}} << row;
    end

    for (int level = 0; level < TREE_LEVELS; level++) begin
      groups = TREE_ROWS[level] / 3;
      next = '{default: '0};
      for (int group = 0; group < 5; group++) begin
        if (group < groups) begin
          next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
          next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
        end
      end
      for (int row = 0; row < 16; row++) begin
        if (row >= 3*groups && row < TREE_ROWS[level]) begin
          next[row-groups] = rows[row];
        end
      end
      rows = next;
    end

    return {rows[1], rows[0]};
  endfunction

  assign tree_rows = product_rows(cap_dm, factor);
  assign product_high = 16'((product_sum[0] + product_sum[1]) >> 16);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_offset
    logic        offset_clk;
    logic [15:0] offset_value;

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (rows_valid & (rows_channel == channel)),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset_value <= product_high;
    end

    assign offset[channel] = offset_value;
  end

  // read addresses, one pipeline from the step and channel to the request
  assign request_load = address_valid & (~request_valid | read_grant);
  assign address_load = lookup_valid & (~address_valid | request_load);
  assign lookup_load = generate_valid & (~lookup_valid | address_load);
  assign generate_take = lookup_load;

  always_ff @(posedge control_clk) begin
    if (core_rst || abort_now) begin
      generate_valid <= 1'b0;
    end else if (phase == OFFSETS) begin
      generate_valid <= rows_valid & (rows_channel == 6'd63);
    end else if (phase != RUN) begin
      generate_valid <= 1'b0;
    end else if (generate_take && generate_channel == 6'd63 && generate_last) begin
      generate_valid <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (phase == OFFSETS) begin
      generate_channel <= '0;
      generate_steps <= capture_steps;
      generate_last <= 1'b0;
      generate_base <= capture_base;
    end else if (generate_take) begin
      generate_channel <= generate_channel + 6'd1;
      if (generate_channel == 6'd63) begin
        generate_steps <= generate_steps - 17'd1;
        generate_last <= (generate_steps == 17'd2);
        generate_base <= generate_base + 24'd1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst || phase != RUN) begin
      lookup_valid <= 1'b0;
      address_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load | (lookup_valid & ~address_load);
      address_valid <= address_load | (address_valid & ~request_load);
      request_valid <= request_load | (request_valid & ~read_grant);
    end
  end

  always_ff @(posedge control_clk) begin
    if (lookup_load) begin
      lookup_channel <= generate_channel;
      lookup_base <= generate_base;
      lookup_delay <= offset[generate_channel];
    end
    if (address_load) begin
      address_channel <= lookup_channel;
      address_sample <= lookup_base - {8'd0, lookup_delay};
    end
    if (request_load) begin
      request_channel <= address_channel;
      request_sample <= address_sample;
    end
  end

  // The written check needs a cycle after each new address, so a request goes out at most
  // every second cycle.
  always_ff @(posedge control_clk) begin
    request_fresh <= ~request_load;
    request_written <= $signed(window_newest - request_sample) >= 24'sd0;
  end

  assign read_request = request_valid & request_fresh & request_written & (prefetch_count != PREFETCH_DEPTH)
                      & (phase == RUN);
  assign read_channel = request_channel;
  assign read_sample = request_sample[8:0];

  // prefetched words
  always_ff @(posedge control_clk) begin
    if (core_rst || phase != RUN) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, read_grant} - {1'b0, issue};
    end
  end

  assign queue_push = read_valid & (phase == RUN);
  assign fetched = '{data: read_data, corrected: read_corrected, uncorrectable: read_uncorrectable};

  always_ff @(posedge control_clk) begin
    if (core_rst || phase != RUN) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, issue};
    end
  end

  always_ff @(posedge control_clk) begin
    if (queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && issue))) begin
      queue_head <= fetched;
    end else if (issue) begin
      queue_head <= queue_tail;
    end
    if (queue_push) begin
      queue_tail <= fetched;
    end
  end

  // visits
  assign room = ({1'b0, fifo_free} >= {1'b0, reserved} + ROOM_MARGIN);

  assign issue = (phase == RUN) & ~abort_now & (queue_count != 2'd0) & (spacing == 2'd0)
               & (tap_ready | ~first_visit) & ((fill_left != 4'd0) | room);

  assign step_end = issue & (next_channel == 6'd63);

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      spacing <= '0;
    end else if (issue) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      first_visit <= 1'b1;
      next_channel <= '0;
      fill_left <= 4'd15;
      visit_last <= 1'b0;
      oldest_live <= cap_oldest;
    end else if (phase == OFFSETS) begin
      visit_steps <= capture_steps;
    end else if (issue) begin
      first_visit <= 1'b0;
      next_channel <= next_channel + 6'd1;
      if (step_end) begin
        if (fill_left != 4'd0) begin
          fill_left <= fill_left - 4'd1;
        end
        visit_steps <= visit_steps - 17'd1;
        visit_last <= (visit_steps == 17'd2);
        oldest_live <= oldest_live + 24'd1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      guard_armed <= 1'b0;
    end else begin
      guard_armed <= ((phase == IDLE) & cap_start | (phase == OFFSETS) | (phase == RUN) & ~(step_end & visit_last))
                   & ~abort_now;
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= issue;
    end
  end

  clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_channel <= next_channel;
    visit_sample <= queue_head.data;
    visit_output <= (fill_left == 4'd0);
    visit_corrected <= queue_head.corrected;
    visit_uncorrectable <= queue_head.uncorrectable;
  end

  // output words promised to the queue, the header first
  always_ff @(posedge control_clk) begin
    if (cap_start) begin
      reserved <= 5'd1;
    end else begin
      reserved <= reserved + {4'd0, issue & (fill_left == 4'd0) & next_channel[0]} - {4'd0, word_written};
    end
  end

  // results still in the filter, which drops them all on an abort
  always_ff @(posedge control_clk) begin
    if (core_rst || cap_start || cap_abort) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'd0, issue} - {2'd0, res_valid};
    end
  end

endmodule
