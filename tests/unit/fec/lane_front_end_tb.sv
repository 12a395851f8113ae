`timescale 1ns / 1ps

module lane_front_end_tb;

  import fec_reference_pkg::*;

  localparam int SUPERFRAME_BITS = 8448;
  localparam int ROWS = 66;
  localparam int KEEP = 16;

  typedef enum int {
    CLEAN,
    BURST,
    DOUBLE
  } error_kind_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] lane_data = '0;
  logic lane_valid = 1'b0;
  logic enable = 1'b1;
  logic [11:0] now = '0;

  logic             locked;
  logic             syn_valid;
  logic [3:0][31:0] syn;
  logic             loc_done;
  logic [3:0]       loc_correctable;
  logic [3:0]       loc_nonzero;
  logic [3:0][11:0] loc_pos;
  logic [3:0][10:0] loc_pattern;
  logic             desc_valid;
  logic [7:0]       desc_start_row;
  logic [11:0]      desc_time;
  logic             desc_dropped;
  logic             desc_locked;
  logic             wr_valid;
  logic [7:0]       wr_row;
  logic [127:0]     wr_data;
  logic             wr_ready;
  logic             rd_valid;
  logic [1:0]       rd_bank;
  logic [8:0]       rd_free_row;
  logic             ev_lock_loss;
  logic             ev_dropped;

  always #3.8785 clk = ~clk;

  lane_front_end dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .lane_data,
    .lane_valid,
    .enable,
    .now,
    .locked,
    .syn_valid,
    .syn,
    .loc_done,
    .loc_correctable,
    .desc_valid,
    .desc_start_row,
    .desc_time,
    .desc_dropped,
    .desc_void(),
    .desc_seq(),
    .desc_locked,
    .end_now(),
    .end_fits(),
    .end_seq(),
    .follow(1'b0),
    .follow_keep(1'b0),
    .wr_valid,
    .wr_row,
    .wr_data,
    .wr_ready,
    .rd_valid,
    .rd_bank,
    .rd_free_row,
    .ev_lock_loss,
    .ev_dropped
  );

  burst_locator #(
    .SEARCH_WIDTH(22)
  ) u_locator (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .syn_valid,
    .syn,
    .loc_done,
    .loc_correctable,
    .loc_nonzero,
    .loc_pos,
    .loc_pattern
  );

  int errors = 0;
  longint edge_count = 0;

  // line stream
  // Superframe k occupies stream bits lead + 8448k onwards. The bits before lead are filler.
  logic [CODEWORD_BITS-1:0] pn;
  int lead;
  int gap_percent;
  int generated = 0;
  longint word_position = 0;
  error_kind_t default_kind = BURST;
  error_kind_t plan [$];
  logic [SUPERFRAME_BITS-1:0] line_bits [KEEP];
  logic [ROWS-1:0][127:0] clean_rows [KEEP];
  logic [3:0][31:0] true_syndrome [KEEP];
  logic [3:0] true_correctable [KEEP];
  longint end_edge [KEEP];
  int first_row_used [KEEP];
  logic row_short [KEEP];
  int superframe_id [KEEP];
  longint row_edge [$];
  int row_slot [$];
  int row_number [$];

  function automatic logic [SUPERFRAME_BITS-1:0] line_burst(int position, int length);
    logic [SUPERFRAME_BITS-1:0] error;
    error = '0;
    for (int i = 0; i < length; i++) begin
      error[position+i] = (i == 0 || i == length - 1) ? 1'b1 : 1'($urandom);
    end
    return error;
  endfunction

  function automatic int burst_position(int length);
    case ($urandom_range(4))
      0: return 0;
      1: return SUPERFRAME_BITS - length;
      2: return 128 * (1 + $urandom_range(ROWS - 2)) - 1 - $urandom_range(length > 1 ? length - 2 : 0);
      default: return $urandom_range(SUPERFRAME_BITS - length);
    endcase
  endfunction

  task automatic generate_superframe();
    int slot;
    int length;
    int first;
    logic [DATA_BITS-1:0] data;
    logic [3:0][CODEWORD_BITS-1:0] codeword;
    logic [SUPERFRAME_BITS-1:0] error;
    logic [11:0] pos;
    logic [10:0] pattern;
    error_kind_t kind;

    slot = generated % KEEP;
    kind = plan.size() > 0 ? plan.pop_front() : default_kind;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < DATA_BITS; j++) begin
        data[j] = 1'($urandom);
      end
      codeword[c] = encode(data);
    end

    error = '0;
    if (kind == BURST) begin
      length = 1 + $urandom_range(43);
      error = line_burst(burst_position(length), length);
    end else if (kind == DOUBLE) begin
      length = 2 + $urandom_range(42);
      first = $urandom_range(3000);
      error = line_burst(first, length) | line_burst(first + 1000 + $urandom_range(3000), 2 + $urandom_range(42));
    end

    for (int i = 0; i < SUPERFRAME_BITS; i++) begin
      line_bits[slot][i] = codeword[i%4][i/4] ^ pn[i/4] ^ error[i];
      codeword[i%4][i/4] = codeword[i%4][i/4] ^ error[i];
      clean_rows[slot][i/128][i%128] = codeword[i%4][i/4];
    end
    for (int c = 0; c < 4; c++) begin
      true_syndrome[slot][c] = codeword_syndrome(codeword[c]);
      trap(true_syndrome[slot][c], true_correctable[slot][c], pos, pattern);
    end
    end_edge[slot] = -1;
    first_row_used[slot] = -1;
    row_short[slot] = 1'b0;
    superframe_id[slot] = generated;
    generated++;
  endtask

  function automatic logic stream_bit(longint position);
    longint offset;
    if (position < lead) begin
      return 1'(position * 5 % 7 > 3);
    end
    offset = position - lead;
    return line_bits[(offset / SUPERFRAME_BITS) % KEEP][offset % SUPERFRAME_BITS];
  endfunction

  // distance from a stream position to the next superframe boundary
  function automatic int boundary_distance(longint position);
    longint offset;
    offset = (longint'(lead) - position) % SUPERFRAME_BITS;
    return int'(offset < 0 ? offset + SUPERFRAME_BITS : offset);
  endfunction

  // drive one cycle; the word is sampled at the next rising edge

  task automatic send_cycle(input logic valid);
    longint last_bit;
    longint superframe;
    longint row;
    lane_valid = valid;
    if (valid) begin
      while (generated * longint'(SUPERFRAME_BITS) + lead < word_position + 80) begin
        generate_superframe();
      end
      for (int i = 0; i < 80; i++) begin
        lane_data[i] = stream_bit(word_position + i);
      end
      // a superframe ends, or completes a row, in this word
      last_bit = word_position + 79 - lead;
      if (last_bit >= 0) begin
        superframe = (last_bit + 1) / SUPERFRAME_BITS - 1;
        if (superframe >= 0 && lead + (superframe + 1) * SUPERFRAME_BITS - 1 >= word_position) begin
          end_edge[superframe % KEEP] = edge_count + 1;
        end
        row = (last_bit + 1) / 128 - 1;
        if (row >= 0 && lead + row * 128 + 127 >= word_position) begin
          row_edge.push_back(edge_count + 1);
          row_slot.push_back(int'((row / ROWS) % KEEP));
          row_number.push_back(int'(row % ROWS));
        end
      end
      word_position += 80;
    end else begin
      lane_data = 'x;
    end
    @(negedge clk);
  endtask

  // cycles that n superframes take at the chosen valid rate
  function automatic int superframes(int n);
    return n * 106 * 100 / (100 - gap_percent);
  endfunction

  task automatic run_cycles(int count);
    repeat (count) begin
      send_cycle($urandom_range(99) >= gap_percent);
    end
  endtask

  // frame buffer and reader
  logic [127:0] memory [256];
  logic [255:0] protected_rows = '0;
  int committed = 0;
  int released = 0;
  logic stall = 1'b0;
  longint release_due [$];
  int release_start [$];
  longint check_due [$];
  int check_start [$];
  int check_slot [$];
  logic reader_active = 1'b0;
  logic [1:0] reader_bank = '0;
  logic reader_alternate = 1'b0;
  logic reader_skip = 1'b0;
  int kept_short = 0;
  logic short_start = 1'b0;
  logic [7:0] older_row = '0;
  int older_cycles = 0;
  int longest_wait = 0;

  assign rd_free_row = 9'(released);
  assign rd_valid = reader_active && !reader_skip;
  assign rd_bank = reader_bank;
  assign wr_ready = !(rd_valid && rd_bank == wr_row[1:0]);

  // lock model
  logic model_locked = 1'b0;
  logic model_fell = 1'b0;
  logic model_expect = 1'b0;
  int model_streak = 0;
  int expected_failures = -1;
  int failures = 0;
  int pending_slot = -1;
  int lock_losses = 0;
  int superframes_queued = 0;
  int superframes_dropped = 0;
  int rows_checked = 0;
  int ends_on_time = 0;

  function automatic int find_superframe(longint edge_number);
    for (int s = 0; s < KEEP; s++) begin
      if (end_edge[s] == edge_number) begin
        return s;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    longint this_edge;
    int slot;
    int used;
    int row;
    this_edge = edge_count + 1;
    edge_count <= this_edge;
    now <= now + 12'd1;

    if (!rst_n) begin
      model_locked <= 1'b0;
      model_fell <= 1'b0;
      model_expect <= 1'b0;
      model_streak <= 0;
    end else begin
      // model of the lock rules, fed by the locator
      if (locked !== model_locked) begin
        $display("ERROR edge %0d: locked %b, expected %b", this_edge, locked, model_locked);
        errors++;
      end
      if (ev_lock_loss !== model_fell) begin
        $display("ERROR edge %0d: ev_lock_loss %b, expected %b", this_edge, ev_lock_loss, model_fell);
        errors++;
      end
      model_fell <= 1'b0;
      if (!enable) begin
        if (model_locked) begin
          lock_losses++;
        end
        model_fell <= model_locked;
        model_locked <= 1'b0;
        model_expect <= 1'b0;
        model_streak <= 0;
      end else if (loc_done && model_expect) begin
        model_expect <= 1'b0;
        if (model_locked && pending_slot >= 0 && (loc_correctable == '1) != (true_correctable[pending_slot] == '1)) begin
          $display("ERROR edge %0d: locator judged %b, model %b", this_edge, loc_correctable,
                   true_correctable[pending_slot]);
          errors++;
        end
        if (!model_locked) begin
          if (loc_correctable == '1) begin
            model_streak <= model_streak == 3 ? 0 : model_streak + 1;
            if (model_streak == 3) begin
              model_locked <= 1'b1;
              if (expected_failures >= 0 && failures != expected_failures) begin
                $display("ERROR edge %0d: locked after %0d failed candidates, expected %0d", this_edge,
                         failures, expected_failures);
                errors++;
              end
              $display("locked at edge %0d after %0d failed candidates", this_edge, failures);
            end
          end else begin
            model_streak <= 0;
            failures <= failures + 1;
          end
        end else begin
          if (loc_correctable != '1) begin
            model_streak <= model_streak == 3 ? 0 : model_streak + 1;
            if (model_streak == 3) begin
              model_locked <= 1'b0;
              model_fell <= 1'b1;
              failures <= 0;
              lock_losses++;
              $display("lost lock at edge %0d", this_edge);
            end
          end else begin
            model_streak <= 0;
          end
        end
      end

      // superframe ends
      if (desc_valid !== syn_valid) begin
        $display("ERROR edge %0d: desc_valid differs from syn_valid", this_edge);
        errors++;
      end
      if (syn_valid) begin
        model_expect <= 1'b1;
        slot = find_superframe(this_edge - 3);
        pending_slot <= slot;
        if (desc_locked !== model_locked) begin
          $display("ERROR edge %0d: desc_locked %b while locked is %b", this_edge, desc_locked, model_locked);
          errors++;
        end
        if (desc_locked) begin
          if (slot < 0) begin
            $display("ERROR edge %0d: queued, but no superframe ended three edges before", this_edge);
            errors++;
          end else if (syn != true_syndrome[slot]) begin
            $display("ERROR edge %0d: syndromes %h, expected %h", this_edge, syn, true_syndrome[slot]);
            errors++;
          end else begin
            ends_on_time++;
          end
          if (desc_time != now - 12'd1) begin
            $display("ERROR edge %0d: desc_time %0d, now %0d", this_edge, desc_time, now);
            errors++;
          end
          if (slot >= 0 && desc_dropped != row_short[slot]) begin
            $display("ERROR edge %0d: dropped %b with %0d rows in use at its first row", this_edge, desc_dropped,
                     first_row_used[slot]);
            errors++;
          end
          if (desc_dropped) begin
            superframes_dropped++;
          end else begin
            if (slot >= 0 && first_row_used[slot] > 256 - ROWS) begin
              kept_short++;
            end
            if (desc_start_row != 8'(committed)) begin
              $display("ERROR edge %0d: start row %0d, expected %0d", this_edge, desc_start_row, 8'(committed));
              errors++;
            end
            committed = committed + ROWS;
            superframes_queued++;
            if (slot >= 0) begin
              check_due.push_back(this_edge + 8);
              check_start.push_back(desc_start_row);
              check_slot.push_back(slot);
            end
          end
        end
      end
      if (ev_dropped !== (desc_valid && desc_locked && desc_dropped)) begin
        $display("ERROR edge %0d: ev_dropped %b", this_edge, ev_dropped);
        errors++;
      end
    end

    // rows in use as the front end sees them at each row, which must land on a released row
    while (row_edge.size() > 0 && row_edge[0] + 2 <= this_edge) begin
      void'(row_edge.pop_front());
      slot = row_slot.pop_front();
      row = row_number.pop_front();
      used = (committed - released) & 511;
      if (row == 0) begin
        first_row_used[slot] = used;
        if (used > 256 - ROWS && used < 256 - 40) begin
          short_start = 1'b1;
        end
      end
      if (used + row >= 256) begin
        row_short[slot] = 1'b1;
      end
    end

    // rows of queued superframes, then their release by a reader 110 cycles later
    if (check_due.size() > 0 && check_due[0] <= this_edge) begin
      void'(check_due.pop_front());
      slot = check_slot.pop_front();
      used = check_start.pop_front();
      for (int r = 0; r < ROWS; r++) begin
        if (memory[(used + r) % 256] !== clean_rows[slot][r]) begin
          $display("ERROR edge %0d: row %0d of superframe %0d differs at buffer row %0d", this_edge, r,
                   superframe_id[slot], (used + r) % 256);
          errors++;
          break;
        end
        protected_rows[(used + r) % 256] = 1'b1;
      end
      rows_checked += ROWS;
      release_due.push_back(this_edge + 110);
      release_start.push_back(used);
    end
    if (!stall && release_due.size() > 0 && release_due[0] <= this_edge) begin
      void'(release_due.pop_front());
      used = release_start.pop_front();
      for (int r = 0; r < ROWS; r++) begin
        protected_rows[(used + r) % 256] = 1'b0;
      end
      released = released + ROWS;
    end

    // writes
    if (rst_n && wr_valid && wr_ready) begin
      if (protected_rows[wr_row]) begin
        $display("ERROR edge %0d: write to row %0d, which holds an unread superframe", this_edge, wr_row);
        errors++;
      end
      memory[wr_row] <= wr_data;
    end

    // cycles that the older row of the write buffer waits for its bank
    if (!rst_n || dut.buffer_count == 2'd0) begin
      older_cycles = 0;
    end else if (older_cycles > 0 && dut.buffer_row[0] == older_row) begin
      older_cycles++;
    end else begin
      older_cycles = 1;
    end
    older_row = dut.buffer_row[0];
    if (older_cycles - 1 > longest_wait) begin
      longest_wait = older_cycles - 1;
    end

    // reader bursts that take one bank after another, either every cycle or every other cycle
    if (reader_active && !reader_skip) begin
      reader_bank <= reader_bank + 2'd1;
    end
    reader_skip <= reader_alternate && !reader_skip;
    if (reader_alternate) begin
      reader_active <= 1'b1;
    end else if ($urandom_range(63) == 0) begin
      reader_active <= !reader_active;
    end
  end

  // restart so that the first accepted word has the next boundary within 20 bits
  task automatic wait_for_near_boundary();
    while (boundary_distance(word_position) > 20) begin
      send_cycle($urandom_range(99) >= gap_percent);
    end
  endtask

  task automatic wait_for_lock(int limit_superframes);
    int waited;
    waited = 0;
    while (!model_locked && waited < superframes(limit_superframes)) begin
      run_cycles(1);
      waited++;
    end
    if (!model_locked) begin
      $display("ERROR no lock after %0d superframe times", limit_superframes);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int queued_before;
    int dropped_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("lead=%d", lead)) begin
      lead = 5;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    pn = pn_sequence();

    // reset, then the first word at stream bit 0
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expected_failures = boundary_distance(0);
    $display("first candidate %0d bits before the boundary", expected_failures);
    wait_for_lock(2 * expected_failures + 8);

    // a burst in every codeword
    run_cycles(superframes(12));

    // reader stops, so superframes are dropped for lack of rows
    stall = 1'b1;
    dropped_before = superframes_dropped;
    run_cycles(superframes(5));
    stall = 1'b0;
    if (superframes_dropped == dropped_before) begin
      $display("ERROR no superframe dropped while the reader stood still");
      errors++;
    end
    queued_before = superframes_queued;
    run_cycles(superframes(5));
    if (superframes_queued < queued_before + 3) begin
      $display("ERROR superframes not queued again after the reader resumed");
      errors++;
    end

    // the reader stops until a superframe begins with fewer than 66 free rows, then releases
    // while it is written, so that every row still lands on a released row
    stall = 1'b1;
    short_start = 1'b0;
    while (!short_start) begin
      run_cycles(1);
    end
    stall = 1'b0;
    run_cycles(superframes(4));
    if (kept_short == 0) begin
      $display("ERROR no superframe kept that began with fewer than 66 free rows");
      errors++;
    end

    // a reader that reads every other cycle meets the older row's bank at each read
    reader_alternate = 1'b1;
    run_cycles(superframes(6));
    reader_alternate = 1'b0;

    // three bad superframes keep the lock, the fourth in a row loses it
    plan = '{DOUBLE, DOUBLE, DOUBLE, BURST, DOUBLE, DOUBLE, DOUBLE, DOUBLE, CLEAN, CLEAN};
    run_cycles(superframes(12));
    if (lock_losses != 1 || model_locked) begin
      $display("ERROR %0d lock losses, locked %b after the bad superframes", lock_losses, model_locked);
      errors++;
    end

    // the hunt then tries every other offset before it returns to the boundary
    if ($test$plusargs("relock")) begin
      expected_failures = SUPERFRAME_BITS - 1;
      wait_for_lock(2 * SUPERFRAME_BITS + 8);
      run_cycles(superframes(4));
    end

    // lane disabled while hunting and while locked, then enabled at a word near a boundary
    repeat (2) begin
      enable = 1'b0;
      run_cycles(40);
      wait_for_near_boundary();
      enable = 1'b1;
      failures = 0;
      expected_failures = boundary_distance(word_position);
      send_cycle(1'b1);
      wait_for_lock(2 * expected_failures + 8);
      run_cycles(superframes(6));
    end
    if (lock_losses != ($test$plusargs("relock") ? 3 : 2)) begin
      $display("ERROR %0d lock losses after disabling a locked lane", lock_losses);
      errors++;
    end

    // reset in mid-traffic
    rst_n = 1'b0;
    run_cycles(7);
    wait_for_near_boundary();
    rst_n = 1'b1;
    committed = 0;
    released = 0;
    protected_rows = '0;
    check_due.delete();
    check_start.delete();
    check_slot.delete();
    release_due.delete();
    release_start.delete();
    failures = 0;
    expected_failures = boundary_distance(word_position);
    send_cycle(1'b1);
    wait_for_lock(2 * expected_failures + 8);
    run_cycles(superframes(6));

    $display("syndromes final three edges after the last word: %0d superframes", ends_on_time);
    $display("kept with fewer than 66 free rows at the first row %0d, longest write wait %0d", kept_short,
             longest_wait);
    $display("superframes queued %0d, dropped %0d, rows checked %0d, lock losses %0d", superframes_queued,
             superframes_dropped, rows_checked, lock_losses);
    if (longest_wait > 1) begin
      $display("ERROR a row waited %0d cycles to be written", longest_wait);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
