module rx_lane #(
  parameter int SEARCH_WIDTH = 22
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic [79:0]       lane_data,
  input  logic              lane_valid,
  input  logic              enable,
  input  logic [11:0]       now,
  output logic              locked,

  output logic              sf_ready,
  output logic              sf_dropped,
  output logic              sf_bad,
  output logic [11:0]       sf_time,
  output logic [1:0]        sf_seq,
  output logic              sf_open,
  output logic              drop_held,
  output logic              end_now,
  output logic              end_fits,
  output logic [1:0]        end_seq,
  input  logic              follow,
  input  logic              follow_keep,
  input  logic              sf_start,
  input  logic              sf_deliver,
  input  logic              sf_skip,
  output logic              read_busy,
  output logic              read_done,
  output logic              marker_seen,
  output logic [6:0]        marker_slot,

  output logic [1:0]        blk_valid,
  output logic [1:0][65:0]  blk_data,
  output logic [1:0]        blk_bad,
  input  logic              blk_ready,

  output logic [2:0]        ev_corrected,
  output logic [2:0]        ev_uncorrectable,
  output logic              ev_lock_loss,
  output logic              ev_dropped,

  input  logic              bist_enable,
  input  logic [1:0]        bist_bank,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [5:0]        bist_addr,
  input  logic [1:0]        bist_background,
  input  logic              bist_compare,
  input  logic              bist_clear,
  output logic [7:0]        bist_fail
);

  logic              syn_valid;
  logic [3:0][31:0]  syn;
  logic              loc_done;
  logic [3:0]        loc_correctable;
  logic [3:0]        loc_nonzero;
  logic [3:0][11:0]  loc_pos;
  logic [3:0][10:0]  loc_pattern;

  logic              desc_valid;
  logic [7:0]        desc_start_row;
  logic [11:0]       desc_time;
  logic              desc_dropped;
  logic              desc_void;
  logic [1:0]        desc_seq;
  logic              desc_locked;

  logic              wr_valid;
  logic [7:0]        wr_row;
  logic [127:0]      wr_data;
  logic              wr_ready;
  logic              rd_valid;
  logic [7:0]        rd_row;
  logic              rd_data_valid;
  logic [127:0]      rd_data;
  logic [8:0]        rd_free_row;

  logic              head_valid;
  logic              head_dropped;
  logic              head_void;
  logic              head_bad;
  logic [7:0]        head_start;
  logic [3:0]        head_fix;
  logic [3:0][6:0]   head_row;
  logic [3:0][4:0]   head_shift;
  logic [3:0][10:0]  head_pattern;
  logic              ahead_valid;
  logic [7:0]        ahead_start;
  logic              ahead_full;
  logic              next_first_bad;

  lane_front_end u_front_end (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .enable          (enable),
    .now             (now),
    .locked          (locked),
    .syn_valid       (syn_valid),
    .syn             (syn),
    .loc_done        (loc_done),
    .loc_correctable (loc_correctable),
    .desc_valid      (desc_valid),
    .desc_start_row  (desc_start_row),
    .desc_time       (desc_time),
    .desc_dropped    (desc_dropped),
    .desc_void       (desc_void),
    .desc_seq        (desc_seq),
    .desc_locked     (desc_locked),
    .end_now         (end_now),
    .end_fits        (end_fits),
    .end_seq         (end_seq),
    .follow          (follow),
    .follow_keep     (follow_keep),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_row[1:0]),
    .rd_free_row     (rd_free_row),
    .ev_lock_loss    (ev_lock_loss),
    .ev_dropped      (ev_dropped)
  );

  burst_locator #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_locator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .syn_valid       (syn_valid),
    .syn             (syn),
    .loc_done        (loc_done),
    .loc_correctable (loc_correctable),
    .loc_nonzero     (loc_nonzero),
    .loc_pos         (loc_pos),
    .loc_pattern     (loc_pattern)
  );

  frame_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bist_enable     (bist_enable),
    .bist_bank       (bist_bank),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  sf_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_start_row   (desc_start_row),
    .desc_time        (desc_time),
    .desc_dropped     (desc_dropped),
    .desc_void        (desc_void),
    .desc_seq         (desc_seq),
    .desc_locked      (desc_locked),
    .loc_done         (loc_done),
    .loc_correctable  (loc_correctable),
    .loc_nonzero      (loc_nonzero),
    .loc_pos          (loc_pos),
    .loc_pattern      (loc_pattern),
    .pop              (sf_start || sf_skip),
    .head_valid       (head_valid),
    .head_dropped     (head_dropped),
    .head_void        (head_void),
    .head_open        (sf_open),
    .holds_drop       (drop_held),
    .head_bad         (head_bad),
    .head_time        (sf_time),
    .head_seq         (sf_seq),
    .head_start       (head_start),
    .head_fix         (head_fix),
    .head_row         (head_row),
    .head_shift       (head_shift),
    .head_pattern     (head_pattern),
    .ahead_valid      (ahead_valid),
    .ahead_start      (ahead_start),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable)
  );

  lane_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .locked          (locked),
    .head_dropped    (head_dropped),
    .head_bad        (head_bad),
    .head_start      (head_start),
    .head_fix        (head_fix),
    .head_row        (head_row),
    .head_shift      (head_shift),
    .head_pattern    (head_pattern),
    .ahead_valid     (ahead_valid),
    .ahead_start     (ahead_start),
    .ahead_full      (ahead_full),
    .sf_start        (sf_start),
    .sf_deliver      (sf_deliver),
    .sf_skip         (sf_skip),
    .read_busy       (read_busy),
    .read_done       (read_done),
    .next_first_bad  (next_first_bad),
    .marker_seen     (marker_seen),
    .marker_slot     (marker_slot),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .rd_free_row     (rd_free_row),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_bad         (blk_bad),
    .blk_ready       (blk_ready)
  );

  // a kept superframe can be started once its first rows are in the read-ahead, while a dropped
  // one can always be skipped
  assign sf_ready = head_valid && (head_dropped || ahead_full);
  assign sf_dropped = head_dropped || head_void;

  // a marker in block 0 after a discontinuity cannot be seen, so such a superframe counts as bad
  // for the marker comparison
  assign sf_bad = head_valid && !head_dropped && (head_bad || next_first_bad);

endmodule
