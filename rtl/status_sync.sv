module status_sync
  import demmin_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    scan_en,
  input  status_t core_status,

  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    bist_shown,
  output status_t ring_status
);

  status_t hold;
  status_t shown;
  logic    request;
  logic    request_seen;
  logic    acknowledge;
  logic    acknowledge_seen;
  logic    status_load;
  logic    status_clk;
  logic    hold_load;
  logic    hold_clk;
  logic    snapshot_taken;
  logic    snapshot_seen;

  // ring side asks for a new snapshot as soon as the last one is in
  sync_cell u_acknowledge_sync (.clk(ring_clk), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      request <= 1'b0;
    else if (!request && !acknowledge_seen)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;

  // open in reset too, because a simulation that starts with ring_rst_n already low sees no reset edge
  assign status_load = (request && acknowledge_seen) || !ring_rst_n;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // the copy reads zero until a snapshot that the core took since the ring reset arrives, because hold
  // keeps its power-up value until the core leaves reset
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      snapshot_seen <= 1'b0;
    else if (request && acknowledge_seen && snapshot_taken)
      snapshot_seen <= 1'b1;

  // BIST results load as cleared until the core holds the ring's run bit
  always_comb begin
    shown = (snapshot_taken || snapshot_seen) ? hold : '0;
    if (!bist_shown) begin
      shown.bist_fail_map = '0;
      shown.bist_fail = 1'b0;
      shown.bist_done = 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_status <= '0;
    else
      ring_status <= shown;

  // core side
  sync_cell u_request_sync (.clk(core_clk), .d(request), .q(request_seen));

  // the handshake goes on through a core reset while hold keeps the last snapshot, because a reset that
  // cleared acknowledge would reopen the hold gate while the ring side may already be taking hold
  always_ff @(posedge core_clk)
    acknowledge <= request_seen;

  assign hold_load = request_seen && !acknowledge && core_rst_n;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold <= core_status;

  // tells the ring side whether hold took a snapshot for this request or kept an older one
  always_ff @(posedge core_clk)
    if (request_seen && !acknowledge)
      snapshot_taken <= core_rst_n;

endmodule
