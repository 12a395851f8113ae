module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // no reset, so that a flag that waited through a reset of this side is seen in the first cycle after it
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
