`timescale 1ns / 1ps

module rx_lane_tb;

  localparam int SUPERFRAMES = 12;
  localparam int FRAME_BITS = 8448;
  localparam int WORDS = (SUPERFRAMES * FRAME_BITS + 79) / 80;
  localparam logic [31:0] GENERATOR = 32'h00A0_0805;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  string breaking;
  int    errors = 0;
  int    cycle = 0;

  logic [79:0]      lane_data = '0;
  logic             lane_valid = 1'b0;
  logic             enable = 1'b1;
  logic             bist_enable = 1'b0;
  logic [11:0]      now = '0;
  logic             locked;
  logic             sf_ready;
  logic             sf_dropped;
  logic             sf_bad;
  logic [11:0]      sf_time;
  logic             sf_start = 1'b0;
  logic             sf_skip = 1'b0;
  logic             read_busy;
  logic             read_done;
  logic             marker_seen;
  logic [6:0]       marker_slot;
  logic [1:0]       blk_valid;
  logic [1:0][65:0] blk_data;
  logic [1:0]       blk_bad;
  logic [2:0]       ev_corrected;
  logic [2:0]       ev_uncorrectable;
  logic             ev_lock_loss;
  logic             ev_dropped;
  logic [7:0]       bist_fail;

  rx_lane u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .enable           (enable),
    .now              (now),
    .locked           (locked),
    .sf_ready         (sf_ready),
    .sf_dropped       (sf_dropped),
    .sf_bad           (sf_bad),
    .sf_time          (sf_time),
    .sf_seq           (),
    .sf_open          (),
    .drop_held        (),
    .end_now          (),
    .end_fits         (),
    .end_seq          (),
    .follow           (1'b0),
    .follow_keep      (1'b0),
    .sf_start         (sf_start),
    .sf_deliver       (1'b1),
    .sf_skip          (sf_skip),
    .read_busy        (read_busy),
    .read_done        (read_done),
    .marker_seen      (marker_seen),
    .marker_slot      (marker_slot),
    .blk_valid        (blk_valid),
    .blk_data         (blk_data),
    .blk_bad          (blk_bad),
    .blk_ready        (1'b1),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_lock_loss     (ev_lock_loss),
    .ev_dropped       (ev_dropped),
    .bist_enable      (bist_enable),
    .bist_bank        (2'd0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (6'd0),
    .bist_background  (2'd0),
    .bist_compare     (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK lane failed at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now <= now + 12'd1;
  end

  // line stream
  logic [65:0]  blocks[SUPERFRAMES][128];
  logic [79:0]  words[WORDS];
  logic [57:0]  scrambler = '1;
  int           corrected_expected = 0;

  function automatic void build_line();
    logic [FRAME_BITS-1:0] frame;
    logic [2111:0]         codeword;
    logic [31:0]           remainder;
    logic [57:0]           pn;
    logic                  feedback;
    logic                  pn_bit;
    logic [63:0]           payload;
    logic [65:0]           block;
    int                    degree;
    int                    position;
    logic [10:0]           pattern;
    int                    stream_bit;

    for (int word = 0; word < WORDS; word++) begin
      words[word] = '0;
    end
    for (int n = 0; n < SUPERFRAMES; n++) begin
      frame = '0;
      for (int slot = 0; slot < 128; slot++) begin
        payload = {$urandom, $urandom};
        block = (slot % 9 == 4) ? {payload, 2'b01} : {payload, 2'b10};
        if (n == 7 && slot == 33) begin
          block = {48'd0, 8'h5A, 8'h4B, 2'b01};
        end
        blocks[n][slot] = block;
        frame[65*slot] = block[0];
        for (int i = 0; i < 64; i++) begin
          frame[65*slot + 1 + i] = block[2+i] ^ scrambler[38] ^ scrambler[57];
          scrambler = {scrambler[56:0], frame[65*slot + 1 + i]};
        end
      end

      for (int c = 0; c < 4; c++) begin
        remainder = '0;
        for (int j = 0; j < 2080; j++) begin
          codeword[j] = frame[4*j + c];
          feedback = codeword[j] ^ remainder[31];
          remainder = {remainder[30:0], 1'b0} ^ (feedback ? GENERATOR : 32'd0);
        end
        for (int t = 0; t < 32; t++) begin
          codeword[2080 + t] = remainder[31 - t];
        end

        // one burst in most codewords, written over the encoded codeword
        if ($urandom_range(0, 3) != 0) begin
          degree = $urandom_range(0, 10);
          pattern = 11'($urandom) & ((11'd1 << degree) - 11'd1);
          pattern[0] = 1'b1;
          pattern[degree] = 1'b1;
          position = $urandom_range(0, 2111 - degree);
          for (int i = 0; i < 11; i++) begin
            if (pattern[i]) begin
              codeword[2111 - position - i] ^= 1'b1;
            end
          end
        end

        pn = '1;
        for (int j = 0; j < 2112; j++) begin
          pn_bit = pn[57] ^ pn[38];
          pn = {pn[56:0], pn_bit};
          if (breaking == "lane" && n == 8 && c == 0) begin
            pn_bit = 1'b0;
          end
          frame[4*j + c] = codeword[j] ^ pn_bit;
        end
      end

      for (int i = 0; i < FRAME_BITS; i++) begin
        stream_bit = n * FRAME_BITS + i;
        words[stream_bit / 80][stream_bit % 80] = frame[i];
      end
    end
  endfunction

  // aligner stand-in
  always @(posedge clk) begin
    sf_start <= 1'b0;
    sf_skip <= 1'b0;
    if (rst_n && !sf_start && !sf_skip && sf_ready) begin
      if (sf_dropped) begin
        sf_skip <= 1'b1;
      end else if (!read_busy && !read_done) begin
        sf_start <= 1'b1;
      end
    end
  end

  // the lane reports a superframe as bad when the readout will mark its block 0 bad or it has an
  // uncorrectable codeword, so a marker that the readout cannot see is never compared
  logic reported_bad;
  logic started = 1'b0;
  int   starts_after_gap = 0;

  always @(posedge clk) begin
    started <= sf_start;
    if (rst_n && !sf_start && !sf_skip && sf_ready && !sf_dropped && !read_busy && !read_done) begin
      reported_bad <= sf_bad;
    end
    if (started) begin
      if (reported_bad !== (u_lane.u_readout.first_bad || u_lane.u_readout.superframe_bad)) begin
        fail($sformatf("superframe reported bad %b, block 0 marked bad %b", reported_bad, u_lane.u_readout.first_bad));
      end
      if (u_lane.u_readout.first_bad) begin
        starts_after_gap++;
      end
    end
  end

  // output check
  int first_superframe = -1;
  int next_block = 0;
  int blocks_checked = 0;
  int superframes_seen = 0;
  int markers = 0;
  int first_pair_cycle[$];
  int last_word_cycle[SUPERFRAMES];

  // the memory BIST takes the banks in mid-superframe, and reads from then on return no data
  int taken_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && blk_valid != 2'b00 && taken_cycle >= 0) begin
      fail("block delivered after the lane enable fell");
    end
    if (rst_n && blk_valid == 2'b11 && taken_cycle < 0) begin
      for (int b = 0; b < 2; b++) begin
        if (first_superframe < 0) begin
          if (!blk_bad[b]) begin
            for (int n = 0; n < SUPERFRAMES; n++) begin
              if (blocks[n][1] == blk_data[b]) begin
                first_superframe = n;
                next_block = 128 * n + 2;
                first_pair_cycle.push_back(cycle);
              end
            end
            if (first_superframe < 0) begin
              fail($sformatf("first good block %h is no block 1 of any superframe", blk_data[b]));
            end
          end
        end else begin
          if (next_block % 128 == 0) begin
            first_pair_cycle.push_back(cycle);
          end
          if (blk_bad[b]) begin
            fail($sformatf("block %0d of superframe %0d marked bad", next_block % 128, next_block / 128));
          end else if (blk_data[b] !== blocks[next_block / 128][next_block % 128]) begin
            fail($sformatf("block %0d of superframe %0d is %h, expected %h", next_block % 128, next_block / 128,
                           blk_data[b], blocks[next_block / 128][next_block % 128]));
          end
          next_block++;
          blocks_checked++;
        end
      end
    end
    if (rst_n && read_done) begin
      superframes_seen++;
      if (marker_seen) begin
        markers++;
        if (marker_slot != 7'd33) begin
          fail($sformatf("marker in slot %0d, expected 33", marker_slot));
        end
      end
    end
  end

  initial begin
    int last_word;
    if (!$value$plusargs("break=%s", breaking)) begin
      breaking = "";
    end
    void'($urandom(11));
    build_line();
    for (int n = 0; n < SUPERFRAMES; n++) begin
      last_word_cycle[n] = -1;
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    for (int word = 0; word < WORDS; word++) begin
      lane_data <= words[word];
      lane_valid <= 1'b1;
      for (int n = 0; n < SUPERFRAMES; n++) begin
        if (word == ((n + 1) * FRAME_BITS - 1) / 80) begin
          last_word_cycle[n] = cycle;
        end
      end
      @(negedge clk);
    end
    lane_valid <= 1'b0;
    repeat (400) @(negedge clk);
    if (u_lane.u_readout.rd_free_row != u_lane.u_front_end.committed) begin
      fail($sformatf("%0d rows released of %0d written", u_lane.u_readout.rd_free_row, u_lane.u_front_end.committed));
    end

    $display("superframes read %0d, blocks checked %0d, first superframe out %0d, markers %0d", superframes_seen,
             blocks_checked, first_superframe, markers);
    if (first_superframe >= 0 && first_pair_cycle.size() > 1) begin
      last_word = first_superframe + 1;
      $display("FIGURE lane_latency_cycles %0d", first_pair_cycle[1] - last_word_cycle[last_word]);
    end
    if (starts_after_gap == 0) begin
      fail("no superframe started after a discontinuity");
    end
    if (blocks_checked < 3 * 128) begin
      fail("fewer than three superframes checked");
    end
    if (markers != 1 && !$test$plusargs("bist")) begin
      fail($sformatf("%0d markers reported, one expected", markers));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    if ($test$plusargs("bist")) begin
      wait (blocks_checked >= 3 * 128 + 64);
      @(negedge clk);
      enable <= 1'b0;
      bist_enable <= 1'b1;
      taken_cycle = cycle;
      repeat (300) @(negedge clk);
      bist_enable <= 1'b0;
    end
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
