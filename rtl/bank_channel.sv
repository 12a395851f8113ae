module bank_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [5:0]   addr,
  input  logic [127:0] din,
  output logic [127:0] dout,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic         men_q;
  logic         wen_q;
  logic         ren_q;
  logic [5:0]   addr_q;
  logic [1:0][63:0] din_q;
  logic         bist_en_q;
  logic         bist_men_q;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [5:0]   bist_addr_q;
  logic         bist_even_q;
  logic         bist_odd_q;
  logic         bist_clear_q;
  logic [2:0]   compare_q;
  logic [1:0]   expect_even_q;
  logic [1:0]   expect_odd_q;
  logic         read_q;
  logic         bank_enable;
  logic         bank_clk;
  logic         capture_clk;
  logic         address_clk;
  logic         bist_clk;
  logic [63:0]  bist_data;
  logic [63:0]  expected;
  logic [63:0]  half0_dout;
  logic [63:0]  half1_dout;
  logic [1:0]   mismatch;

  // functional input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= men;
    end
  end

  // the macro samples wen_q and ren_q only with men_q, so they load with the address
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (men),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
  end

  // one gate a half, each placed by the macro it feeds
  for (genvar half = 0; half < 2; half++) begin : g_write
    logic        write_clk;
    logic [63:0] data;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (wen),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= din[64*half +: 64];
    end

    assign din_q[half] = data;
  end

  // bist input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_clear_q <= bist_clear;
    end
  end

  // a background word has bit i = bist_background[i[0] ^ addr[0]], so only its even and odd bits
  // are registered, and they fan out to the pins with no logic between. Every one of these is used
  // only with bist_men_q, so they load with bist_men.
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_men),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_even_q <= bist_background[bist_addr[0]];
    bist_odd_q <= bist_background[!bist_addr[0]];
  end

  assign bist_data = {32{bist_odd_q, bist_even_q}};

  // macro clock
  // held off by scan_mode and with no test enable, so that no macro is clocked in a test mode
  assign bank_enable = (men_q || bist_men_q) && !scan_mode;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (1'b0),
    .gated_clk   (bank_clk)
  );

  sram_64x64 u_half0 (
    .clk       (bank_clk),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q[0]),
    .dout      (half0_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_data)
  );

  sram_64x64 u_half1 (
    .clk       (bank_clk),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q[1]),
    .dout      (half1_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_data)
  );

  // capture flops
  // A_DOUT holds between reads, so these are clocked only in the cycle after a read, and in every
  // cycle of the test modes for scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (men_q && ren_q) || (bist_men_q && bist_ren_q);
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= {half1_dout, half0_dout};
  end

  // comparator
  // compare_q[0] is level with the input register, [1] with the macro access and [2] with the
  // capture flops, and the expected bits follow bist_even_q and bist_odd_q in the same way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 3'b000;
    end else begin
      compare_q <= {compare_q[1:0], bist_compare && bist_men && bist_ren};
    end
  end

  always_ff @(posedge clk) begin
    expect_even_q <= {expect_even_q[0], bist_even_q};
    expect_odd_q <= {expect_odd_q[0], bist_odd_q};
  end

  assign expected = {32{expect_odd_q[1], expect_even_q[1]}};
  assign mismatch[0] = |(dout[63:0] ^ expected);
  assign mismatch[1] = |(dout[127:64] ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else if (bist_clear_q) begin
      bist_fail <= 2'b00;
    end else if (compare_q[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
