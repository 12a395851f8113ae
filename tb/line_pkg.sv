package line_pkg;

  localparam int FRAME_BITS = 8448;
  localparam int BLOCKS = 128;
  localparam int CODEWORD_BITS = 2112;
  localparam int CODEWORD_DATA = 2080;
  localparam int ROWS = 66;
  localparam logic [31:0] GENERATOR = 32'h00A0_0805;

  typedef logic [65:0] block_t;
  typedef logic [FRAME_BITS-1:0] frame_t;
  typedef logic [7:0] byte_t;
  typedef byte_t bytes_t[$];

  localparam byte_t IDLE_TYPE = 8'h1E;
  localparam byte_t START_TYPE = 8'h78;
  localparam byte_t MARKER_TYPE = 8'h4B;
  localparam byte_t MARKER_TAG = 8'h5A;

  logic [31:0] crc_table[256];
  logic [31:0] times_x32_table[4][256];
  logic [7:0] split_table[256];
  frame_t pn_mask;
  bit tables_ready = 0;

  function automatic byte_t terminate_type(int count);
    case (count)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // multiply by x, reduced by the generator
  function automatic logic [31:0] times_x(logic [31:0] value);
    return value[31] ? {value[30:0], 1'b0} ^ GENERATOR : {value[30:0], 1'b0};
  endfunction

  // multiply by x^-1; the generator's constant term makes it invertible
  function automatic logic [31:0] divide_x(logic [31:0] value);
    return value[0] ? {1'b1, value[31:1] ^ GENERATOR[31:1]} : {1'b0, value[31:1]};
  endfunction

  function automatic void build_tables();
    logic [57:0] state;
    logic [31:0] crc;
    logic [31:0] value;
    if (tables_ready)
      return;
    for (int b = 0; b < 256; b++) begin
      crc = 32'(b);
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      crc_table[b] = crc;
      for (int k = 0; k < 4; k++) begin
        value = 32'(b) << (8 * k);
        for (int i = 0; i < 32; i++)
          value = times_x(value);
        times_x32_table[k][b] = value;
      end
      for (int c = 0; c < 4; c++)
        split_table[b][2*c +: 2] = {b[c], b[4+c]};
    end
    state = '1;
    pn_mask = '0;
    for (int j = 0; j < CODEWORD_BITS; j++) begin
      logic bit_value;
      bit_value = state[57] ^ state[38];
      state = {state[56:0], bit_value};
      for (int c = 0; c < 4; c++)
        pn_mask[4*j+c] = bit_value;
    end
    tables_ready = 1;
  endfunction

  function automatic logic [31:0] times_x32(logic [31:0] value);
    return times_x32_table[0][value[7:0]] ^ times_x32_table[1][value[15:8]] ^
           times_x32_table[2][value[23:16]] ^ times_x32_table[3][value[31:24]];
  endfunction

  // frame check sequence, low byte first on the line
  function automatic logic [31:0] fcs(const ref bytes_t data, input int count);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < count; i++)
      crc = crc_table[crc[7:0] ^ data[i]] ^ (crc >> 8);
    return ~crc;
  endfunction

  // codeword c's 32 bits of one 128-bit row, bit 31 first on the line
  function automatic void split_row(input logic [127:0] row, output logic [3:0][31:0] words);
    words = '0;
    for (int q = 0; q < 16; q++) begin
      logic [7:0] parts;
      parts = split_table[row[8*q +: 8]];
      for (int c = 0; c < 4; c++)
        words[c][30-2*q +: 2] = parts[2*c +: 2];
    end
  endfunction

  // parity of the first 65 rows, written into the parity row
  function automatic void add_parity(ref frame_t frame);
    logic [3:0][31:0] remainder;
    logic [3:0][31:0] words;
    remainder = '0;
    for (int r = 0; r < ROWS - 1; r++) begin
      split_row(frame[128*r +: 128], words);
      for (int c = 0; c < 4; c++)
        remainder[c] = times_x32(remainder[c] ^ words[c]);
    end
    for (int p = 0; p < 32; p++)
      for (int c = 0; c < 4; c++)
        frame[8320 + 4*p + c] = remainder[c][31-p];
  endfunction

  // true when no k at all traps the syndrome, so every locator must give up
  function automatic bit never_traps(input logic [31:0] syndrome);
    logic [31:0] value;
    value = syndrome;
    for (int k = 0; k < CODEWORD_BITS + 11; k++) begin
      if (value[31:11] == 0 && value[0])
        return 0;
      value = divide_x(value);
    end
    return 1;
  endfunction

  // syndrome of an error pattern given as codeword bit numbers
  function automatic logic [31:0] error_syndrome(const ref int bits[$]);
    logic [31:0] result;
    result = '0;
    foreach (bits[i]) begin
      logic [31:0] power;
      power = 32'd1;
      for (int n = 0; n < CODEWORD_BITS - 1 - bits[i]; n++)
        power = times_x(power);
      result ^= power;
    end
    return result;
  endfunction

  // self-synchronous scrambler x^58 + x^39 + 1 over one block's payload
  function automatic logic [63:0] scramble(input logic [63:0] data, ref logic [63:0] history);
    logic [63:0] out;
    logic [127:0] window;
    out[31:0] = data[31:0] ^ history[56:25] ^ history[37:6];
    window = {32'b0, out[31:0], history};
    out[63:32] = data[63:32] ^ window[88:57] ^ window[69:38];
    history = out;
    return out;
  endfunction

  function automatic block_t data_block(input byte_t b0, b1, b2, b3, b4, b5, b6, b7);
    return {b7, b6, b5, b4, b3, b2, b1, b0, 2'b10};
  endfunction

  function automatic block_t control_block(input byte_t b0, b1, b2, b3, b4, b5, b6, b7);
    return {b7, b6, b5, b4, b3, b2, b1, b0, 2'b01};
  endfunction

  function automatic block_t idle_block();
    return control_block(IDLE_TYPE, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic block_t marker_block();
    return control_block(MARKER_TYPE, MARKER_TAG, 0, 0, 0, 0, 0, 0);
  endfunction

endpackage
