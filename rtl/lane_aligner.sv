module lane_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [11:0] now,

  input  logic        locked0,
  input  logic        locked1,
  input  logic        hold,

  input  logic        sf_ready0,
  input  logic        sf_dropped0,
  input  logic        sf_bad0,
  input  logic [11:0] sf_time0,
  input  logic [1:0]  sf_seq0,
  input  logic        sf_open0,
  input  logic        drop_held0,
  input  logic        sf_ready1,
  input  logic        sf_dropped1,
  input  logic        sf_bad1,
  input  logic [11:0] sf_time1,
  input  logic [1:0]  sf_seq1,
  input  logic        sf_open1,
  input  logic        drop_held1,

  input  logic        end0,
  input  logic        end_fits0,
  input  logic [1:0]  end_seq0,
  output logic        follow0,
  output logic        follow_keep0,
  input  logic        end1,
  input  logic        end_fits1,
  input  logic [1:0]  end_seq1,
  output logic        follow1,
  output logic        follow_keep1,

  output logic        sf_start0,
  output logic        sf_deliver0,
  output logic        sf_skip0,
  output logic        sf_start1,
  output logic        sf_deliver1,
  output logic        sf_skip1,

  input  logic        read_busy0,
  input  logic        read_done0,
  input  logic        marker_seen0,
  input  logic [6:0]  marker_slot0,
  input  logic        read_busy1,
  input  logic        read_done1,
  input  logic        marker_seen1,
  input  logic [6:0]  marker_slot1,

  output logic        paired,
  output logic        cut,
  output logic        ev_dropped,
  output logic        ev_marker_alarm
);

  // largest end-time difference of two superframes sent together: 600 ns of skew and 8 cycles of
  // valid gaps that hold back the later lane
  localparam logic signed [11:0] PAIR_WINDOW = 12'sd86;

  // a superframe ends at least 105 cycles after the one before it, so after one that ends more
  // than PASS_LEAD cycles after a marker no superframe ends inside the window
  localparam logic signed [11:0] PASS_LEAD = PAIR_WINDOW - 12'sd105;

  logic               lost;
  logic [1:0]         quiet;
  logic [1:0]         ready;
  logic [1:0]         dropped;
  logic [1:0]         busy;
  logic [1:0]         done;
  logic [1:0]         seen;
  logic [1:0][6:0]    slot;
  logic [1:0][11:0]   time_in;
  logic [1:0][1:0]    seq_in;
  logic [1:0]         open;
  logic [1:0]         ended;
  logic [1:0]         fits;
  logic [1:0][1:0]    end_seq;
  logic [1:0]         bad_in;

  logic [1:0][11:0]   current_time;
  logic [1:0]         current_bad;
  logic [1:0]         result_valid;
  logic [1:0]         result_seen;
  logic [1:0][6:0]    result_slot;
  logic [1:0]         waiting;
  logic [1:0][1:0]    current_seq;
  logic [1:0][1:0]    wait_seq;
  logic [1:0]         seq_bias;
  logic [1:0][1:0]    last_seq;
  logic [1:0]         last_kept;
  logic [1:0][11:0]   wait_time;
  logic [1:0][6:0]    wait_slot;
  logic               cut_pending;

  logic               both_idle;
  logic               both_results;
  logic               results_good;
  logic               results_match;
  logic [1:0]         held;
  logic [1:0]         closed;
  logic               decide;
  logic               both_kept;
  logic [1:0]         pair_skip;
  logic               pair_start;
  logic               mismatch;
  logic signed [11:0] wait_difference;
  logic               wait_close;
  logic               waits_pair;
  logic [1:0]         wait_give_up;
  logic [1:0]         solo_start;
  logic [1:0]         solo_skip;
  logic [1:0]         flush_skip;
  logic [1:0]         start;
  logic [1:0]         skip;
  logic [1:0]         new_wait;
  logic [1:0]         take_result;
  logic               cut_now;
  logic [1:0]         passed;
  logic [1:0][11:0]   age;
  logic [1:0][1:0]    partner_seq;
  logic               partner_now;
  logic [1:0]         after_partner;
  logic [1:0]         follow;
  logic [1:0]         follow_keep;
  logic [1:0]         keep;

  assign lost = !locked0 || !locked1 || hold;

  assign quiet = {!sf_start1 && !sf_skip1, !sf_start0 && !sf_skip0};
  assign ready = {sf_ready1, sf_ready0};
  assign dropped = {sf_dropped1, sf_dropped0};
  assign busy = {read_busy1, read_busy0};
  assign done = {read_done1, read_done0};
  assign seen = {marker_seen1, marker_seen0};
  assign slot = {marker_slot1, marker_slot0};
  assign time_in = {sf_time1, sf_time0};
  assign bad_in = {sf_bad1, sf_bad0};
  assign seq_in = {sf_seq1, sf_seq0};
  assign open = {sf_open1, sf_open0};
  assign ended = {end1, end0};
  assign fits = {end_fits1, end_fits0};
  assign end_seq = {end_seq1, end_seq0};

  // free-running time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 12'd0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // paired lanes
  // a decision waits for both readouts to be idle and their results to be taken, so both lanes
  // start in the same cycle and a cut never falls inside a superframe pair being read
  assign both_idle = &quiet && !(|busy) && !(|done) && !(|result_valid);
  assign both_results = paired && &result_valid;
  assign results_good = !current_bad[0] && !current_bad[1];
  assign results_match = result_seen[0] == result_seen[1] && (!result_seen[0] || result_slot[0] == result_slot[1]);
  assign mismatch = both_results && results_good && !results_match;

  // both queues hold the same sequence of kept, void and dropped superframes while paired, so each
  // decision takes one from each lane. The open run at a queue's tail is left alone until a kept
  // superframe closes it, because its wrapped count depends on when it was taken down.
  assign closed = ~(dropped & open);
  assign decide = paired && !lost && both_idle && &(ready & closed);
  assign both_kept = !(|dropped);
  assign pair_start = decide && both_kept;

  // marker pairing of free lanes
  assign wait_difference = signed'(wait_time[0] - wait_time[1]);
  assign wait_close = wait_difference <= PAIR_WINDOW && wait_difference >= -PAIR_WINDOW;
  assign held = {drop_held1, drop_held0} | (ended & ~fits);
  assign waits_pair = !paired && !lost && &waiting && wait_close && wait_slot[0] == wait_slot[1] && !(|held);

  // partner decision
  // lane 1 numbers a superframe seq_bias above its lane 0 partner. The lane that ends a superframe
  // second, or lane 1 when both end in one cycle, takes the first lane's decision.
  assign partner_seq[0] = end_seq[0] + seq_bias;
  assign partner_seq[1] = end_seq[1] - seq_bias;
  assign partner_now = ended[0] && end_seq[0] == partner_seq[1];
  assign after_partner[0] = last_seq[1] == partner_seq[0];
  assign after_partner[1] = last_seq[0] == partner_seq[1] || partner_now;
  assign follow = {2{paired}} & after_partner;
  assign follow_keep[0] = last_kept[1];
  assign follow_keep[1] = partner_now ? keep[0] : last_kept[0];
  assign keep[0] = follow[0] ? follow_keep[0] : fits[0];
  assign keep[1] = follow[1] ? follow_keep[1] : fits[1];
  assign follow0 = follow[0];
  assign follow1 = follow[1];
  assign follow_keep0 = follow_keep[0];
  assign follow_keep1 = follow_keep[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int OTHER = 1 - lane;
    logic signed [11:0] lead;
    logic               older;

    // a waiting lane gives up when the other lane has read a superframe without a marker after
    // which none ends inside the window, when the other waiting marker cannot pair and this one
    // is not the newer, or after 1024 cycles, which keeps the 12-bit time differences unambiguous
    assign lead = signed'(current_time[OTHER] - wait_time[lane]);
    assign passed[lane] = !paired && result_valid[OTHER] && !result_seen[OTHER] && lead > PASS_LEAD;
    assign age[lane] = now - wait_time[lane];
    assign older = (lane == 0) ? wait_difference <= 12'sd0 : wait_difference >= 12'sd0;
    assign wait_give_up[lane] = waiting[lane] && !waits_pair
                                && (passed[lane] || age[lane][11:10] != 2'd0 || (waiting[OTHER] && older));

    assign take_result[lane] = result_valid[lane] && (!paired || both_results);
    assign new_wait[lane] = take_result[lane] && result_seen[lane] && !lost && (!paired || mismatch);

    assign pair_skip[lane] = decide && !both_kept;

    assign solo_skip[lane] = !paired && !lost && !waiting[lane] && quiet[lane] && ready[lane] && dropped[lane]
                             && !busy[lane] && !done[lane] && !result_valid[lane];
    assign solo_start[lane] = !paired && !lost && !waiting[lane] && quiet[lane] && ready[lane] && !dropped[lane]
                              && !busy[lane] && !done[lane] && !result_valid[lane];
    assign flush_skip[lane] = lost && quiet[lane] && ready[lane];

    assign start[lane] = pair_start || solo_start[lane];
    assign skip[lane] = pair_skip[lane] || solo_skip[lane] || flush_skip[lane];
  end

  assign cut_now = cut_pending && &quiet && !(|busy) && !(|done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired <= 1'b0;
      waiting <= 2'b00;
      last_seq <= '0;
      last_kept <= 2'b00;
      result_valid <= 2'b00;
      cut_pending <= 1'b0;
      cut <= 1'b0;
      ev_dropped <= 1'b0;
      ev_marker_alarm <= 1'b0;
      sf_start0 <= 1'b0;
      sf_start1 <= 1'b0;
      sf_skip0 <= 1'b0;
      sf_skip1 <= 1'b0;
      sf_deliver0 <= 1'b0;
      sf_deliver1 <= 1'b0;
    end else begin
      sf_start0 <= start[0];
      sf_start1 <= start[1];
      sf_skip0 <= skip[0];
      sf_skip1 <= skip[1];
      sf_deliver0 <= pair_start;
      sf_deliver1 <= pair_start;

      if (lost || mismatch) begin
        paired <= 1'b0;
      end else if (waits_pair) begin
        paired <= 1'b1;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (done[lane]) begin
          result_valid[lane] <= 1'b1;
        end else if (take_result[lane]) begin
          result_valid[lane] <= 1'b0;
        end
        if (lost || waits_pair || wait_give_up[lane]) begin
          waiting[lane] <= 1'b0;
        end else if (new_wait[lane]) begin
          waiting[lane] <= 1'b1;
        end
        if (ended[lane]) begin
          last_seq[lane] <= end_seq[lane];
          last_kept[lane] <= keep[lane];
        end
      end

      if (paired && lost) begin
        cut_pending <= 1'b1;
      end else if (cut_now) begin
        cut_pending <= 1'b0;
      end
      // lane 0 holds one superframe of every pair, so its skips count the pairs lost
      cut <= pair_skip[0] || mismatch || cut_now;
      ev_dropped <= pair_skip[0];
      ev_marker_alarm <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (waits_pair) begin
      seq_bias <= wait_seq[1] - wait_seq[0];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_hold
    logic        current_clk;
    logic        result_clk;
    logic        wait_clk;
    logic [11:0] lane_current_time;
    logic [1:0]  lane_current_seq;
    logic [1:0]  lane_wait_seq;
    logic        lane_current_bad;
    logic        lane_result_seen;
    logic [6:0]  lane_result_slot;
    logic [11:0] lane_wait_time;
    logic [6:0]  lane_wait_slot;

    // superframe being read
    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (start[lane]),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      lane_current_time <= time_in[lane];
      lane_current_seq <= seq_in[lane];
      lane_current_bad <= bad_in[lane];
    end

    // marker result
    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (done[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      lane_result_seen <= seen[lane];
      lane_result_slot <= slot[lane];
    end

    // waiting marker
    clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (new_wait[lane]),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      lane_wait_time <= lane_current_time;
      lane_wait_seq <= lane_current_seq;
      lane_wait_slot <= lane_result_slot;
    end

    assign current_time[lane] = lane_current_time;
    assign current_seq[lane] = lane_current_seq;
    assign wait_seq[lane] = lane_wait_seq;
    assign current_bad[lane] = lane_current_bad;
    assign result_seen[lane] = lane_result_seen;
    assign result_slot[lane] = lane_result_slot;
    assign wait_time[lane] = lane_wait_time;
    assign wait_slot[lane] = lane_wait_slot;
  end

endmodule
