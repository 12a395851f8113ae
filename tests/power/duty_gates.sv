// enable duty of every clock gate, counted while the core reset is released

`default_nettype none

module gate_duty_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint cycles = 0;
  longint loads = 0;
  longint pulses = 0;

  always @(posedge clk) begin
    if (demmin_rx_tb.core_rst_n === 1'b1) begin
      cycles++;
      if (enable === 1'b1 || test_enable === 1'b1)
        loads++;
    end
  end

  always @(posedge gated_clk) begin
    if (demmin_rx_tb.core_rst_n === 1'b1)
      pulses++;
  end

  final
    $display("GATE %m %0d %0d %0d", cycles, loads, pulses);

endmodule

bind clock_gate gate_duty_counter u_duty (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

`default_nettype wire
