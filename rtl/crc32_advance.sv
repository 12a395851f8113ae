module crc32_advance #(
  parameter int BITS = 64
) (
  input  logic [31:0] state,
  output logic [31:0] advanced
);

  localparam logic [31:0][31:0] ROWS = crc32_pkg::advance_rows(BITS);

  for (genvar b = 0; b < 32; b++) begin : g_bit
    assign advanced[b] = ^(ROWS[b] & state);
  end

endmodule
