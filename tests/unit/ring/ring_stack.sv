module ring_stack
  import demmin_pkg::*;
(
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic [7:0]      in_data,
  input  logic            in_valid,
  output logic [7:0]      out_data,
  output logic            out_valid,

  input  logic [1:0]      locked,
  input  logic            paired,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic [15:0]     bist_fail_map,
  input  logic [1:0][2:0] corrected,
  input  logic [1:0][2:0] uncorrectable,
  input  logic [1:0]      lock_loss,
  input  logic            dropped,
  input  logic            marker_alarm,
  input  logic            packet,
  input  logic            error_packet,

  output config_t         core_config,
  output logic            loaded,
  output logic            bist_done_pin,
  output logic            bist_fail_pin
);

  logic       ring_rst_sync_n;
  logic       core_rst_sync_n;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic [7:0] read_data;
  logic       core_ready;
  logic       run_taken;
  config_t    ring_config;
  status_t    core_status;
  status_t    ring_status;
  logic [COUNTERS-1:0][7:0] count;

  reset_sync u_ring_reset (.clk(ring_clk), .scan_mode(1'b0), .async_rst_n(ring_rst_n), .rst_n(ring_rst_sync_n));
  reset_sync u_core_reset (.clk(core_clk), .scan_mode(1'b0), .async_rst_n(core_rst_n), .rst_n(core_rst_sync_n));

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (1'b0),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  register_file u_register_file (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .ring_config    (ring_config),
    .core_ready     (core_ready),
    .status         (ring_status)
  );

  config_sync u_config_sync (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .ring_config (ring_config),
    .core_ready  (core_ready),
    .run_taken   (run_taken),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .core_config (core_config),
    .loaded      (loaded)
  );

  event_counters u_event_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (1'b0),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .lock_loss     (lock_loss),
    .dropped       (dropped),
    .marker_alarm  (marker_alarm),
    .packet        (packet),
    .error_packet  (error_packet),
    .count         (count)
  );

  // the core's status reads its reset values while the core is in reset
  assign core_status.counters = count;
  assign core_status.bist_fail_map = bist_fail_map & {16{core_rst_sync_n}};
  assign core_status.bist_fail = bist_fail && core_rst_sync_n;
  assign core_status.bist_done = bist_done && core_rst_sync_n;
  assign core_status.bist_busy = bist_busy && core_rst_sync_n;
  assign core_status.paired = paired && core_rst_sync_n;
  assign core_status.locked = locked & {2{core_rst_sync_n}};

  status_sync u_status_sync (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (1'b0),
    .core_status (core_status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .bist_shown  (run_taken),
    .ring_status (ring_status)
  );

  assign bist_done_pin = ring_status.bist_done;
  assign bist_fail_pin = ring_status.bist_fail;

endmodule
