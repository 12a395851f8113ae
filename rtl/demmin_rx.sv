module demmin_rx
  import demmin_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [79:0]            lane0_data,
  input  logic                   lane0_valid,
  input  logic [79:0]            lane1_data,
  input  logic                   lane1_valid,

  output logic [255:0]           m_axis_tdata,
  output logic [31:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  output logic                   bist_done,
  output logic                   bist_fail,

  input  logic                   scan_clk0,
  input  logic                   scan_clk1,
  input  logic                   scan_clk2,
  input  logic                   scan_clk3,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [3:0]       core_root;
  logic [3:0]       ring_root;
  logic             clk;
  logic             rst_n;
  logic             ring_clk_root;
  logic             ring_rst_sync_n;

  config_t          core_config;
  logic [1:0]       lane_enable;
  logic             bist_run_q;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done_core;
  logic             bist_fail_core;
  logic [15:0]      bist_fail_map;

  logic             bist_enable;
  logic [1:0]       bist_bank;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [5:0]       bist_addr;
  logic [1:0]       bist_background;
  logic             bist_compare;
  logic             bist_clear;
  logic [1:0][7:0]  lane_bist_fail;

  logic [11:0]      now;
  logic [1:0]       locked;
  logic [1:0]       sf_ready;
  logic [1:0]       sf_dropped;
  logic [1:0]       sf_bad;
  logic [1:0][11:0] sf_time;
  logic [1:0][1:0]  sf_seq;
  logic [1:0]       sf_open;
  logic [1:0]       drop_held;
  logic [1:0]       end_now;
  logic [1:0]       end_fits;
  logic [1:0][1:0]  end_seq;
  logic [1:0]       follow;
  logic [1:0]       follow_keep;
  logic [1:0]       sf_start;
  logic [1:0]       sf_deliver;
  logic [1:0]       sf_skip;
  logic [1:0]       read_busy;
  logic [1:0]       read_done;
  logic [1:0]       marker_seen;
  logic [1:0][6:0]  marker_slot;
  logic             paired;
  logic             cut;

  logic [1:0][1:0]        blk_valid;
  logic [1:0][1:0][65:0]  blk_data;
  logic [1:0][1:0]        blk_bad;
  logic [1:0][1:0]        blk_valid_q;
  logic [1:0][1:0][65:0]  blk_data_q;
  logic [1:0][1:0]        blk_bad_q;
  logic                   pair_ready;
  logic                   pair_ready_q;
  logic [1:0]             blk_clk;

  logic [1:0][2:0]  ev_corrected;
  logic [1:0][2:0]  ev_uncorrectable;
  logic [1:0]       ev_lock_loss;
  logic             ev_dropped;
  logic             ev_marker_alarm;
  logic             ev_packet;
  logic             ev_error_packet;
  logic [COUNTERS-1:0][7:0] count;

  status_t          core_status;
  status_t          ring_status;
  config_t          ring_config;
  logic             core_ready;
  logic             run_taken;
  logic             access_write;
  logic [7:0]       access_address;
  logic [7:0]       access_data;
  logic [7:0]       read_data;

  // clock roots and resets
  test_clocks u_test_clocks (
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .scan_clk  ({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .scan_mode (scan_mode),
    .core_root (core_root),
    .ring_root (ring_root)
  );

  assign clk = core_root[0];
  assign ring_clk_root = ring_root[0];

  reset_sync u_core_reset (.clk(clk), .scan_mode(scan_mode), .async_rst_n(core_rst_n), .rst_n(rst_n));
  reset_sync u_ring_reset (.clk(ring_clk_root), .scan_mode(scan_mode), .async_rst_n(ring_rst_n), .rst_n(ring_rst_sync_n));

  // configuration in the core
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_enable <= 2'b00;
    else
      lane_enable <= core_config.lane_enable & {2{!bist_busy}};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_run_q <= 1'b0;
    else
      bist_run_q <= core_config.bist_run;

  assign bist_start = core_config.bist_run && !bist_run_q;

  // lanes
  rx_lane #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_lane0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .lane_data        (lane0_data),
    .lane_valid       (lane0_valid),
    .enable           (lane_enable[0]),
    .now              (now),
    .locked           (locked[0]),
    .sf_ready         (sf_ready[0]),
    .sf_dropped       (sf_dropped[0]),
    .sf_bad           (sf_bad[0]),
    .sf_time          (sf_time[0]),
    .sf_seq           (sf_seq[0]),
    .sf_open          (sf_open[0]),
    .drop_held        (drop_held[0]),
    .end_now          (end_now[0]),
    .end_fits         (end_fits[0]),
    .end_seq          (end_seq[0]),
    .follow           (follow[0]),
    .follow_keep      (follow_keep[0]),
    .sf_start         (sf_start[0]),
    .sf_deliver       (sf_deliver[0]),
    .sf_skip          (sf_skip[0]),
    .read_busy        (read_busy[0]),
    .read_done        (read_done[0]),
    .marker_seen      (marker_seen[0]),
    .marker_slot      (marker_slot[0]),
    .blk_valid        (blk_valid[0]),
    .blk_data         (blk_data[0]),
    .blk_bad          (blk_bad[0]),
    .blk_ready        (pair_ready_q),
    .ev_corrected     (ev_corrected[0]),
    .ev_uncorrectable (ev_uncorrectable[0]),
    .ev_lock_loss     (ev_lock_loss[0]),
    .ev_dropped       (),
    .bist_enable      (bist_enable),
    .bist_bank        (bist_bank),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (lane_bist_fail[0])
  );

  rx_lane #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_lane1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .lane_data        (lane1_data),
    .lane_valid       (lane1_valid),
    .enable           (lane_enable[1]),
    .now              (now),
    .locked           (locked[1]),
    .sf_ready         (sf_ready[1]),
    .sf_dropped       (sf_dropped[1]),
    .sf_bad           (sf_bad[1]),
    .sf_time          (sf_time[1]),
    .sf_seq           (sf_seq[1]),
    .sf_open          (sf_open[1]),
    .drop_held        (drop_held[1]),
    .end_now          (end_now[1]),
    .end_fits         (end_fits[1]),
    .end_seq          (end_seq[1]),
    .follow           (follow[1]),
    .follow_keep      (follow_keep[1]),
    .sf_start         (sf_start[1]),
    .sf_deliver       (sf_deliver[1]),
    .sf_skip          (sf_skip[1]),
    .read_busy        (read_busy[1]),
    .read_done        (read_done[1]),
    .marker_seen      (marker_seen[1]),
    .marker_slot      (marker_slot[1]),
    .blk_valid        (blk_valid[1]),
    .blk_data         (blk_data[1]),
    .blk_bad          (blk_bad[1]),
    .blk_ready        (pair_ready_q),
    .ev_corrected     (ev_corrected[1]),
    .ev_uncorrectable (ev_uncorrectable[1]),
    .ev_lock_loss     (ev_lock_loss[1]),
    .ev_dropped       (),
    .bist_enable      (bist_enable),
    .bist_bank        (bist_bank),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (lane_bist_fail[1])
  );

  lane_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .now             (now),
    .locked0         (locked[0]),
    .locked1         (locked[1]),
    .hold            (bist_busy),
    .sf_ready0       (sf_ready[0]),
    .sf_dropped0     (sf_dropped[0]),
    .sf_bad0         (sf_bad[0]),
    .sf_time0        (sf_time[0]),
    .sf_seq0         (sf_seq[0]),
    .sf_open0        (sf_open[0]),
    .drop_held0      (drop_held[0]),
    .sf_ready1       (sf_ready[1]),
    .sf_dropped1     (sf_dropped[1]),
    .sf_bad1         (sf_bad[1]),
    .sf_time1        (sf_time[1]),
    .sf_seq1         (sf_seq[1]),
    .sf_open1        (sf_open[1]),
    .drop_held1      (drop_held[1]),
    .end0            (end_now[0]),
    .end_fits0       (end_fits[0]),
    .end_seq0        (end_seq[0]),
    .follow0         (follow[0]),
    .follow_keep0    (follow_keep[0]),
    .end1            (end_now[1]),
    .end_fits1       (end_fits[1]),
    .end_seq1        (end_seq[1]),
    .follow1         (follow[1]),
    .follow_keep1    (follow_keep[1]),
    .sf_start0       (sf_start[0]),
    .sf_deliver0     (sf_deliver[0]),
    .sf_skip0        (sf_skip[0]),
    .sf_start1       (sf_start[1]),
    .sf_deliver1     (sf_deliver[1]),
    .sf_skip1        (sf_skip[1]),
    .read_busy0      (read_busy[0]),
    .read_done0      (read_done[0]),
    .marker_seen0    (marker_seen[0]),
    .marker_slot0    (marker_slot[0]),
    .read_busy1      (read_busy[1]),
    .read_done1      (read_done[1]),
    .marker_seen1    (marker_seen[1]),
    .marker_slot1    (marker_slot[1]),
    .paired          (paired),
    .cut             (cut),
    .ev_dropped      (ev_dropped),
    .ev_marker_alarm (ev_marker_alarm)
  );

  // wire registers between the readouts and the splice, the same for both lanes so that they stay in step
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      blk_valid_q <= '0;
    else
      blk_valid_q <= blk_valid;

  // the splice reads a block only beside its valid bit, so a lane's blocks load only when valid
  for (genvar lane = 0; lane < 2; lane++) begin : g_blk
    clock_gate u_blk_gate (
      .clk         (clk),
      .enable      (|blk_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (blk_clk[lane])
    );

    always_ff @(posedge blk_clk[lane]) begin
      blk_data_q[lane] <= blk_data[lane];
      blk_bad_q[lane] <= blk_bad[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pair_ready_q <= 1'b0;
    else
      pair_ready_q <= pair_ready;

  splice u_splice (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pair_valid      (blk_valid_q[0] & blk_valid_q[1]),
    .lane0_blk       (blk_data_q[0]),
    .lane1_blk       (blk_data_q[1]),
    .lane0_bad       (blk_bad_q[0]),
    .lane1_bad       (blk_bad_q[1]),
    .pair_ready      (pair_ready),
    .cut             (cut),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ev_packet       (ev_packet),
    .ev_error_packet (ev_error_packet)
  );

  // memory BIST
  mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done_core),
    .fail            (bist_fail_core),
    .fail_map        (bist_fail_map),
    .bist_enable     (bist_enable),
    .bist_bank       (bist_bank),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .lane0_bist_fail (lane_bist_fail[0]),
    .lane1_bist_fail (lane_bist_fail[1])
  );

  // status and counters toward the ring
  event_counters u_event_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .corrected     (ev_corrected),
    .uncorrectable (ev_uncorrectable),
    .lock_loss     (ev_lock_loss),
    .dropped       (ev_dropped),
    .marker_alarm  (ev_marker_alarm),
    .packet        (ev_packet),
    .error_packet  (ev_error_packet),
    .count         (count)
  );

  // BIST results read as cleared once run is written 0
  assign core_status.counters = count;
  assign core_status.bist_fail_map = bist_fail_map & {16{bist_run_q}};
  assign core_status.bist_fail = bist_fail_core && bist_run_q;
  assign core_status.bist_done = bist_done_core && bist_run_q;
  assign core_status.bist_busy = bist_busy;
  assign core_status.paired = paired;
  assign core_status.locked = locked;

  status_sync u_status_sync (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .scan_en     (scan_en),
    .core_status (core_status),
    .ring_clk    (ring_clk_root),
    .ring_rst_n  (ring_rst_sync_n),
    .bist_shown  (run_taken),
    .ring_status (ring_status)
  );

  config_sync u_config_sync (
    .ring_clk    (ring_clk_root),
    .ring_rst_n  (ring_rst_sync_n),
    .ring_config (ring_config),
    .core_ready  (core_ready),
    .run_taken   (run_taken),
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .core_config (core_config),
    .loaded      ()
  );

  // ring
  ring_node u_ring_node (
    .clk            (ring_clk_root),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  register_file u_register_file (
    .clk            (ring_clk_root),
    .rst_n          (ring_rst_sync_n),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .ring_config    (ring_config),
    .core_ready     (core_ready),
    .status         (ring_status)
  );

  assign bist_done = ring_status.bist_done;
  assign bist_fail = ring_status.bist_fail;

  // chains are stitched after placement, so each scan_out takes its chain's last flop in place of scan_in
  assign scan_out = scan_in & {SCAN_CHAINS{scan_mode}};

endmodule
