package fec_reference_pkg;

  // written from the line format alone, without the RTL's package
  localparam logic [32:0] GENERATOR = 33'h1_00a0_0805;
  localparam int CODEWORD_BITS = 2112;
  localparam int DATA_BITS = 2080;

  function automatic logic [31:0] times_x(logic [31:0] value);
    logic [32:0] product;
    product = {value, 1'b0};
    if (product[32]) begin
      product = product ^ GENERATOR;
    end
    return product[31:0];
  endfunction

  function automatic logic [31:0] times_x_inverse(logic [31:0] value);
    logic [32:0] sum;
    sum = {1'b0, value};
    if (value[0]) begin
      sum = sum ^ GENERATOR;
    end
    return sum[32:1];
  endfunction

  // x^k * pattern mod g
  function automatic logic [31:0] burst_syndrome(int k, logic [10:0] pattern);
    logic [31:0] value;
    value = 32'(pattern);
    for (int n = 0; n < k; n++) begin
      value = times_x(value);
    end
    return value;
  endfunction

  // codeword bit j is the coefficient of x^(2111-j)
  function automatic logic [31:0] codeword_syndrome(logic [CODEWORD_BITS-1:0] codeword);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < CODEWORD_BITS; j++) begin
      value = times_x(value) ^ 32'(codeword[j]);
    end
    return value;
  endfunction

  function automatic logic [CODEWORD_BITS-1:0] encode(logic [DATA_BITS-1:0] data);
    logic [CODEWORD_BITS-1:0] codeword;
    logic [31:0] remainder;
    logic feedback;
    remainder = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      feedback = remainder[31] ^ data[j];
      remainder = {remainder[30:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ GENERATOR[31:0];
      end
      codeword[j] = data[j];
    end
    for (int i = 0; i < 32; i++) begin
      codeword[DATA_BITS+i] = remainder[31-i];
    end
    return codeword;
  endfunction

  // PN-2112 of IEEE 802.3 Clause 74
  function automatic logic [CODEWORD_BITS-1:0] pn_sequence();
    logic [CODEWORD_BITS-1:0] sequence_bits;
    logic [57:0] state;
    state = '1;
    for (int j = 0; j < CODEWORD_BITS; j++) begin
      sequence_bits[j] = state[57] ^ state[38];
      state = {state[56:0], sequence_bits[j]};
    end
    return sequence_bits;
  endfunction

  // error trapping, one position a step
  task automatic trap(input logic [31:0] s, output logic correctable, output logic [11:0] pos,
                      output logic [10:0] pattern);
    logic [31:0] residue;
    int degree;
    correctable = s == '0;
    pos = '0;
    pattern = '0;
    residue = s;
    if (s != '0) begin
      for (int k = 0; k < CODEWORD_BITS; k++) begin
        if (residue[31:11] == '0 && residue[0]) begin
          degree = 0;
          for (int b = 0; b < 11; b++) begin
            if (residue[b]) begin
              degree = b;
            end
          end
          if (k + degree < CODEWORD_BITS) begin
            correctable = 1'b1;
            pos = 12'(k);
            pattern = residue[10:0];
            break;
          end
        end
        residue = times_x_inverse(residue);
      end
    end
  endtask

endpackage
