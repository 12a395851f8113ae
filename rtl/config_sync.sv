module config_sync
  import demmin_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  config_t ring_config,
  output logic    core_ready,
  output logic    run_taken,

  input  logic    core_clk,
  input  logic    core_rst_n,
  output config_t core_config,
  output logic    loaded
);

  config_t hold;
  logic    request;
  logic    resend;
  logic    start;
  logic    acknowledge;
  logic    acknowledge_seen;
  logic    loaded_seen;
  logic    request_seen;
  logic    take;

  // ring side
  sync_cell u_acknowledge_sync (.clk(ring_clk), .d(acknowledge), .q(acknowledge_seen));
  sync_cell u_loaded_sync (.clk(ring_clk), .d(loaded), .q(loaded_seen));

  assign start = !request && !acknowledge_seen && (resend || !loaded_seen || hold != ring_config);

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      resend <= 1'b1;
    else if (start)
      resend <= 1'b0;

  // no reset, so that a ring reset never changes the word while the core may be taking it
  always_ff @(posedge ring_clk)
    if (start)
      hold <= ring_config;

  assign core_ready = loaded_seen && !request && !acknowledge_seen && !resend && hold == ring_config;

  // run counts as taken once the transfer that carried it has ended, because by then every status
  // snapshot taken before the core held it has reached the ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      run_taken <= 1'b0;
    else if (!ring_config.bist_run)
      run_taken <= 1'b0;
    else if (core_ready)
      run_taken <= 1'b1;

  // core side
  sync_cell u_request_sync (.clk(core_clk), .d(request), .q(request_seen));

  assign take = request_seen && !acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      loaded <= 1'b0;
    else if (take)
      loaded <= 1'b1;

  // lanes stay disabled until the first word arrives
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_config <= '0;
    else if (take)
      core_config <= hold;

endmodule
