package secded;

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // codeword position of each data bit, skipping the powers of two
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int d;
    d = 0;
    for (int p = 3; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        positions[d] = 7'(p);
        d++;
      end
    return positions;
  endfunction

  function automatic logic [6:0][63:0] parity_masks();
    logic [63:0][6:0] positions;
    logic [6:0][63:0] masks;
    positions = data_positions();
    for (int j = 0; j < 7; j++)
      for (int d = 0; d < 64; d++) masks[j][d] = positions[d][j];
    return masks;
  endfunction

  localparam logic [63:0][6:0] DATA_POSITION = data_positions();
  localparam logic [6:0][63:0] PARITY_MASK   = parity_masks();

  function automatic logic [6:0] hamming_parity(input logic [63:0] data);
    logic [6:0] parity;
    for (int j = 0; j < 7; j++) parity[j] = ^(data & PARITY_MASK[j]);
    return parity;
  endfunction

  // stored word is {check[7:0], data[63:0]}
  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [6:0] parity;
    parity = hamming_parity(data);
    return {^{parity, data}, parity, data};
  endfunction

  function automatic secded_result_t secded_decode(input logic [71:0] word);
    secded_result_t result;
    logic [6:0] syndrome;
    logic       overall;
    syndrome = hamming_parity(word[63:0]) ^ word[70:64];
    overall = ^word;

    // single error in a data bit
    for (int d = 0; d < 64; d++)
      result.data[d] = word[d] ^ (overall && syndrome == DATA_POSITION[d]);

    // an odd error whose syndrome names no bit of the word is at least three bits
    result.uncorrectable = (!overall && syndrome != '0)
                         || (overall && syndrome > 7'd71);
    result.corrected = overall && !result.uncorrectable;
    return result;
  endfunction

endpackage
