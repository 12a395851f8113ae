`timescale 1ns / 1ps

module aligner_tb;

  localparam int PAIRS = 1024;
  localparam int LOCATE_CYCLES = 98;
  localparam int READ_CYCLES = 68;

  typedef struct {
    int          pair;
    logic [11:0] end_time;
    int          located;
    logic        dropped;
    logic        voided;
    logic        bad;
    int          marker;
  } superframe_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  string test;
  string breaking;
  int    seed;
  int    skew;
  int    pairs;
  int    gap;
  int    gap_pair;
  int    stall_cycles;
  int    errors = 0;
  int    cycle = 0;

  logic [11:0] now;
  logic [1:0]  locked = 2'b11;
  logic        hold = 1'b0;
  logic [1:0]  sf_ready;
  logic [1:0]  sf_dropped;
  logic [1:0]  sf_bad;
  logic [11:0] sf_time[2];
  logic [1:0]  sf_seq[2];
  logic [1:0]  sf_open;
  logic [1:0]  drop_held;
  logic [1:0]  ended;
  logic [1:0]  end_fits;
  logic [1:0]  end_seq[2];
  logic [1:0]  follow;
  logic [1:0]  follow_keep;
  logic [1:0]  sf_start;
  logic [1:0]  sf_deliver;
  logic [1:0]  sf_skip;
  logic [1:0]  read_busy;
  logic [1:0]  read_done;
  logic [1:0]  marker_seen;
  logic [6:0]  marker_slot[2];
  logic        paired;
  logic        cut;
  logic        ev_dropped;
  logic        ev_marker_alarm;

  lane_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .now             (now),
    .locked0         (locked[0]),
    .locked1         (locked[1]),
    .hold            (hold),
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
    .end0            (ended[0]),
    .end_fits0       (end_fits[0]),
    .end_seq0        (end_seq[0]),
    .follow0         (follow[0]),
    .follow_keep0    (follow_keep[0]),
    .end1            (ended[1]),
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

  task automatic fail(string check, string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK %s failed at cycle %0d: %s", check, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // line: what the transmitter sent on each lane
  superframe_t line[2][PAIRS];

  function automatic int end_cycle(int lane, int pair);
    return 400 + (pair * 1056) / 10 + ((lane == 1) ? skew : 0) + ((lane == 0 && pair >= gap_pair) ? gap : 0);
  endfunction

  // lane models: located queue and readout
  superframe_t queue[2][$];
  superframe_t current[2];
  int          busy_until[2] = '{0, 0};
  int          done_at[2] = '{-1, -1};
  int          next_pair[2] = '{0, 0};
  logic        discontinuity[2] = '{1'b1, 1'b1};
  logic        first_bad[2];
  int          run_length[2] = '{0, 0};
  int          released_at[2][PAIRS];

  function automatic logic open_tail(int lane);
    foreach (queue[lane][n]) begin
      if (!queue[lane][n].dropped && cycle >= queue[lane][n].located) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic holds_drop(int lane);
    foreach (queue[lane][n]) begin
      if (queue[lane][n].dropped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(posedge clk) begin
      int pair;
      pair = next_pair[lane];
      if (pair < pairs && cycle == end_cycle(lane, pair)) begin
        if (locked[lane]) begin
          superframe_t arriving;
          line[lane][pair].end_time = now;
          line[lane][pair].located = cycle + LOCATE_CYCLES + $urandom_range(0, 2);
          // a lane that ends a superframe after its partner takes the partner's decision
          arriving = line[lane][pair];
          if (follow[lane]) begin
            arriving.dropped = !follow_keep[lane];
            arriving.voided = follow_keep[lane] && line[lane][pair].dropped;
          end
          queue[lane].push_back(arriving);
          // the queue's run count shows a run of 512 dropped superframes as one of 256
          run_length[lane] = arriving.dropped ? run_length[lane] + 1 : 0;
          if (run_length[lane] == 512) begin
            repeat (256) queue[lane].delete(queue[lane].size() - 1);
            run_length[lane] = 256;
          end
        end else begin
          released_at[lane][pair] = cycle - 200;
        end
        next_pair[lane] <= pair + 1;
      end

      if (sf_start[lane]) begin
        if (queue[lane].size() == 0) begin
          fail("start", $sformatf("lane %0d started with nothing queued", lane));
        end else begin
          current[lane] = queue[lane].pop_front();
          if (current[lane].dropped || current[lane].voided) begin
            fail("drop", $sformatf("lane %0d started dropped superframe %0d", lane, current[lane].pair));
          end
          if (cycle < busy_until[lane] || done_at[lane] >= cycle) begin
            fail("start", $sformatf("lane %0d started while reading", lane));
          end
          busy_until[lane] = cycle + READ_CYCLES + ((current[lane].pair == 10) ? stall_cycles : 0);
          done_at[lane] = busy_until[lane];
          first_bad[lane] = discontinuity[lane];
          discontinuity[lane] = current[lane].bad;
          released_at[lane][current[lane].pair] = cycle;
        end
      end
      if (sf_skip[lane]) begin
        if (queue[lane].size() == 0) begin
          fail("skip", $sformatf("lane %0d skipped with nothing queued", lane));
        end else begin
          released_at[lane][queue[lane][0].pair] = cycle;
          void'(queue[lane].pop_front());
          discontinuity[lane] = 1'b1;
        end
      end
      if (!locked[lane]) begin
        discontinuity[lane] = 1'b1;
      end
    end

    assign read_busy[lane] = cycle < busy_until[lane];
    assign read_done[lane] = cycle == done_at[lane];
    // block 0 after a discontinuity is marked bad, so a marker there is not seen, and the lane reports
    // the superframe as bad
    assign marker_seen[lane] = read_done[lane] && current[lane].marker >= 0 && !current[lane].bad
                               && !(current[lane].marker == 0 && first_bad[lane]);
    assign marker_slot[lane] = 7'(current[lane].marker);
    assign sf_ready[lane] = queue[lane].size() > 0
                            && (queue[lane][0].dropped
                                || (cycle >= queue[lane][0].located && cycle + 4 >= busy_until[lane]));
    assign sf_dropped[lane] = queue[lane].size() > 0 && (queue[lane][0].dropped || queue[lane][0].voided);
    assign sf_seq[lane] = (queue[lane].size() > 0) ? 2'(queue[lane][0].pair + lane) : 2'd0;
    // the open run at the tail: no superframe with rows stored behind the head
    assign sf_open[lane] = open_tail(lane);
    assign drop_held[lane] = holds_drop(lane);
    assign ended[lane] = next_pair[lane] < pairs && cycle == end_cycle(lane, next_pair[lane]) && locked[lane];
    assign end_fits[lane] = !line[lane][next_pair[lane]].dropped;
    assign end_seq[lane] = 2'(next_pair[lane] + lane);
    assign sf_bad[lane] = queue[lane].size() > 0 && !queue[lane][0].dropped && (queue[lane][0].bad || discontinuity[lane]);
    assign sf_time[lane] = (queue[lane].size() > 0) ? queue[lane][0].end_time : 12'd0;
  end

  // rows held in each lane's frame buffer: a superframe's rows arrive at 0.625 a cycle up to its end,
  // and leave one a cycle while it is read, or at once when it is skipped
  int first_held[2] = '{0, 0};
  int most_rows[2] = '{0, 0};

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      int rows;
      int arrived;
      int released;
      rows = 0;
      while (first_held[lane] < next_pair[lane]
             && (line[lane][first_held[lane]].dropped || released_at[lane][first_held[lane]] + 66 < cycle)) begin
        first_held[lane]++;
      end
      for (int pair = first_held[lane]; pair < pairs && end_cycle(lane, pair) - 106 < cycle; pair++) begin
        if (!line[lane][pair].dropped) begin
          arrived = ((cycle - end_cycle(lane, pair) + 106) * 5) / 8;
          arrived = (arrived > 66) ? 66 : arrived;
          released = (cycle > released_at[lane][pair]) ? cycle - released_at[lane][pair] : 0;
          released = (released > 66) ? 66 : released;
          rows += arrived - ((released > arrived) ? arrived : released);
        end
      end
      if (rows > most_rows[lane]) begin
        most_rows[lane] = rows;
      end
    end
  end

  // pairing checks
  int delivered[$];
  int cuts = 0;
  int drops = 0;
  int alarms = 0;
  int first_paired = -1;

  // Checks run mid-cycle, where the lane models still hold the heads being started or skipped.
  always @(negedge clk) begin
    if (rst_n) begin
      if (sf_start[0] && sf_start[1] && sf_deliver == 2'b11) begin
        if (queue[0].size() > 0 && queue[1].size() > 0) begin
          if (queue[0][0].pair != queue[1][0].pair) begin
            fail("pairing", $sformatf("lane 0 superframe %0d started with lane 1 superframe %0d", queue[0][0].pair,
                                      queue[1][0].pair));
          end
          if (delivered.size() > 0 && queue[0][0].pair <= delivered[delivered.size()-1]) begin
            fail("pairing", "pairs delivered out of order");
          end
          delivered.push_back(queue[0][0].pair);
          if (first_paired < 0) begin
            first_paired = queue[0][0].pair;
          end
        end
      end else if ((sf_start[0] && sf_deliver[0]) || (sf_start[1] && sf_deliver[1])) begin
        fail("pairing", "one lane delivers alone");
      end
      // a paired lane skips alone only a dropped superframe or one whose partner has left
      for (int lane = 0; lane < 2; lane++) begin
        if (paired && sf_skip[lane] && !sf_skip[1-lane] && queue[lane].size() > 0 && !queue[lane][0].dropped) begin
          foreach (queue[1-lane][n]) begin
            if (queue[1-lane][n].pair == queue[lane][0].pair && !queue[1-lane][n].dropped) begin
              fail("drop", $sformatf("paired lane %0d skipped superframe %0d alone, whose partner is queued", lane,
                                     queue[lane][0].pair));
            end
          end
        end
      end
      if (ev_dropped) begin
        drops++;
        if (!cut) begin
          fail("drop", "dropped pair without cut");
        end
      end
      if (ev_marker_alarm) begin
        alarms++;
        if (!cut) begin
          fail("alarm", "alarm without cut");
        end
      end
      if (cut) begin
        cuts++;
        if (read_busy != 2'b00) begin
          fail("cut", "cut inside a pair being read");
        end
      end
    end
  end

  // stimulus
  function automatic void make_line(int marker_every);
    for (int lane = 0; lane < 2; lane++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        line[lane][pair].pair = pair;
        line[lane][pair].dropped = 1'b0;
        line[lane][pair].voided = 1'b0;
        line[lane][pair].bad = 1'b0;
        line[lane][pair].marker = (pair % marker_every == 0) ? (pair * 7 + 3) % 128 : -1;
      end
    end
  endfunction

  function automatic int count_delivered(int from, int to);
    int count;
    count = 0;
    foreach (delivered[n]) begin
      if (delivered[n] >= from && delivered[n] <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_all(int from, int to, string check);
    for (int pair = from; pair <= to; pair++) begin
      if (!line[0][pair].dropped && !line[1][pair].dropped && count_delivered(pair, pair) != 1) begin
        fail(check, $sformatf("pair %0d not delivered", pair));
      end
    end
  endtask

  initial begin
    int last;
    if (!$value$plusargs("test=%s", test)) begin
      test = "pair";
    end
    if (!$value$plusargs("break=%s", breaking)) begin
      breaking = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 0;
    end
    if (!$value$plusargs("pairs=%d", pairs)) begin
      pairs = 64;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("gap_pair=%d", gap_pair)) begin
      gap_pair = PAIRS;
    end
    stall_cycles = 0;
    foreach (released_at[lane, pair]) begin
      released_at[lane][pair] = 1 << 30;
    end
    void'($urandom(seed));
    make_line(2);
    last = pairs - 3;

    case (test)
      "pair": begin
        if (breaking == "pairing") begin
          for (int pair = 0; pair < pairs; pair++) begin
            line[1][pair].marker = (pair % 2 == 1) ? line[0][pair - 1].marker : -1;
          end
        end
      end
      "alarm": begin
        line[1][20].marker = (breaking == "alarm") ? line[0][20].marker : line[0][20].marker + 1;
      end
      "missing": begin
        line[1][0].bad = 1'b1;
        line[1][10].bad = 1'b1;
      end
      // a marker pair in slot 0 after an uncorrectable superframe of one lane
      "slot0": begin
        line[(skew < 0) ? 1 : 0][15].bad = 1'b1;
        line[0][16].marker = 0;
        line[1][16].marker = 0;
      end
      // failed pairings from pair 4 on, each on a marker superframe with an uncorrectable codeword in
      // alternating lanes; with a gap the marker pairs before gap_pair end one cycle beyond the window
      "waits", "gap": begin
        int failed;
        if (!$value$plusargs("failed=%d", failed)) begin
          failed = 3;
        end
        for (int pair = 0; pair < 4; pair++) begin
          line[0][pair].marker = -1;
          line[1][pair].marker = -1;
        end
        for (int n = 0; n < failed && test == "waits"; n++) begin
          line[n % 2][4 + 2 * n].bad = 1'b1;
        end
      end
      // a dropped superframe right after the first marker superframe of one lane, which keeps the lanes
      // from pairing on that marker pair
      "solo": begin
        for (int pair = 0; pair < 4; pair++) begin
          line[0][pair].marker = -1;
          line[1][pair].marker = -1;
        end
        line[(skew < 0) ? 1 : 0][5].dropped = 1'b1;
      end
      // a stop during pair 10 in which the earlier lane drops a long run, and the later lane a run
      // that starts start_shift pairs later and ends end_shift pairs earlier
      "long": begin
        int run;
        int later;
        int start_shift;
        int end_shift;
        if (!$value$plusargs("run=%d", run)) begin
          run = 300;
        end
        void'($value$plusargs("start_shift=%d", start_shift));
        void'($value$plusargs("end_shift=%d", end_shift));
        later = (skew < 0) ? 0 : 1;
        for (int pair = 13; pair < 13 + run; pair++) begin
          line[1 - later][pair].dropped = 1'b1;
          line[later][pair].dropped = pair >= 13 + start_shift && pair < 13 + run - end_shift;
        end
        stall_cycles = (run + 4) * 106;
      end
      // a stop during pair 10 in which one lane drops pair 13 alone, then the other lane drops pairs 14
      // to 13 + run, and the first lane keeps pair 14 and drops pairs 15 to 13 + run
      "lone": begin
        int run;
        int alone;
        if (!$value$plusargs("run=%d", run)) begin
          run = 30;
        end
        alone = (skew < 0) ? 0 : 1;
        line[alone][13].dropped = 1'b1;
        for (int pair = 14; pair < 14 + run; pair++) begin
          line[1 - alone][pair].dropped = 1'b1;
          line[alone][pair].dropped = pair >= 15;
        end
        stall_cycles = (run + 4) * 106;
      end
      "drop": begin
        line[0][15].dropped = 1'b1;
        line[0][16].dropped = 1'b1;
        line[1][16].dropped = 1'b1;
        line[1][17].dropped = 1'b1;
        if (breaking == "drop") begin
          line[0][15].dropped = 1'b0;
          line[0][15].pair = 1000;
        end
      end
      default: begin
      end
    endcase

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    case (test)
      "lock", "hold": begin
        // after the later lane's superframe 18 has started and before its superframe 19 is located
        wait (cycle == end_cycle(skew < 0 ? 0 : 1, 19) + 40);
        @(negedge clk);
        if (test == "hold") begin
          hold <= 1'b1;
          locked <= 2'b00;
        end else if (breaking != "lock") begin
          locked[1] <= 1'b0;
        end
        wait (cycle == end_cycle(1, 24) + 10);
        @(negedge clk);
        hold <= 1'b0;
        locked <= 2'b11;
      end
      default: begin
      end
    endcase

    wait (cycle == end_cycle(0, PAIRS - 1) + 400);

    $display("skew %0d: first paired pair %0d, pairs delivered %0d, cuts %0d, dropped pairs %0d, alarms %0d",
             skew, first_paired, delivered.size(), cuts, drops, alarms);
    if (test != "apart" && test != "waits" && test != "gap" && test != "solo" && (first_paired < 0 || first_paired > 4)) begin
      fail("pairing", $sformatf("lanes paired only from pair %0d", first_paired));
    end
    case (test)
      "apart": begin
        if (first_paired >= 0) begin
          fail("apart", $sformatf("lanes %0d cycles apart paired from pair %0d", skew, first_paired));
        end
        if (cuts != 0 || alarms != 0) begin
          fail("apart", "cut or alarm with the lanes apart");
        end
      end
      "pair": begin
        expect_all(first_paired, last, "pairing");
        if (cuts != 0 || alarms != 0) begin
          fail("pairing", "cut or alarm in clean traffic");
        end
      end
      "alarm": begin
        if (alarms != 1) begin
          fail("alarm", $sformatf("%0d alarms, one expected", alarms));
        end
        if (count_delivered(21, 21) != 0) begin
          fail("alarm", "pair after the mismatch delivered before re-pairing");
        end
        expect_all(first_paired, 20, "alarm");
        expect_all(25, last, "alarm");
      end
      "missing": begin
        expect_all(first_paired, last, "missing");
      end
      "slot0": begin
        if (cuts != 0 || alarms != 0) begin
          fail("slot0", "cut or alarm after one bad superframe");
        end
        expect_all(first_paired, last, "slot0");
      end
      "waits", "gap": begin
        int failed;
        int expected;
        if (!$value$plusargs("failed=%d", failed)) begin
          failed = 3;
        end
        expected = (test == "waits") ? 5 + 2 * failed : gap_pair + gap_pair % 2 + 1;
        if (first_paired != expected) begin
          fail("waits", $sformatf("lanes paired from pair %0d, %0d expected", first_paired, expected));
        end
        if (drops != 0 || cuts != 0 || alarms != 0) begin
          fail("waits", "drop, cut or alarm");
        end
        expect_all(expected, last, "waits");
      end
      "solo": begin
        if (first_paired != 7 || drops != 0 || alarms != 0) begin
          fail("solo", $sformatf("paired from pair %0d with %0d dropped pairs, 7 and none expected", first_paired, drops));
        end
        expect_all(7, last, "solo");
      end
      "long": begin
        int run;
        if (!$value$plusargs("run=%d", run)) begin
          run = 300;
        end
        if (drops % 256 != run % 256 || alarms != 0) begin
          fail("long", $sformatf("%0d dropped pairs and %0d alarms, %0d modulo 256 and none expected", drops, alarms,
                                 run));
        end
        expect_all(first_paired, last, "long");
      end
      "lone": begin
        int run;
        if (!$value$plusargs("run=%d", run)) begin
          run = 30;
        end
        if (drops != run + 1 || cuts != drops || alarms != 0) begin
          fail("lone", $sformatf("%0d dropped pairs, %0d cuts and %0d alarms, %0d dropped pairs and cuts expected",
                                 drops, cuts, alarms, run + 1));
        end
        expect_all(first_paired, last, "lone");
      end
      // the earlier lane 0 moves later by gap cycles from gap_pair on, while paired
      "move": begin
        if (drops != 0 || cuts != 0 || alarms != 0) begin
          fail("move", $sformatf("%0d dropped pairs, %0d cuts and %0d alarms, none expected", drops, cuts, alarms));
        end
        expect_all(first_paired, last, "move");
      end
      "drop": begin
        if (drops != 3 || cuts != 3) begin
          fail("drop", $sformatf("%0d dropped pairs and %0d cuts, three expected", drops, cuts));
        end
        expect_all(first_paired, last, "drop");
      end
      "lock", "hold": begin
        if (cuts != 1) begin
          fail("lock", $sformatf("%0d cuts, one expected", cuts));
        end
        if (count_delivered(19, 25) != 0) begin
          fail("lock", "pairs around the lock loss delivered");
        end
        expect_all(first_paired, 18, "lock");
        expect_all(30, last, "lock");
      end
      default: begin
      end
    endcase
    // A lane whose marker waits reads nothing, so lanes that stay apart fill their queues, which the frame
    // buffer bounds by dropping superframes.
    if (test != "apart" && queue[0].size() + queue[1].size() > 4) begin
      fail("flush", "superframes left in the queues");
    end
    // a lane buffer holds 256 rows, and a stop is the only reason to fill it
    $display("FIGURE most_rows %0d %0d", most_rows[0], most_rows[1]);
    if (test != "long" && test != "lone" && test != "apart" && (most_rows[0] > 256 || most_rows[1] > 256)) begin
      fail("rows", $sformatf("lanes held up to %0d and %0d rows of 256", most_rows[0], most_rows[1]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
