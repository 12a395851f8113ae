`timescale 1ns / 1ps

module readout_tb;

  localparam int ROWS = 256;

  typedef struct {
    int           id;
    logic [65:0]  blocks[128];
    logic [127:0] rows[66];
    logic         dropped;
    logic         bad;
    logic [3:0]   correctable;
    logic [3:0]   nonzero;
    logic [11:0]  position[4];
    logic [10:0]  pattern[4];
    int           marker;
    int           base;
    logic         first_bad;
    logic         deliver;
  } superframe_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  string test;
  string breaking;
  int    seed;
  int    errors = 0;
  int    cycle = 0;

  // queue and readout
  logic              desc_valid = 1'b0;
  logic [7:0]        desc_start_row;
  logic [11:0]       desc_time;
  logic              desc_dropped;
  logic              desc_locked;
  logic              loc_done = 1'b0;
  logic [3:0]        loc_correctable;
  logic [3:0]        loc_nonzero;
  logic [3:0][11:0]  loc_pos;
  logic [3:0][10:0]  loc_pattern;

  logic              head_valid;
  logic              head_dropped;
  logic              head_bad;
  logic [11:0]       head_time;
  logic [7:0]        head_start;
  logic [3:0]        head_fix;
  logic [3:0][6:0]   head_row;
  logic [3:0][4:0]   head_shift;
  logic [3:0][10:0]  head_pattern;
  logic              ahead_valid;
  logic [7:0]        ahead_start;
  logic              ahead_full;
  logic [2:0]        ev_corrected;
  logic [2:0]        ev_uncorrectable;

  logic              enable = 1'b1;
  logic              locked = 1'b1;
  logic              sf_start = 1'b0;
  logic              sf_deliver = 1'b0;
  logic              sf_skip = 1'b0;
  logic              sf_ready;
  logic              read_busy;
  logic              read_done;
  logic              marker_seen;
  logic [6:0]        marker_slot;

  logic              rd_valid;
  logic [7:0]        rd_row;
  logic              rd_data_valid;
  logic [127:0]      rd_data;
  logic [8:0]        rd_free_row;

  logic [1:0]        blk_valid;
  logic [1:0][65:0]  blk_data;
  logic [1:0]        blk_bad;
  logic              blk_ready = 1'b1;

  sf_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_start_row   (desc_start_row),
    .desc_time        (desc_time),
    .desc_dropped     (desc_dropped),
    .desc_void        (1'b0),
    .desc_seq         (2'd0),
    .desc_locked      (desc_locked),
    .loc_done         (loc_done),
    .loc_correctable  (loc_correctable),
    .loc_nonzero      (loc_nonzero),
    .loc_pos          (loc_pos),
    .loc_pattern      (loc_pattern),
    .pop              (sf_start || sf_skip),
    .head_valid       (head_valid),
    .head_dropped     (head_dropped),
    .head_void        (),
    .head_open        (),
    .holds_drop       (),
    .head_bad         (head_bad),
    .head_time        (head_time),
    .head_seq         (),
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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (enable),
    .locked        (locked),
    .head_dropped  (head_dropped),
    .head_bad      (head_bad),
    .head_start    (head_start),
    .head_fix      (head_fix),
    .head_row      (head_row),
    .head_shift    (head_shift),
    .head_pattern  (head_pattern),
    .ahead_valid   (ahead_valid),
    .ahead_start   (ahead_start),
    .ahead_full    (ahead_full),
    .sf_start      (sf_start),
    .sf_deliver    (sf_deliver),
    .sf_skip       (sf_skip),
    .read_busy     (read_busy),
    .read_done     (read_done),
    .marker_seen   (marker_seen),
    .marker_slot   (marker_slot),
    .rd_valid      (rd_valid),
    .rd_row        (rd_row),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_free_row   (rd_free_row),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_bad       (blk_bad),
    .blk_ready     (blk_ready)
  );

  assign sf_ready = head_valid && (head_dropped || ahead_full);

  task automatic fail(string check, string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK %s failed at cycle %0d: %s", check, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frame buffer stand-in, read data four cycles after the request
  logic [127:0] memory[ROWS];
  int           row_absolute[ROWS];
  int           row_relative[ROWS];
  logic [3:0]   read_valid_pipe = '0;
  logic [7:0]   read_row_pipe[4];

  always @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[2:0], rd_valid && rst_n};
    read_row_pipe[0] <= rd_row;
    for (int stage = 1; stage < 4; stage++) begin
      read_row_pipe[stage] <= read_row_pipe[stage-1];
    end
  end

  assign rd_data_valid = read_valid_pipe[3];
  assign rd_data = read_valid_pipe[3] ? memory[read_row_pipe[3]] : '0;

  // read addresses
  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      if (row_absolute[rd_row] < 0) begin
        fail("rows", $sformatf("read of row %0d, which holds no live superframe row", rd_row));
      end else if (row_relative[rd_row] == 65 || (breaking == "rows" && row_relative[rd_row] == 64)) begin
        fail("rows", $sformatf("read of parity row %0d", rd_row));
      end
    end
  end

  // line side: scrambler and superframe builder
  logic [57:0] scrambler = '1;
  int          built = 0;

  function automatic logic [63:0] scramble(logic [63:0] payload);
    logic [63:0] line;
    int          far_tap;
    far_tap = (breaking == "scrambler") ? 37 : 38;
    for (int i = 0; i < 64; i++) begin
      line[i] = payload[i] ^ scrambler[far_tap] ^ scrambler[57];
      scrambler = {scrambler[56:0], line[i]};
    end
    return line;
  endfunction

  function automatic logic [65:0] random_block(int slot, int marker);
    logic [63:0] payload;
    logic        control;
    payload = {$urandom, $urandom};
    control = $urandom_range(0, 3) == 0;
    if (slot == marker) begin
      return {48'd0, 8'h5A, 8'h4B, 2'b01};
    end
    if (control) begin
      if (payload[7:0] == 8'h4B) begin
        payload[7:0] = 8'h1E;
      end
      return {payload, 2'b01};
    end
    return {payload, 2'b10};
  endfunction

  function automatic void add_burst(ref superframe_t frame, input int c, input int k, input logic [10:0] pattern);
    int j;
    int bit_index;
    frame.nonzero[c] = 1'b1;
    frame.correctable[c] = 1'b1;
    frame.position[c] = 12'(k);
    frame.pattern[c] = pattern;
    for (int i = 0; i < 11; i++) begin
      if (pattern[i]) begin
        j = 2111 - (k + i);
        if (breaking == "mask") begin
          j = j - 1;
        end
        if (j >= 0) begin
          bit_index = 4 * j + c;
          frame.rows[bit_index / 128][bit_index % 128] ^= 1'b1;
        end
      end
    end
  endfunction

  function automatic void random_burst(ref superframe_t frame, input int c);
    int          degree;
    logic [10:0] pattern;
    degree = $urandom_range(0, 10);
    pattern = 11'($urandom) & ((11'd1 << degree) - 11'd1);
    pattern[0] = 1'b1;
    pattern[degree] = 1'b1;
    add_burst(frame, c, $urandom_range(0, 2111 - degree), pattern);
  endfunction

  function automatic void build(ref superframe_t frame, input int marker);
    logic [8447:0] line;
    logic [63:0]   payload;
    int            offset;
    frame.id = built;
    built++;
    frame.marker = marker;
    line = '0;
    for (int slot = 0; slot < 128; slot++) begin
      frame.blocks[slot] = random_block(slot, marker);
      payload = scramble(frame.blocks[slot][65:2]);
      offset = (breaking == "cut") ? 65 * slot + 1 : 65 * slot;
      line[offset] = frame.blocks[slot][0];
      for (int i = 0; i < 64; i++) begin
        line[offset + 1 + i] = payload[i];
      end
    end
    for (int i = 8320; i < 8448; i++) begin
      line[i] = 1'($urandom);
    end
    for (int r = 0; r < 66; r++) begin
      frame.rows[r] = line[128*r +: 128];
    end
    frame.correctable = 4'hF;
    frame.nonzero = 4'h0;
    for (int c = 0; c < 4; c++) begin
      frame.position[c] = '0;
      frame.pattern[c] = '0;
    end
    frame.bad = 1'b0;
    frame.dropped = 1'b0;
  endfunction

  function automatic void make_uncorrectable(ref superframe_t frame, input int c);
    int bit_index;
    frame.correctable[c] = 1'b0;
    frame.nonzero[c] = 1'b1;
    frame.bad = 1'b1;
    bit_index = 4 * $urandom_range(0, 2079) + c;
    frame.rows[bit_index / 128][bit_index % 128] ^= 1'b1;
  endfunction

  // front end and locator stand-in
  int           committed = 0;
  int           released = 0;
  int           garbage_mark = 0;
  logic [8:0]   free_seen = '0;
  superframe_t  pending[$];
  superframe_t  queued[$];
  superframe_t  current;
  logic         current_valid = 1'b0;
  int           locate_delay = 98;

  always @(posedge clk) begin
    if (rst_n) begin
      released <= released + int'(9'(rd_free_row - free_seen));
      free_seen <= rd_free_row;
    end
  end

  always @(posedge clk) begin
    if (released > committed) begin
      fail("release", $sformatf("%0d rows released of %0d written", released, committed));
    end
    for (int row = garbage_mark; row < released; row++) begin
      if (row_absolute[row % ROWS] == row) begin
        memory[row % ROWS] = {$urandom, $urandom, $urandom, $urandom};
        row_absolute[row % ROWS] = -1;
      end
    end
    garbage_mark = released;
  end

  task automatic send(ref superframe_t frame);
    int margin;
    margin = (breaking == "release") ? -66 : 0;
    frame.base = committed;
    if (ROWS - (committed - released) - margin >= 66) begin
      frame.dropped = 1'b0;
      for (int r = 0; r < 66; r++) begin
        memory[(committed + r) % ROWS] = frame.rows[r];
        row_absolute[(committed + r) % ROWS] = committed + r;
        row_relative[(committed + r) % ROWS] = r;
      end
      committed += 66;
    end else begin
      frame.dropped = 1'b1;
    end
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_start_row <= 8'(frame.base);
    desc_time <= 12'(cycle);
    desc_dropped <= frame.dropped;
    desc_locked <= 1'b1;
    @(negedge clk);
    desc_valid <= 1'b0;
    repeat (locate_delay - 1) @(negedge clk);
    loc_done <= 1'b1;
    loc_correctable <= frame.correctable;
    loc_nonzero <= frame.nonzero;
    for (int c = 0; c < 4; c++) begin
      loc_pos[c] <= frame.position[c];
      loc_pattern[c] <= frame.pattern[c];
    end
    queued.push_back(frame);
    @(negedge clk);
    loc_done <= 1'b0;
  endtask

  // aligner stand-in
  int   skip_percent = 0;
  int   hold_percent = 0;
  logic deliver_all = 1'b1;
  logic discontinuity = 1'b1;
  int   start_cycle;
  int   first_pair_cycle;
  int   second_pair_cycle;
  int   pairs_seen;
  int   read_starts[$];
  int   superframes_read = 0;
  int   superframes_skipped = 0;
  int   superframes_dropped = 0;
  logic [65:0] expected[$];
  logic        expected_bad[$];

  always @(posedge clk) begin
    sf_start <= 1'b0;
    sf_skip <= 1'b0;
    if (rst_n && !sf_start && !sf_skip && sf_ready && queued.size() > 0) begin
      if (head_dropped) begin
        if (!queued[0].dropped) begin
          fail("queue", "head shows dropped for a written superframe");
        end
        void'(queued.pop_front());
        sf_skip <= 1'b1;
        superframes_dropped++;
        discontinuity = 1'b1;
      end else if (!read_busy && !read_done && $urandom_range(0, 99) >= hold_percent) begin
        if (queued[0].dropped) begin
          fail("queue", "head shows written for a dropped superframe");
        end
        if ($urandom_range(0, 99) < skip_percent) begin
          void'(queued.pop_front());
          sf_skip <= 1'b1;
          superframes_skipped++;
          discontinuity = 1'b1;
        end else begin
          current = queued.pop_front();
          current_valid = 1'b1;
          current.deliver = deliver_all || $urandom_range(0, 3) != 0;
          current.first_bad = discontinuity || !locked;
          discontinuity = current.bad;
          sf_start <= 1'b1;
          sf_deliver <= current.deliver;
          start_cycle = cycle + 1;
          pairs_seen = 0;
          read_starts.push_back(cycle + 1);
          if (current.deliver) begin
            for (int slot = 0; slot < 128; slot++) begin
              expected.push_back(current.blocks[slot]);
              expected_bad.push_back(current.bad || (slot == 0 && current.first_bad));
            end
          end
        end
      end
    end
    if (!locked) begin
      discontinuity = 1'b1;
    end
  end

  // block checks
  // delivery ends in the cycle the enable falls and stays off for the rest of that superframe
  logic blk_ready_late = 1'b1;
  int   blocks_checked = 0;
  logic current_cut = 1'b0;
  int   superframes_cut = 0;

  always @(posedge clk) begin
    blk_ready_late <= blk_ready;
  end

  always @(posedge clk) begin
    logic accepted;
    accepted = (breaking == "stall") ? blk_valid[0] && blk_ready_late : blk_valid[0] && blk_ready;
    if (rst_n && blk_valid != 2'b00 && !blk_ready) begin
      fail("stall", "blocks offered while blk_ready is low");
    end
    if (rst_n && blk_valid == 2'b01) begin
      fail("cut", "single block offered");
    end
    if (rst_n && blk_valid != 2'b00 && (current_cut || !enable)) begin
      fail("enable", "blocks offered after the enable fell");
    end
    if (sf_start) begin
      current_cut = !enable;
    end else if (!enable) begin
      current_cut = 1'b1;
    end
    if (rst_n && accepted) begin
      if (pairs_seen == 0) begin
        first_pair_cycle = cycle;
      end else if (pairs_seen == 1) begin
        second_pair_cycle = cycle;
      end
      pairs_seen++;
      for (int b = 0; b < 2; b++) begin
        if (expected.size() == 0) begin
          fail("data", "block with none expected");
        end else begin
          logic [65:0] want;
          logic        want_bad;
          want = expected.pop_front();
          want_bad = expected_bad.pop_front();
          if (breaking == "bad" && blocks_checked == 0) begin
            want_bad = !want_bad;
          end
          if (blk_bad[b] != want_bad) begin
            fail("bad", $sformatf("block %0d bad %0b, expected %0b", blocks_checked, blk_bad[b], want_bad));
          end else if (!want_bad && blk_data[b] !== want) begin
            fail("data", $sformatf("block %0d is %h, expected %h", blocks_checked, blk_data[b], want));
          end
          blocks_checked++;
        end
      end
    end
  end

  // read results
  int latency_limit = 4;
  int worst_first = 0;
  int worst_second = 0;
  int read_cycles[$];

  always @(posedge clk) begin
    if (rst_n && read_done) begin
      int want_slot;
      if (!current_valid) begin
        fail("done", "read_done with no superframe started");
      end
      want_slot = -1;
      if (!current.bad) begin
        for (int slot = 127; slot >= 0; slot--) begin
          if (slot == current.marker && !(slot == 0 && current.first_bad)) begin
            want_slot = slot;
          end
        end
      end
      if (breaking == "marker" && want_slot >= 0) begin
        want_slot = want_slot + 1;
      end
      if (marker_seen != (want_slot >= 0) || (marker_seen && int'(marker_slot) != want_slot)) begin
        fail("marker", $sformatf("marker %0b slot %0d, expected slot %0d", marker_seen, marker_slot, want_slot));
      end
      if (current.deliver && current_cut) begin
        superframes_cut++;
        expected.delete();
        expected_bad.delete();
      end
      if (current.deliver && expected.size() != 0) begin
        fail("done", $sformatf("read_done with %0d blocks missing", expected.size()));
      end
      if (current.deliver && blk_ready_always) begin
        if (first_pair_cycle - start_cycle > worst_first) begin
          worst_first = first_pair_cycle - start_cycle;
        end
        if (second_pair_cycle - start_cycle > worst_second) begin
          worst_second = second_pair_cycle - start_cycle;
        end
      end
      read_cycles.push_back(cycle - start_cycle);
      superframes_read++;
      current_valid = 1'b0;
    end
  end

  // stimulus
  logic blk_ready_always = 1'b1;
  int   stall_percent = 0;

  always @(posedge clk) begin
    if (stall_percent > 0) begin
      blk_ready <= $urandom_range(0, 99) >= stall_percent;
    end
  end

  task automatic send_random(int count, int gap, int burst_percent, int bad_percent);
    superframe_t frame;
    for (int n = 0; n < count; n++) begin
      build(frame, $urandom_range(0, 3) == 0 ? $urandom_range(0, 127) : -1);
      for (int c = 0; c < 4; c++) begin
        if ($urandom_range(0, 99) < burst_percent) begin
          random_burst(frame, c);
        end
      end
      if ($urandom_range(0, 99) < bad_percent) begin
        make_uncorrectable(frame, $urandom_range(0, 3));
      end
      send(frame);
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic send_edges();
    superframe_t frame;

    // first bit, a row boundary, the data end and the parity end
    build(frame, 5);
    add_burst(frame, 0, 2101, 11'b100_0110_1001);
    add_burst(frame, 1, 2073, 11'b110_0000_0011);
    add_burst(frame, 2, 26, 11'b111_1111_1111);
    add_burst(frame, 3, 0, 11'b101_0101_0101);
    send(frame);

    // short bursts ending on the last data bit and starting on a row's first bit
    build(frame, 0);
    add_burst(frame, 0, 32, 11'b000_0000_0001);
    add_burst(frame, 1, 32, 11'b000_0010_0101);
    add_burst(frame, 2, 2111 - 63 - 3, 11'b000_0000_1001);
    add_burst(frame, 3, 2111 - 2052, 11'b100_0000_0001);
    send(frame);

    // uncorrectable codeword, then the superframe after it
    build(frame, 64);
    random_burst(frame, 0);
    make_uncorrectable(frame, 2);
    send(frame);
    build(frame, 127);
    random_burst(frame, 3);
    send(frame);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      if (queued.size() == 0 && !read_busy && !read_done && !current_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  initial begin
    int count;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("break=%s", breaking)) begin
      breaking = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (breaking == "latency") begin
      latency_limit = 2;
    end
    for (int row = 0; row < ROWS; row++) begin
      memory[row] = '0;
      row_absolute[row] = -1;
      row_relative[row] = -1;
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    case (test)
      "edges": begin
        send_edges();
        wait_idle();
      end
      "latency": begin
        send_random(6, 8, 100, 0);
        wait_idle();
        locate_delay = 3;
        send_random(12, 0, 100, 0);
        wait_idle();
      end
      "stall": begin
        blk_ready_always = 1'b0;
        stall_percent = 40;
        locate_delay = 60;
        send_random(20, 0, 80, 10);
        wait_idle();
      end
      "skip": begin
        skip_percent = 25;
        hold_percent = 60;
        deliver_all = 1'b0;
        blk_ready_always = 1'b0;
        stall_percent = 30;
        locate_delay = 10;
        send_random(12, 0, 50, 10);
        locked <= 1'b0;
        @(negedge clk);
        locked <= 1'b1;
        send_random(12, 30, 50, 10);
        wait_idle();
      end
      "enable": begin
        blk_ready_always = 1'b0;
        stall_percent = 30;
        locate_delay = 40;
        fork
          send_random(16, 10, 60, 10);
          repeat (12) begin
            repeat ($urandom_range(60, 200)) @(negedge clk);
            enable <= 1'b0;
            @(negedge clk);
            locked <= 1'b0;
            repeat ($urandom_range(0, 5)) @(negedge clk);
            enable <= 1'b1;
            @(negedge clk);
            locked <= 1'b1;
          end
        join
        wait_idle();
        $display("superframes cut by the enable %0d", superframes_cut);
        if (superframes_cut == 0) begin
          fail("enable", "no superframe was being delivered when the enable fell");
        end
      end
      default: begin
        send_random(10, 20, 60, 10);
        wait_idle();
      end
    endcase

    count = 0;
    foreach (read_cycles[n]) begin
      count = count + read_cycles[n];
    end
    $display("superframes read %0d, skipped %0d, dropped %0d, blocks checked %0d", superframes_read,
             superframes_skipped, superframes_dropped, blocks_checked);
    if (blk_ready_always && superframes_read > 0) begin
      $display("first pair %0d cycles after sf_start, block 2 after %0d", worst_first, worst_second);
      if (worst_first > latency_limit || worst_second > latency_limit) begin
        fail("latency", $sformatf("first blocks later than %0d cycles", latency_limit));
      end
    end
    if (test == "latency") begin
      $display("FIGURE read_cycles %0d", read_cycles[read_cycles.size()-1]);
      if (read_starts.size() > 8) begin
        $display("start to start in backlog: %0d cycles", read_starts[read_starts.size()-1] - read_starts[read_starts.size()-2]);
        if (read_starts[read_starts.size()-1] - read_starts[read_starts.size()-2] > 72) begin
          fail("throughput", "backlog superframes more than 72 cycles apart");
        end
      end
    end
    if (released != committed) begin
      fail("release", $sformatf("%0d rows released of %0d written at the end", released, committed));
    end
    if (blocks_checked == 0 && deliver_all) begin
      fail("data", "no blocks checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
