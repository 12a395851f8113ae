module crc32_block_term #(
  parameter int TRAILING_BITS = 0
) (
  input  logic [63:0] data,
  output logic [31:0] term
);

  localparam logic [31:0][63:0] ROWS = crc32_pkg::block_rows(TRAILING_BITS);

  for (genvar b = 0; b < 32; b++) begin : g_bit
    assign term[b] = ^(ROWS[b] & data);
  end

endmodule
