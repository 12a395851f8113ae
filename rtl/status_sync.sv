module status_sync
  import demmin_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  status_t core_status,

  input  logic    ring_clk,
  input  logic    ring_rst_n,
  output status_t ring_status
);

  status_t hold;
  logic    request;
  logic    request_seen;
  logic    acknowledge;
  logic    acknowledge_seen;

  // ring side asks for a new snapshot as soon as the last one is in
  sync_cell u_acknowledge_sync (.clk(ring_clk), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      request <= 1'b0;
    else if (!request && !acknowledge_seen)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_status <= '0;
    else if (request && acknowledge_seen)
      ring_status <= hold;

  // core side
  sync_cell u_request_sync (.clk(core_clk), .d(request), .q(request_seen));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;

  always_ff @(posedge core_clk)
    if (request_seen && !acknowledge)
      hold <= core_status;

endmodule
