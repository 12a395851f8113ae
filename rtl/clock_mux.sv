module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // kept even without sinks, because the flow moves flops onto a root after placement
  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S (select),
    .X (clk)
  );

endmodule
