package fec_pkg;

  // g(x) = x^32 + x^23 + x^21 + x^11 + x^2 + 1, bit i is the coefficient of x^i
  localparam logic [32:0] GENERATOR = 33'h1_00a0_0805;

  localparam int CODEWORD_BITS = 2112;
  localparam int SUPERFRAME_ROWS = 66;
  localparam int MAX_SEARCH_WIDTH = 32;

  // row i holds the input bits that are summed into output bit i
  typedef logic [31:0][31:0] gf2_matrix_t;

  function automatic logic [31:0] multiply(gf2_matrix_t matrix, logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(matrix[i] & value);
    end
    return result;
  endfunction

  function automatic logic [31:0] times_x(logic [31:0] value);
    logic [31:0] result;
    result = {value[30:0], 1'b0};
    if (value[31]) begin
      result = result ^ GENERATOR[31:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] times_x_inverse(logic [31:0] value);
    logic [32:0] sum;
    sum = {1'b0, value};
    if (value[0]) begin
      sum = sum ^ GENERATOR;
    end
    return sum[32:1];
  endfunction

  // syndrome row update, s * x^32 mod g
  function automatic gf2_matrix_t row_shift_matrix();
    gf2_matrix_t matrix;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = 32'b1 << j;
      for (int n = 0; n < 32; n++) begin
        column = times_x(column);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  // the searchers keep the syndrome as the feedback f(n) = bit 0 of s * x^-n mod g.
  // f(n) to f(n+31) determine s * x^-n, and f(n+32) = f(n) + f(n+9) + f(n+11) + f(n+21) + f(n+30).

  // syndrome to f(0..31)
  function automatic gf2_matrix_t search_load_matrix();
    gf2_matrix_t matrix;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = 32'b1 << j;
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[0];
        column = times_x_inverse(column);
      end
    end
    return matrix;
  endfunction

  // f(n..n+31) to f(n+width..n+width+31)
  function automatic gf2_matrix_t search_step_matrix(int width);
    gf2_matrix_t matrix;
    logic [63:0] feedback;
    for (int j = 0; j < 32; j++) begin
      feedback = 64'b1 << j;
      for (int n = 32; n < 32 + width; n++) begin
        feedback[n] = feedback[n-32] ^ feedback[n-23] ^ feedback[n-21] ^ feedback[n-11] ^ feedback[n-2];
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = feedback[i+width];
      end
    end
    return matrix;
  endfunction

  // window w of a search tests k = (w - 1) * width + 1 + i. A set mask bit b forbids pattern bit b
  // of test i, because x^(k+b) lies outside the codeword. Bit 0 set turns the test off.
  function automatic logic [MAX_SEARCH_WIDTH-1:0][10:0] window_mask(int width, int window);
    logic [MAX_SEARCH_WIDTH-1:0][10:0] mask;
    int position;
    mask = '0;
    for (int i = 0; i < width; i++) begin
      position = (window - 1) * width + 1 + i;
      for (int b = 0; b < 11; b++) begin
        mask[i][b] = (position < 0) || (position + b >= CODEWORD_BITS);
      end
    end
    return mask;
  endfunction

endpackage
