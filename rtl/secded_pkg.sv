package secded_pkg;

  typedef struct packed {
    logic [31:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // hsiao code: every data column has three ones, all columns distinct
  function automatic logic [31:0] secded_mask(int row);
    case (row)
      0:       return 32'h0000_1fff;
      1:       return 32'h007f_e007;
      2:       return 32'h1f81_e078;
      3:       return 32'h638e_2389;
      4:       return 32'hacb2_4c92;
      5:       return 32'hd554_9524;
      default: return 32'hfa69_1a40;
    endcase
  endfunction

  function automatic logic [6:0] secded_parity(logic [31:0] data);
    logic [6:0] parity;
    for (int k = 0; k < 7; k++) begin
      parity[k] = ^(data & secded_mask(k));
    end
    return parity;
  endfunction

  function automatic logic [38:0] secded_encode(logic [31:0] data);
    return {secded_parity(data), data};
  endfunction

  function automatic secded_result_t secded_check(logic [38:0] word);
    secded_result_t result;
    logic [6:0]     syndrome;
    logic [6:0]     column;
    logic [31:0]    mask;
    logic [31:0]    data;
    logic           matched;

    syndrome = word[38:32] ^ secded_parity(word[31:0]);

    // data bit columns
    data = word[31:0];
    matched = 1'b0;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 7; k++) begin
        mask = secded_mask(k);
        column[k] = mask[i];
      end
      if (syndrome == column) begin
        data[i] = ~word[i];
        matched = 1'b1;
      end
    end

    // check bit columns
    for (int k = 0; k < 7; k++) begin
      if (syndrome == 7'(1 << k)) begin
        matched = 1'b1;
      end
    end

    result.data = data;
    result.corrected = matched;
    result.uncorrectable = (syndrome != 7'd0) && !matched;
    return result;
  endfunction

endpackage
