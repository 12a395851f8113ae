module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};

  // in scan mode the pin drives the reset so that the tester controls it
  assign rst_n = scan_mode ? async_rst_n : release_stages[1];

endmodule
