module frame_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,
  input  logic         bist_enable,
  input  logic [1:0]   bist_bank,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  logic               bist_enable_q;
  logic               bist_enable_q2;
  logic               bist_enable_q3;
  logic [1:0]         bist_bank_q;
  logic               bist_men_q;
  logic               bist_wen_q;
  logic               bist_ren_q;
  logic [5:0]         bist_addr_q;
  logic [1:0]         bist_background_q;
  logic               bist_compare_q;
  logic               bist_clear_q;
  logic               bist_clk;
  logic               functional_off;
  logic               read_on;
  logic               write_on;
  logic [3:0]         read_q;
  logic [1:0]         read_bank_q [3];
  logic [3:0]         bank_select;
  logic [3:0][127:0]  bank_dout;
  logic [3:0][1:0]    bank_fail;
  logic [127:0]       read_data;
  logic               data_clk;

  // bist input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_enable_q2 <= 1'b0;
      bist_enable_q3 <= 1'b0;
      bist_men_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_enable_q2 <= bist_enable_q;
      bist_enable_q3 <= bist_enable_q2;
      bist_men_q <= bist_men;
      bist_compare_q <= bist_compare;
      bist_clear_q <= bist_clear;
    end
  end

  // the banks use these only with bist_men_q
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_men),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_bank_q <= bist_bank;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_background_q <= bist_background;
  end

  // the macros must see no access at the edges before and after A_BIST_EN changes, and A_BIST_EN
  // follows bist_enable_q2 through the channel register, so functional requests are dropped from
  // the rise of bist_enable_q to the fall of bist_enable_q3
  assign functional_off = bist_enable_q || bist_enable_q2 || bist_enable_q3;

  // arbitration, reads win
  assign wr_ready = !(rd_valid && rd_row[1:0] == wr_row[1:0]);
  assign read_on = rd_valid && !functional_off;
  assign write_on = wr_valid && wr_ready && !functional_off;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_on && rd_row[1:0] == 2'(b);
    assign bank_write = write_on && wr_row[1:0] == 2'(b);

    bank_channel u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .men             (bank_read || bank_write),
      .wen             (bank_write),
      .ren             (bank_read),
      .addr            (bank_read ? rd_row[7:2] : wr_row[7:2]),
      .din             (wr_data),
      .dout            (bank_dout[b]),
      .bist_en         (bist_enable_q2),
      .bist_men        (bist_men_q && bist_bank_q == 2'(b)),
      .bist_wen        (bist_wen_q),
      .bist_ren        (bist_ren_q),
      .bist_addr       (bist_addr_q),
      .bist_background (bist_background_q),
      .bist_compare    (bist_compare_q),
      .bist_clear      (bist_clear_q),
      .bist_fail       (bank_fail[b])
    );
  end

  // read return
  // read_q[0] is level with the channel input register, so read_q[2] and read_bank_q[2] are level
  // with the capture flops and read_q[3] with rd_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 4'b0000;
    end else begin
      read_q <= {read_q[2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q[0] <= rd_row[1:0];
    read_bank_q[1] <= read_bank_q[0];
    read_bank_q[2] <= read_bank_q[1];
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      bank_select[b] = read_bank_q[2] == 2'(b);
      read_data = read_data | (bank_dout[b] & {128{bank_select[b]}});
    end
  end

  // rd_data is read only with rd_data_valid, so it holds between reads
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_q[2]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= read_data;
  end

  assign rd_data_valid = read_q[3];

  // bist output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 8'h00;
    end else begin
      bist_fail <= bank_fail;
    end
  end

endmodule
