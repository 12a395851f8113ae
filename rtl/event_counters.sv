module event_counters
  import demmin_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [1:0][2:0]          corrected,
  input  logic [1:0][2:0]          uncorrectable,
  input  logic [1:0]               lock_loss,
  input  logic                     dropped,
  input  logic                     marker_alarm,
  input  logic                     packet,
  input  logic                     error_packet,

  output logic [COUNTERS-1:0][7:0] count
);

  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][2:0] increment_q;

  // register map order
  assign increment[0] = corrected[0];
  assign increment[1] = corrected[1];
  assign increment[2] = uncorrectable[0];
  assign increment[3] = uncorrectable[1];
  assign increment[4] = {2'd0, lock_loss[0]};
  assign increment[5] = {2'd0, lock_loss[1]};
  assign increment[6] = {2'd0, dropped};
  assign increment[7] = {2'd0, marker_alarm};
  assign increment[8] = {2'd0, packet};
  assign increment[9] = {2'd0, error_packet};

  // events come from far across the block, so they are registered first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      increment_q <= '0;
    else
      increment_q <= increment;

  // open in reset too, because a simulation that starts with rst_n already low sees no reset edge
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic       count_clk;
    logic [7:0] value;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (increment_q[i] != 3'd0 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n)
      if (!rst_n)
        value <= 8'd0;
      else
        value <= value + 8'(increment_q[i]);

    assign count[i] = value;
  end

endmodule
