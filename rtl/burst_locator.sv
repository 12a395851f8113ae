module burst_locator
  import fec_pkg::*;
#(
  parameter int SEARCH_WIDTH = 22
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             syn_valid,
  input  logic [3:0][31:0] syn,
  output logic             loc_done,
  output logic [3:0]       loc_correctable,
  output logic [3:0]       loc_nonzero,
  output logic [3:0][11:0] loc_pos,
  output logic [3:0][10:0] loc_pattern
);

  // window 0 holds only k = 0, so ceil(2111 / W) + 1 windows cover k = 0 to 2111
  localparam int LAST_WINDOW = (CODEWORD_BITS - 2 + SEARCH_WIDTH) / SEARCH_WIDTH;
  localparam logic [MAX_SEARCH_WIDTH-1:0][10:0] FIRST_MASK = window_mask(SEARCH_WIDTH, 0);
  localparam logic [MAX_SEARCH_WIDTH-1:0][10:0] NEXT_TO_LAST_MASK = window_mask(SEARCH_WIDTH, LAST_WINDOW - 1);
  localparam logic [MAX_SEARCH_WIDTH-1:0][10:0] LAST_MASK = window_mask(SEARCH_WIDTH, LAST_WINDOW);

  logic        busy;
  logic [6:0]  window;
  logic [11:0] window_base;
  logic        first_window;
  logic        next_to_last_window;
  logic        last_window;
  logic        window_clk;

  logic [SEARCH_WIDTH-1:0][10:0] test_mask;

  logic [3:0] zero;
  logic [3:0] found;

  // window sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loc_done <= 1'b0;
    end else begin
      busy <= syn_valid || (busy && !last_window);
      loc_done <= busy && last_window;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (syn_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (syn_valid) begin
      window <= '0;
      window_base <= 12'(1 - SEARCH_WIDTH);
      first_window <= 1'b1;
      next_to_last_window <= 1'b0;
      last_window <= 1'b0;
    end else begin
      window <= window + 7'd1;
      window_base <= window_base + 12'(SEARCH_WIDTH);
      first_window <= 1'b0;
      next_to_last_window <= window == 7'(LAST_WINDOW - 2);
      last_window <= window == 7'(LAST_WINDOW - 1);
    end
  end

  // codeword ends
  always_comb begin
    for (int i = 0; i < SEARCH_WIDTH; i++) begin
      test_mask[i] = ({11{first_window}} & FIRST_MASK[i])
                   | ({11{next_to_last_window}} & NEXT_TO_LAST_MASK[i])
                   | ({11{last_window}} & LAST_MASK[i]);
    end
  end

  // one searcher per codeword
  for (genvar c = 0; c < 4; c++) begin : g_codeword
    fec_searcher #(
      .SEARCH_WIDTH(SEARCH_WIDTH)
    ) u_searcher (
      .clk,
      .scan_en,
      .load(syn_valid),
      .search(busy),
      .syndrome(syn[c]),
      .test_mask,
      .window_base,
      .zero(zero[c]),
      .found(found[c]),
      .position(loc_pos[c]),
      .pattern(loc_pattern[c])
    );
  end

  assign loc_correctable = zero | found;
  assign loc_nonzero = ~zero;

  // superframes come 105.6 cycles apart, so a search always ends before the next one starts
  always_ff @(posedge clk) begin
    if (rst_n && syn_valid) begin
      assert (!busy);
    end
  end

endmodule
