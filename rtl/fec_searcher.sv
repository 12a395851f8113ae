module fec_searcher
  import fec_pkg::*;
#(
  parameter int SEARCH_WIDTH = 22
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic                          search,
  input  logic [31:0]                   syndrome,
  input  logic [SEARCH_WIDTH-1:0][10:0] test_mask,
  input  logic [11:0]                   window_base,
  output logic                          zero,
  output logic                          found,
  output logic [11:0]                   position,
  output logic [10:0]                   pattern
);

  localparam int WINDOW_BITS = SEARCH_WIDTH + 31;
  localparam gf2_matrix_t LOAD = search_load_matrix();
  localparam gf2_matrix_t STEP = search_step_matrix(SEARCH_WIDTH);

  logic [31:0]             state;
  logic [SEARCH_WIDTH-2:0] tail;
  logic [WINDOW_BITS-1:0]  feedback;
  logic                    state_clk;

  logic [WINDOW_BITS-1:2]  low_taps;
  logic [WINDOW_BITS-1:11] mid_taps;
  logic [WINDOW_BITS-10:21] high_taps;
  logic [WINDOW_BITS-1:23] all_taps;

  logic [SEARCH_WIDTH-1:0][31:0] residue;
  logic [SEARCH_WIDTH-1:0]       hit;
  logic [SEARCH_WIDTH-1:0]       first;
  logic [4:0]                    first_index;
  logic [10:0]                   first_pattern;

  logic [11:0] found_base;
  logic [4:0]  found_index;
  logic        result_load;
  logic        result_clk;

  // feedback register
  // the state holds f(base+W-1) to f(base+W+30) and the tail the W-1 bits below it, so that
  // every test of the window sees its 32 bits. The tail is cleared on load because the
  // first window only tests k = 0.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load || search),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      state <= multiply(LOAD, syndrome);
      tail <= '0;
    end else begin
      state <= multiply(STEP, state);
      tail <= state[SEARCH_WIDTH-1:1];
    end
  end

  assign feedback = {state, tail};

  // tap sums by position
  // bit b of s * x^-k sums f(k+b-d) over the exponents d <= b of g, so bits 2 to 10 take d = 0 and 2,
  // bits 11 to 20 add 11, bits 21 and 22 add 21, and bits 23 to 31 add 23 as well
  assign low_taps = feedback[WINDOW_BITS-1:2] ^ feedback[WINDOW_BITS-3:0];
  assign mid_taps = low_taps[WINDOW_BITS-1:11] ^ feedback[WINDOW_BITS-12:0];
  assign high_taps = mid_taps[WINDOW_BITS-10:21] ^ feedback[WINDOW_BITS-31:0];
  assign all_taps = mid_taps[WINDOW_BITS-1:23] ^ low_taps[WINDOW_BITS-22:2];

  // trap tests, residue(i) = s * x^-(base+i) mod g
  for (genvar i = 0; i < SEARCH_WIDTH; i++) begin : g_test
    assign residue[i] = {
      all_taps[i+31:i+23],
      high_taps[i+22:i+21],
      mid_taps[i+20:i+11],
      low_taps[i+10:i+2],
      feedback[i+1:i]
    };
    assign hit[i] = residue[i][0] && residue[i][31:11] == '0 && (residue[i][10:0] & test_mask[i]) == '0;
  end

  // lowest k wins
  always_comb begin
    logic taken;
    taken = 1'b0;
    first_index = '0;
    first_pattern = '0;
    for (int i = 0; i < SEARCH_WIDTH; i++) begin
      first[i] = hit[i] && !taken;
      taken = taken || hit[i];
      first_index = first_index | (first[i] ? 5'(i) : 5'd0);
      first_pattern = first_pattern | (first[i] ? residue[i][10:0] : 11'd0);
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (load) begin
      zero <= syndrome == '0;
    end
  end

  assign result_load = load || (search && !found && hit != '0);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (load) begin
      found <= 1'b0;
      found_base <= '0;
      found_index <= '0;
      pattern <= '0;
    end else begin
      found <= 1'b1;
      found_base <= window_base;
      found_index <= first_index;
      pattern <= first_pattern;
    end
  end

  assign position = found_base + 12'(found_index);

endmodule
