module ingest
  import secded_pkg::*;
(
  input  logic         ing_clk,
  input  logic         ing_rst,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic [31:0]  ing_data,
  input  logic         core_in_reset_ing,
  input  logic         core_reset_seen_ing,

  output logic         ing_item_valid,
  output logic [2:0]   ing_item_kind,
  output logic [23:0]  ing_item_sample,
  output logic [4:0]   ing_item_word,
  output logic [5:0]   ing_item_index,
  output logic [1:0]   ing_item_set,
  output logic [127:0] ing_item_data
);

  localparam logic [3:0] SYNC = 4'b1010;

  localparam logic [2:0] PACKET_DATA    = 3'd0;
  localparam logic [2:0] PACKET_TAP     = 3'd1;
  localparam logic [2:0] PACKET_DELAY   = 3'd2;
  localparam logic [2:0] PACKET_SCALE   = 3'd3;
  localparam logic [2:0] PACKET_LENGTH  = 3'd4;
  localparam logic [2:0] PACKET_INVERT  = 3'd5;

  localparam logic [2:0] KIND_RING   = 3'd0;
  localparam logic [2:0] KIND_TAP    = 3'd1;
  localparam logic [2:0] KIND_DELAY  = 3'd2;
  localparam logic [2:0] KIND_SCALE  = 3'd3;
  localparam logic [2:0] KIND_LENGTH = 3'd4;
  localparam logic [2:0] KIND_RESYNC = 3'd7;

  logic        word_valid;
  logic [31:0] word;
  logic        locked;
  logic [1:0]  links;
  logic        in_payload;
  logic        apply;
  logic [2:0]  packet_type;
  logic [5:0]  position;
  logic [23:0] argument;
  logic [95:0] tap_words;
  logic [38:0] mask;
  logic [38:0] mask_now;

  // clocks
  logic unit_clk;
  logic input_clk;
  logic argument_clk;
  logic mask_clk;
  logic tap_store;
  logic mask_update;

  clock_gate u_unit_gate (
    .clk         (ing_clk),
    .enable      (ing_valid | word_valid | ing_rst),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  clock_gate u_input_gate (
    .clk         (ing_clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  // input register
  always_ff @(posedge unit_clk) begin
    if (ing_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ing_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    word <= ing_data;
  end

  // header check
  logic [3:0] word_type;
  logic       zero_bits;
  logic       header_ok;
  logic [5:0] last_position;
  logic       has_payload;

  assign word_type = word[27:24];

  always_comb begin
    case (word_type)
      4'd0:    zero_bits = 1'b1;
      4'd1:    zero_bits = (word[23:10] == 14'd0) && (word[7:6] == 2'd0);
      4'd2:    zero_bits = (word[23:0] == 24'd0);
      4'd3:    zero_bits = (word[23:0] == 24'd0);
      4'd4:    zero_bits = (word[23:16] == 8'd0);
      4'd5:    zero_bits = (word[23:7] == 17'd0);
      default: zero_bits = 1'b0;
    endcase
  end

  assign header_ok = (word[31:28] == SYNC) && zero_bits;
  assign has_payload = (word_type != 4'(PACKET_LENGTH));

  always_comb begin
    case (packet_type)
      PACKET_DATA:   last_position = 6'd31;
      PACKET_TAP:    last_position = 6'd15;
      PACKET_INVERT: last_position = 6'd0;
      default:       last_position = 6'd63;
    endcase
  end

  // word roles
  logic header_word;
  logic payload_word;
  logic header_applied;
  logic header_bad;
  logic payload_applied;

  assign header_word = word_valid && !in_payload;
  assign payload_word = word_valid && in_payload;
  assign header_applied = header_word && header_ok && (locked || (links == 2'd2));
  assign header_bad = header_word && !header_ok && locked;
  assign payload_applied = payload_word && apply;

  // parser state
  always_ff @(posedge unit_clk) begin
    if (ing_rst) begin
      locked <= 1'b0;
      links <= 2'd0;
      in_payload <= 1'b0;
      apply <= 1'b0;
    end else if (header_word) begin
      if (header_ok) begin
        in_payload <= has_payload;
        apply <= header_applied;
        if (header_applied) begin
          locked <= 1'b1;
          links <= 2'd0;
        end else begin
          links <= links + 2'd1;
        end
      end else begin
        locked <= 1'b0;
        links <= 2'd0;
        apply <= 1'b0;
      end
    end else if (payload_word && (position == last_position)) begin
      in_payload <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (header_word) begin
      packet_type <= word_type[2:0];
      position <= 6'd0;
    end else if (payload_word) begin
      position <= position + 6'd1;
    end
  end

  // header argument
  clock_gate u_argument_gate (
    .clk         (ing_clk),
    .enable      (header_word && header_ok),
    .test_enable (scan_en),
    .gclk        (argument_clk)
  );

  always_ff @(posedge argument_clk) begin
    argument <= word[23:0];
  end

  // tap word assembly
  assign tap_store = payload_applied && (packet_type == PACKET_TAP);

  for (genvar j = 0; j < 3; j++) begin : g_tap_word
    logic tap_clk;

    clock_gate u_tap_gate (
      .clk         (ing_clk),
      .enable      (tap_store && (position[1:0] == 2'(j))),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge tap_clk) begin
      stored <= word;
    end

    assign tap_words[32 * j +: 32] = stored;
  end

  // diagnostic inversion mask
  logic ring_word;
  logic invert_word;

  assign ring_word = payload_applied && (packet_type == PACKET_DATA);
  assign invert_word = payload_applied && (packet_type == PACKET_INVERT);
  assign mask_update = ing_rst || core_reset_seen_ing || ring_word || invert_word;

  clock_gate u_mask_gate (
    .clk         (ing_clk),
    .enable      (mask_update),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  // A core reset seen at the last edge empties the pending mask before the word taken at that
  // edge applies, and that word is lost only if the core was in reset when it was taken.
  assign mask_now = core_reset_seen_ing ? 39'd0 : mask;

  // Masks of two inversion packets with no ring word between them add up,
  // because each applies to that same next word.
  always_ff @(posedge mask_clk) begin
    if (ing_rst || core_in_reset_ing || ring_word || !invert_word) begin
      mask <= 39'd0;
    end else begin
      mask <= mask_now ^ {argument[6:0], word};
    end
  end

  // items
  always_comb begin
    ing_item_valid = 1'b0;
    ing_item_kind = KIND_RING;
    ing_item_sample = argument;
    ing_item_word = position[4:0];
    ing_item_index = position;
    ing_item_set = argument[9:8];
    ing_item_data = {96'd0, word};

    if (header_bad) begin
      ing_item_valid = 1'b1;
      ing_item_kind = KIND_RESYNC;
    end else if (header_applied && (word_type == 4'(PACKET_LENGTH))) begin
      ing_item_valid = 1'b1;
      ing_item_kind = KIND_LENGTH;
      ing_item_data = {112'd0, word[15:0]};
    end else if (payload_applied) begin
      case (packet_type)
        PACKET_DATA: begin
          ing_item_valid = 1'b1;
          ing_item_kind = KIND_RING;
          ing_item_data = {89'd0, secded_encode(word) ^ mask_now};
        end
        PACKET_TAP: begin
          ing_item_valid = (position[1:0] == 2'd3);
          ing_item_kind = KIND_TAP;
          ing_item_word = {3'd0, position[3:2]};
          ing_item_index = argument[5:0];
          ing_item_data = {word, tap_words};
        end
        PACKET_DELAY: begin
          ing_item_valid = 1'b1;
          ing_item_kind = KIND_DELAY;
          ing_item_data = {112'd0, word[15:0]};
        end
        PACKET_SCALE: begin
          ing_item_valid = 1'b1;
          ing_item_kind = KIND_SCALE;
          ing_item_data = {112'd0, word[15:0]};
        end
        default: begin
          ing_item_valid = 1'b0;
        end
      endcase
    end
  end

endmodule
