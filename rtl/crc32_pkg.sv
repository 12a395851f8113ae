package crc32_pkg;

  // reflected IEEE 802.3 polynomial and the register value left by a frame with a good FCS
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] shift_bit(input logic [31:0] state, input logic data);
    logic feedback;
    feedback = state[0] ^ data;
    return {1'b0, state[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
  endfunction

  function automatic logic [31:0] shift_zeros(input logic [31:0] state, input int bits);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < bits; i++) begin
      result = shift_bit(result, 1'b0);
    end
    return result;
  endfunction

  function automatic logic [31:0] block_crc(input logic [63:0] data);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result = shift_bit(result, data[i]);
    end
    return result;
  endfunction

  // row b holds the state bits that reach bit b after the given number of zero bits
  function automatic logic [31:0][31:0] advance_rows(input int bits);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int c = 0; c < 32; c++) begin
      column = shift_zeros(32'h1 << c, bits);
      for (int b = 0; b < 32; b++) begin
        rows[b][c] = column[b];
      end
    end
    return rows;
  endfunction

  // row b holds the block bits that reach bit b, the block being followed by trailing zero bits
  function automatic logic [31:0][63:0] block_rows(input int trailing_bits);
    logic [31:0][63:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int c = 0; c < 64; c++) begin
      column = shift_zeros(block_crc(64'h1 << c), trailing_bits);
      for (int b = 0; b < 32; b++) begin
        rows[b][c] = column[b];
      end
    end
    return rows;
  endfunction

  // A start block enters with its type byte cleared, so its seed is the all-ones
  // register moved back over that byte, then forward to the end of slot 3.
  function automatic logic [31:0] start_seed(input int slot);
    return shift_zeros(32'hFFFFFFFF, 64 * (3 - slot) + 56);
  endfunction

  // residue expected at the end of slot 3 for a terminate in the given slot with count bytes
  function automatic logic [31:0] end_residue(input int slot, input int count);
    return shift_zeros(RESIDUE, 64 * (3 - slot) + 8 * (8 - count));
  endfunction

endpackage
