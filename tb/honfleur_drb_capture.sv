package honfleur_drb_capture_pkg;

  class honfleur_drb_capture;

    int id;
    bit [23:0] t;
    bit [15:0] dm;
    bit [1:0] set;
    bit [7:0] tag;
    int steps;
    int epoch;
    bit [23:0] t_min;
    bit [23:0] start_of[64];
    bit [15:0] scale[64];
    bit signed [15:0] tap_i[64][16];
    bit signed [15:0] tap_q[64][16];
    longint accepted_at;

    // trailer statuses allowed, one bit for each status value
    bit [2:0] allowed;
    bit abort_fixed;
    bit cut;
    bit header_seen;
    bit trailer_seen;
    int data_seen;
    int trailer_status;
    int trailer_dropped;
    longint first_word_at[$];

    function new(int id);
      this.id = id;
      allowed = 3'b001;
      abort_fixed = 0;
      cut = 0;
      header_seen = 0;
      trailer_seen = 0;
      data_seen = 0;
      trailer_status = -1;
      trailer_dropped = -1;
    endfunction

    function bit [63:0] header_word();
      return {4'h1, set, tag, dm, t, 10'b0};
    endfunction

    function int total_words();
      return 32 * steps;
    endfunction

    // the last visit that a data word proves was done
    function int visits_proved(int words);
      int m;
      int w;
      if (words == 0)
        return 0;
      m = (words - 1) / 32;
      w = (words - 1) % 32;
      return (15 + m) * 64 + 2 * w + 2;
    endfunction

    function int total_visits();
      return (steps + 15) * 64;
    endfunction

    function bit [23:0] visit_sample(int visit);
      int n;
      int c;
      n = visit / 64;
      c = visit % 64;
      return start_of[c] - 24'd15 + 24'(n);
    endfunction

  endclass

endpackage
