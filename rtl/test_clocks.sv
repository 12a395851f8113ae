module test_clocks (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic [3:0] scan_clk,
  input  logic       scan_mode,
  output logic [3:0] core_root,
  output logic [3:0] ring_root
);

  // core domain roots
  clock_mux u_core_root0 (.clk0(core_clk), .clk1(scan_clk[0]), .select(scan_mode), .clk(core_root[0]));
  clock_mux u_core_root1 (.clk0(core_clk), .clk1(scan_clk[1]), .select(scan_mode), .clk(core_root[1]));
  clock_mux u_core_root2 (.clk0(core_clk), .clk1(scan_clk[2]), .select(scan_mode), .clk(core_root[2]));
  clock_mux u_core_root3 (.clk0(core_clk), .clk1(scan_clk[3]), .select(scan_mode), .clk(core_root[3]));

  // ring domain roots
  clock_mux u_ring_root0 (.clk0(ring_clk), .clk1(scan_clk[0]), .select(scan_mode), .clk(ring_root[0]));
  clock_mux u_ring_root1 (.clk0(ring_clk), .clk1(scan_clk[1]), .select(scan_mode), .clk(ring_root[1]));
  clock_mux u_ring_root2 (.clk0(ring_clk), .clk1(scan_clk[2]), .select(scan_mode), .clk(ring_root[2]));
  clock_mux u_ring_root3 (.clk0(ring_clk), .clk1(scan_clk[3]), .select(scan_mode), .clk(ring_root[3]));

endmodule
