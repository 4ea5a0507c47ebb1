module honfleur_drb (
  input  logic        core_clk,
  input  logic        ing_clk,
  input  logic        out_clk,
  input  logic        core_rst_n,
  input  logic        ing_rst_n,
  input  logic        out_rst_n,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  input  logic        trig_valid,
  input  logic [63:0] trig_data,
  output logic        trig_ready,
  output logic        trig_accept,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_ctrl,
  input  logic        out_credit,
  output logic        out_credit_ready,
  input  logic        scan_en,
  // scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic         core_rst_n_sync;
  logic         ing_rst_n_sync;
  logic         out_rst_n_sync;
  logic         core_rst;
  logic         ing_rst;
  logic         out_rst;

  logic         ing_item_valid;
  logic [2:0]   ing_item_kind;
  logic [23:0]  ing_item_sample;
  logic [4:0]   ing_item_word;
  logic [5:0]   ing_item_index;
  logic [1:0]   ing_item_set;
  logic [127:0] ing_item_data;
  logic         core_in_reset_ing;
  logic         core_reset_seen_ing;

  logic         item_valid;
  logic [2:0]   item_kind;
  logic [23:0]  item_sample;
  logic [4:0]   item_word;
  logic [5:0]   item_index;
  logic [1:0]   item_set;
  logic [127:0] item_data;
  logic         ing_in_reset;
  logic         out_in_reset;

  logic         window_empty;
  logic [23:0]  window_newest;
  logic [8:0]   window_span;
  logic         window_restart;
  logic         guard_armed;
  logic [23:0]  oldest_live;
  logic         guard_abort;
  logic         read_request;
  logic [5:0]   read_channel;
  logic [8:0]   read_sample;
  logic         read_grant;
  logic         read_valid;
  logic [15:0]  read_data;
  logic         read_corrected;
  logic         read_uncorrectable;

  logic [15:0]  delay_max;
  logic         trig_busy;
  logic         cap_start;
  logic [23:0]  cap_sample;
  logic [15:0]  cap_dm;
  logic [1:0]   cap_set;
  logic [7:0]   cap_tag;
  logic [23:0]  cap_oldest;
  logic         cap_active;
  logic         cap_abort;
  logic         cap_finish;
  logic [1:0]   cap_status;

  logic         visit_valid;
  logic [5:0]   visit_channel;
  logic [15:0]  visit_sample;
  logic         visit_output;
  logic         visit_corrected;
  logic         visit_uncorrectable;
  logic [3:0]   set_loaded;
  logic         load_dropped;
  logic         tap_ready;
  logic         tap_valid;
  logic [1:0]   tap_quarter;
  logic [127:0] tap_data;
  logic         res_valid;
  logic [5:0]   res_channel;
  logic         res_output;
  logic [31:0]  res_data;

  logic         fifo_wr_valid;
  logic [64:0]  fifo_wr_data;
  logic [4:0]   fifo_free;
  logic         word_written;
  logic         trailer_written;
  logic         fifo_rd_valid;
  logic [64:0]  fifo_rd_data;
  logic         fifo_rd_take;

  // reset synchronizers, the port as data
  sync_2ff u_core_reset_sync (
    .clk  (core_clk),
    .init (1'b0),
    .d    (core_rst_n),
    .q    (core_rst_n_sync)
  );

  sync_2ff u_ing_reset_sync (
    .clk  (ing_clk),
    .init (1'b0),
    .d    (ing_rst_n),
    .q    (ing_rst_n_sync)
  );

  sync_2ff u_out_reset_sync (
    .clk  (out_clk),
    .init (1'b0),
    .d    (out_rst_n),
    .q    (out_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ing_rst = ~ing_rst_n_sync;
  assign out_rst = ~out_rst_n_sync;

  // The credit counter counts at exactly the edges that find the output synchronizer's
  // second stage high, so the formatter takes that register as its credit handshake.
  assign out_credit_ready = out_rst_n_sync;

  // ingest
  ingest u_ingest (
    .ing_clk           (ing_clk),
    .ing_rst           (ing_rst),
    .scan_en           (scan_en),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .core_in_reset_ing   (core_in_reset_ing),
    .core_reset_seen_ing (core_reset_seen_ing),
    .ing_item_valid    (ing_item_valid),
    .ing_item_kind     (ing_item_kind),
    .ing_item_sample   (ing_item_sample),
    .ing_item_word     (ing_item_word),
    .ing_item_index    (ing_item_index),
    .ing_item_set      (ing_item_set),
    .ing_item_data     (ing_item_data)
  );

  ing_to_core u_ing_to_core (
    .ing_clk           (ing_clk),
    .ing_rst           (ing_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .ing_item_valid    (ing_item_valid),
    .ing_item_kind     (ing_item_kind),
    .ing_item_sample   (ing_item_sample),
    .ing_item_word     (ing_item_word),
    .ing_item_index    (ing_item_index),
    .ing_item_set      (ing_item_set),
    .ing_item_data     (ing_item_data),
    .core_in_reset_ing   (core_in_reset_ing),
    .core_reset_seen_ing (core_reset_seen_ing),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_sample       (item_sample),
    .item_word         (item_word),
    .item_index        (item_index),
    .item_set          (item_set),
    .item_data         (item_data),
    .ing_in_reset      (ing_in_reset)
  );

  // ring
  ring_buffer u_ring_buffer (
    .clk                (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .item_valid         (item_valid),
    .item_kind          (item_kind),
    .item_sample        (item_sample),
    .item_word          (item_word),
    .item_data          (item_data[38:0]),
    .ing_in_reset       (ing_in_reset),
    .guard_armed        (guard_armed),
    .oldest_live        (oldest_live),
    .read_request       (read_request),
    .read_channel       (read_channel),
    .read_sample        (read_sample),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .window_empty       (window_empty),
    .window_newest      (window_newest),
    .window_span        (window_span),
    .window_restart     (window_restart),
    .guard_abort        (guard_abort)
  );

  // trigger and capture engine
  trigger u_trigger (
    .clk           (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .trig_valid    (trig_valid),
    .trig_data     (trig_data),
    .trig_ready    (trig_ready),
    .trig_accept   (trig_accept),
    .delay_max     (delay_max),
    .window_empty  (window_empty),
    .window_newest (window_newest),
    .window_span   (window_span),
    .set_loaded    (set_loaded),
    .cap_active    (cap_active),
    .out_in_reset  (out_in_reset),
    .trig_busy     (trig_busy),
    .cap_start     (cap_start),
    .cap_sample    (cap_sample),
    .cap_dm        (cap_dm),
    .cap_set       (cap_set),
    .cap_tag       (cap_tag),
    .cap_oldest    (cap_oldest)
  );

  rewind u_rewind (
    .clk                 (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .item_valid          (item_valid),
    .item_kind           (item_kind),
    .item_index          (item_index),
    .item_data           (item_data[15:0]),
    .ing_in_reset        (ing_in_reset),
    .out_in_reset        (out_in_reset),
    .delay_max           (delay_max),
    .trig_busy           (trig_busy),
    .cap_start           (cap_start),
    .cap_sample          (cap_sample),
    .cap_dm              (cap_dm),
    .cap_oldest          (cap_oldest),
    .cap_active          (cap_active),
    .cap_abort           (cap_abort),
    .cap_finish          (cap_finish),
    .cap_status          (cap_status),
    .trailer_written     (trailer_written),
    .tap_ready           (tap_ready),
    .guard_armed         (guard_armed),
    .oldest_live         (oldest_live),
    .guard_abort         (guard_abort),
    .window_restart      (window_restart),
    .window_newest       (window_newest),
    .read_request        (read_request),
    .read_channel        (read_channel),
    .read_sample         (read_sample),
    .read_grant          (read_grant),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .read_corrected      (read_corrected),
    .read_uncorrectable  (read_uncorrectable),
    .visit_valid         (visit_valid),
    .visit_channel       (visit_channel),
    .visit_sample        (visit_sample),
    .visit_output        (visit_output),
    .visit_corrected     (visit_corrected),
    .visit_uncorrectable (visit_uncorrectable),
    .res_valid           (res_valid),
    .fifo_free           (fifo_free),
    .word_written        (word_written)
  );

  // taps and filter
  tap_store u_tap_store (
    .clk           (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_word     (item_word[1:0]),
    .item_index    (item_index),
    .item_set      (item_set),
    .item_data     (item_data),
    .ing_in_reset  (ing_in_reset),
    .cap_start     (cap_start),
    .cap_set       (cap_set),
    .cap_active    (cap_active),
    .visit_valid   (visit_valid),
    .visit_channel (visit_channel),
    .set_loaded    (set_loaded),
    .load_dropped  (load_dropped),
    .tap_ready     (tap_ready),
    .tap_valid     (tap_valid),
    .tap_quarter   (tap_quarter),
    .tap_data      (tap_data)
  );

  fir u_fir (
    .clk           (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .cap_active    (cap_active),
    .cap_abort     (cap_abort),
    .visit_valid   (visit_valid),
    .visit_channel (visit_channel),
    .visit_sample  (visit_sample),
    .visit_output  (visit_output),
    .tap_valid     (tap_valid),
    .tap_quarter   (tap_quarter),
    .tap_data      (tap_data),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_index    (item_index),
    .item_data     (item_data[15:0]),
    .ing_in_reset  (ing_in_reset),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_output    (res_output),
    .res_data      (res_data)
  );

  // output
  out_packer u_out_packer (
    .clk                 (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .cap_start           (cap_start),
    .cap_set             (cap_set),
    .cap_tag             (cap_tag),
    .cap_dm              (cap_dm),
    .cap_sample          (cap_sample),
    .cap_abort           (cap_abort),
    .cap_finish          (cap_finish),
    .cap_status          (cap_status),
    .visit_valid         (visit_valid),
    .visit_corrected     (visit_corrected),
    .visit_uncorrectable (visit_uncorrectable),
    .load_dropped        (load_dropped),
    .res_valid           (res_valid),
    .res_channel         (res_channel),
    .res_output          (res_output),
    .res_data            (res_data),
    .fifo_free           (fifo_free),
    .out_in_reset        (out_in_reset),
    .fifo_wr_valid       (fifo_wr_valid),
    .fifo_wr_data        (fifo_wr_data),
    .word_written        (word_written),
    .trailer_written     (trailer_written)
  );

  out_fifo u_out_fifo (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .out_clk           (out_clk),
    .out_rst           (out_rst),
    .scan_en           (scan_en),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_free         (fifo_free),
    .out_in_reset      (out_in_reset),
    .fifo_rd_valid     (fifo_rd_valid),
    .fifo_rd_data      (fifo_rd_data),
    .fifo_rd_take      (fifo_rd_take),
    // verilator lint_off PINCONNECTEMPTY
    .core_in_reset_out ()
    // verilator lint_on PINCONNECTEMPTY
  );

  out_link u_out_link (
    .out_clk       (out_clk),
    .out_rst       (out_rst),
    .scan_en       (scan_en),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_take  (fifo_rd_take),
    .out_credit    (out_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ctrl      (out_ctrl)
  );

  assign scan_out = '0;

endmodule
