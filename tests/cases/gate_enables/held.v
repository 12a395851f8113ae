// a gate whose enable comes from its own flop through an inverter, beside one opened from a port
module held (clk, rst_n, start, q);
  input clk;
  input rst_n;
  input start;
  output q;
  wire busy;
  wire idle;
  wire gated;
  wire open_clk;
  sg13g2_inv_1 _1_ (.A(busy), .Y(idle));
  sg13g2_slgcp_1 u_gate (.GATE(idle), .SCE(1'b0), .CLK(clk), .GCLK(gated));
  sg13g2_dfrbpq_1 \u_busy$_DFF_ (.CLK(gated), .RESET_B(rst_n), .D(start), .Q(busy));
  sg13g2_slgcp_1 u_open (.GATE(start), .SCE(1'b0), .CLK(clk), .GCLK(open_clk));
  sg13g2_dfrbpq_1 \u_out$_DFF_ (.CLK(open_clk), .RESET_B(rst_n), .D(busy), .Q(q));
endmodule
