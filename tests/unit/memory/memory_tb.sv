`timescale 1ns/1ps

module memory_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.8785 clk = !clk;

  // run options
  string      test;
  int         seed = 1;
  int         cycles = 20000;
  int         fault_lane = 0;
  int         fault_bank = 0;
  int         fault_half = 0;
  int         fault_addr = 0;
  int         fault_bit = 0;
  int         fault_value = 0;
  int         fault_late = 0;
  bit         fault_on = 1'b0;
  bit         fault_active;
  int         errors = 0;
  longint     cycle = 0;

  // lane ports
  logic [1:0]            wr_valid;
  logic [1:0][7:0]       wr_row;
  logic [1:0][127:0]     wr_data;
  logic [1:0]            wr_ready;
  logic [1:0]            rd_valid;
  logic [1:0][7:0]       rd_row;
  logic [1:0]            rd_data_valid;
  logic [1:0][127:0]     rd_data;
  logic [1:0][7:0]       lane_bist_fail;

  // bist bus
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] bist_fail_map;
  logic        bist_enable;
  logic [1:0]  bist_bank;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic [1:0]  bist_background;
  logic        bist_compare;
  logic        bist_clear;

  frame_buffer u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid[0]),
    .wr_row          (wr_row[0]),
    .wr_data         (wr_data[0]),
    .wr_ready        (wr_ready[0]),
    .rd_valid        (rd_valid[0]),
    .rd_row          (rd_row[0]),
    .rd_data_valid   (rd_data_valid[0]),
    .rd_data         (rd_data[0]),
    .bist_enable     (bist_enable),
    .bist_bank       (bist_bank),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[0])
  );

  frame_buffer u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid[1]),
    .wr_row          (wr_row[1]),
    .wr_data         (wr_data[1]),
    .wr_ready        (wr_ready[1]),
    .rd_valid        (rd_valid[1]),
    .rd_row          (rd_row[1]),
    .rd_data_valid   (rd_data_valid[1]),
    .rd_data         (rd_data[1]),
    .bist_enable     (bist_enable),
    .bist_bank       (bist_bank),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[1])
  );

  mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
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

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stand-alone clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gate_clk;
  int   gate_edges = 0;
  int   gate_expected = 0;

  clock_gate u_gate_check (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gate_clk)
  );

  always @(posedge gate_clk) begin
    gate_edges <= gate_edges + 1;
  end

  always @(posedge clk) begin
    if (gate_enable || gate_test) begin
      gate_expected <= gate_expected + 1;
    end
    gate_enable <= 1'($urandom_range(0, 1));
    gate_test <= $urandom_range(0, 9) == 0;
  end

  // traffic and reference model
  logic [127:0] model_data [2][256];
  bit           model_known [2][256];
  bit           traffic_on = 1'b0;
  bit           stream_mode = 1'b0;
  bit           hot_rows = 1'b0;
  bit           trust_data = 1'b1;
  bit           expect_valid [2][4];
  bit           expect_known [2][4];
  logic [127:0] expect_data [2][4];
  logic [7:0]   expect_row [2][4];
  int           write_wait [2];
  int           max_write_wait = 0;
  int           reads_checked = 0;
  int           conflicts = 0;
  int           writes_accepted = 0;
  logic [7:0]   last_write_row [2];
  bit           last_write_fresh [2];
  logic [8:0]   stream_written [2];
  logic [8:0]   stream_read [2];
  int           burst_left [2];
  int           stream_phase = 0;

  function automatic logic [127:0] random_row_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [7:0] random_row();
    if (hot_rows) begin
      return 8'($urandom_range(0, 15));
    end
    return 8'($urandom_range(0, 255));
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      bit write_taken;
      bit read_taken;

      // outputs of the cycle that ends here
      if (rst_n) begin
        if (wr_ready[lane] !== !(rd_valid[lane] && rd_row[lane][1:0] == wr_row[lane][1:0])) begin
          fail_check($sformatf("lane %0d wr_ready %b for rd_valid %b rd_row %0d wr_row %0d", lane,
                               wr_ready[lane], rd_valid[lane], rd_row[lane], wr_row[lane]));
        end
        if (rd_data_valid[lane] !== expect_valid[lane][3]) begin
          fail_check($sformatf("lane %0d rd_data_valid %b, expected %b", lane, rd_data_valid[lane],
                               expect_valid[lane][3]));
        end else if (expect_valid[lane][3] && expect_known[lane][3] && trust_data) begin
          reads_checked++;
          if (rd_data[lane] !== expect_data[lane][3]) begin
            fail_check($sformatf("lane %0d row %0d read %h, expected %h", lane, expect_row[lane][3],
                                 rd_data[lane], expect_data[lane][3]));
          end
        end
      end

      // requests of the cycle that ends here
      write_taken = rst_n && wr_valid[lane] && wr_ready[lane];
      read_taken = rst_n && rd_valid[lane];
      for (int stage = 3; stage > 0; stage--) begin
        expect_valid[lane][stage] = expect_valid[lane][stage - 1];
        expect_known[lane][stage] = expect_known[lane][stage - 1];
        expect_data[lane][stage] = expect_data[lane][stage - 1];
        expect_row[lane][stage] = expect_row[lane][stage - 1];
      end
      if (!rst_n) begin
        for (int stage = 1; stage < 4; stage++) begin
          expect_valid[lane][stage] = 1'b0;
        end
      end
      expect_valid[lane][0] = read_taken;
      expect_known[lane][0] = read_taken && model_known[lane][rd_row[lane]];
      expect_data[lane][0] = model_data[lane][rd_row[lane]];
      expect_row[lane][0] = rd_row[lane];
      if (rst_n && wr_valid[lane] && !wr_ready[lane]) begin
        write_wait[lane]++;
        conflicts++;
        if (write_wait[lane] > max_write_wait) begin
          max_write_wait = write_wait[lane];
        end
      end
      if (write_taken) begin
        write_wait[lane] = 0;
        writes_accepted++;
        model_data[lane][wr_row[lane]] = wr_data[lane];
        model_known[lane][wr_row[lane]] = trust_data;
        last_write_row[lane] = wr_row[lane];
        last_write_fresh[lane] = 1'b1;
      end else begin
        last_write_fresh[lane] = 1'b0;
      end

      // next requests, driven as from registers
      if (!traffic_on || !rst_n) begin
        wr_valid[lane] <= 1'b0;
        rd_valid[lane] <= 1'b0;
      end else if (stream_mode) begin
        if (write_taken) begin
          stream_written[lane] = stream_written[lane] + 9'd1;
        end
        if (!(wr_valid[lane] && !wr_ready[lane])) begin
          wr_valid[lane] <= stream_phase % 8 < 5 && stream_written[lane] - stream_read[lane] < 9'd200;
          wr_row[lane] <= stream_written[lane][7:0];
          wr_data[lane] <= random_row_data();
        end
        // the reader takes 65 rows at one a cycle once a superframe of 66 rows has been written
        if (burst_left[lane] == 0 && stream_written[lane] - stream_read[lane] >= 9'd66) begin
          burst_left[lane] = 65;
        end
        if (burst_left[lane] != 0) begin
          rd_valid[lane] <= 1'b1;
          rd_row[lane] <= stream_read[lane][7:0];
          stream_read[lane] = stream_read[lane] + 9'd1;
          burst_left[lane]--;
        end else begin
          rd_valid[lane] <= 1'b0;
        end
      end else begin
        if (!(wr_valid[lane] && !wr_ready[lane])) begin
          wr_valid[lane] <= $urandom_range(0, 99) < 65;
          wr_row[lane] <= random_row();
          wr_data[lane] <= random_row_data();
        end
        rd_valid[lane] <= $urandom_range(0, 99) < 70;
        if (write_taken && $urandom_range(0, 3) == 0) begin
          rd_row[lane] <= wr_row[lane];
        end else begin
          rd_row[lane] <= random_row();
        end
      end
    end
    stream_phase++;
  end

  // macro activity monitors
  // at most one bank of each lane is clocked while A_BIST_EN is high, no functional access reaches
  // a macro then, and no access meets the edges around a change of A_BIST_EN
  logic [1:0][3:0] bank_clocked;
  logic [1:0][3:0] bank_bist_en;
  logic [1:0][3:0] bank_bist_en_next;
  logic [1:0][3:0] bank_functional;
  logic [1:0][3:0] bank_changed_before;
  int              max_banks_clocked = 0;

  for (genvar b = 0; b < 4; b++) begin : g_monitor
    assign bank_clocked[0][b] = u_lane0.g_bank[b].u_bank.bank_enable;
    assign bank_clocked[1][b] = u_lane1.g_bank[b].u_bank.bank_enable;
    assign bank_bist_en[0][b] = u_lane0.g_bank[b].u_bank.bist_en_q;
    assign bank_bist_en[1][b] = u_lane1.g_bank[b].u_bank.bist_en_q;
    assign bank_bist_en_next[0][b] = u_lane0.g_bank[b].u_bank.bist_en;
    assign bank_bist_en_next[1][b] = u_lane1.g_bank[b].u_bank.bist_en;
    assign bank_functional[0][b] = u_lane0.g_bank[b].u_bank.men_q;
    assign bank_functional[1][b] = u_lane1.g_bank[b].u_bank.men_q;
  end

  always @(posedge clk) begin
    int count;
    count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 4; b++) begin
        bit changing;
        changing = rst_n && bank_bist_en_next[lane][b] !== bank_bist_en[lane][b];
        if (bank_clocked[lane][b] && bank_bist_en[lane][b]) begin
          count++;
        end
        if (bank_clocked[lane][b]) begin
          if (changing || bank_changed_before[lane][b]) begin
            fail_check($sformatf("lane %0d bank %0d accessed at a change of A_BIST_EN", lane, b));
          end
          if (bank_bist_en[lane][b] && bank_functional[lane][b]) begin
            fail_check($sformatf("lane %0d bank %0d functional access with A_BIST_EN high", lane, b));
          end
        end
        bank_changed_before[lane][b] <= changing;
      end
    end
    if (count > max_banks_clocked) begin
      max_banks_clocked = count;
    end
  end

  // March C- reference
  // every operation on the bus must be the next one of the reference, and the macros of the chosen
  // bank must see its address and background pattern two cycles later
  localparam int MARCH_OPS = 4 * 4 * 10 * 64;

  typedef struct packed {
    logic [1:0] bank;
    logic [5:0] addr;
    logic       write;
    logic [1:0] data;
  } march_op_t;

  march_op_t       march_ops [MARCH_OPS];
  int              march_index = 0;
  logic [1:0][5:0] bus_addr_q;
  logic [1:0][1:0] bus_data_q;
  logic [1:0][1:0] bus_bank_q;
  logic [1:0]      bus_men_q;
  logic [1:0][3:0][5:0]  pin_addr;
  logic [1:0][3:0][63:0] pin_data0;
  logic [1:0][3:0][63:0] pin_data1;
  logic [1:0][3:0]       pin_men;
  logic [1:0][3:0]       pin_wen;

  initial begin
    int count;
    count = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int background = 0; background < 4; background++) begin
        for (int element = 0; element < 6; element++) begin
          for (int step = 0; step < 64; step++) begin
            int addr;
            addr = (element == 3 || element == 4) ? 63 - step : step;
            for (int op = 0; op < 2; op++) begin
              bit write;
              bit one;
              if ((element == 0 || element == 5) && op == 1) begin
                continue;
              end
              write = element == 0 || (element != 5 && op == 1);
              one = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
              march_ops[count].bank = 2'(bank);
              march_ops[count].addr = 6'(addr);
              march_ops[count].write = write;
              march_ops[count].data = 2'(background) ^ {2{one}};
              count++;
            end
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pins
    assign pin_addr[0][b] = u_lane0.g_bank[b].u_bank.u_half0.bist_addr;
    assign pin_addr[1][b] = u_lane1.g_bank[b].u_bank.u_half0.bist_addr;
    assign pin_data0[0][b] = u_lane0.g_bank[b].u_bank.u_half0.bist_din;
    assign pin_data0[1][b] = u_lane1.g_bank[b].u_bank.u_half0.bist_din;
    assign pin_data1[0][b] = u_lane0.g_bank[b].u_bank.u_half1.bist_din;
    assign pin_data1[1][b] = u_lane1.g_bank[b].u_bank.u_half1.bist_din;
    assign pin_men[0][b] = u_lane0.g_bank[b].u_bank.bist_men_q;
    assign pin_men[1][b] = u_lane1.g_bank[b].u_bank.bist_men_q;
    assign pin_wen[0][b] = u_lane0.g_bank[b].u_bank.bist_wen_q;
    assign pin_wen[1][b] = u_lane1.g_bank[b].u_bank.bist_wen_q;
  end

  function automatic logic [63:0] background_word(input logic [1:0] data, input logic [5:0] addr);
    for (int i = 0; i < 64; i++) begin
      background_word[i] = data[(i % 2) ^ int'(addr[0])];
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && bist_men) begin
      if (march_index >= MARCH_OPS) begin
        fail_check("more March operations than the reference");
      end else begin
        march_op_t want;
        want = march_ops[march_index];
        if (bist_bank !== want.bank || bist_addr !== want.addr || bist_wen !== want.write ||
            bist_ren !== !want.write || bist_compare !== !want.write || bist_background !== want.data) begin
          fail_check($sformatf("March operation %0d: bank %0d addr %0d wen %b ren %b compare %b data %b, expected bank %0d addr %0d write %b data %b",
                               march_index, bist_bank, bist_addr, bist_wen, bist_ren, bist_compare, bist_background,
                               want.bank, want.addr, want.write, want.data));
        end
      end
      march_index++;
    end

    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 4; b++) begin
        bit chosen;
        chosen = bus_men_q[1] && bus_bank_q[1] == 2'(b);
        if (rst_n && pin_men[lane][b] !== chosen) begin
          fail_check($sformatf("lane %0d bank %0d BIST enable %b at the macro, expected %b", lane, b,
                               pin_men[lane][b], chosen));
        end
        if (rst_n && chosen && pin_wen[lane][b] && (pin_addr[lane][b] !== bus_addr_q[1] ||
            pin_data0[lane][b] !== background_word(bus_data_q[1], bus_addr_q[1]) ||
            pin_data1[lane][b] !== background_word(bus_data_q[1], bus_addr_q[1]))) begin
          fail_check($sformatf("lane %0d bank %0d BIST write of %h %h at %0d, expected %h at %0d", lane, b,
                               pin_data1[lane][b], pin_data0[lane][b], pin_addr[lane][b],
                               background_word(bus_data_q[1], bus_addr_q[1]), bus_addr_q[1]));
        end
      end
    end

    bus_men_q <= {bus_men_q[0], bist_men};
    bus_bank_q <= {bus_bank_q[0], bist_bank};
    bus_addr_q <= {bus_addr_q[0], bist_addr};
    bus_data_q <= {bus_data_q[0], bist_background};
  end

  // macro, capture and register gate clock edges
  logic [1:0][3:0] bank_clk;
  logic [1:0][3:0] capture_clk;
  logic [1:0][3:0][3:0] register_clk;
  logic [1:0][1:0] buffer_clk;
  int              bank_edges = 0;
  int              capture_edges = 0;
  int              register_edges = 0;

  for (genvar b = 0; b < 4; b++) begin : g_clocks
    assign bank_clk[0][b] = u_lane0.g_bank[b].u_bank.bank_clk;
    assign bank_clk[1][b] = u_lane1.g_bank[b].u_bank.bank_clk;
    assign capture_clk[0][b] = u_lane0.g_bank[b].u_bank.capture_clk;
    assign capture_clk[1][b] = u_lane1.g_bank[b].u_bank.capture_clk;
    assign register_clk[0][b] = {u_lane0.g_bank[b].u_bank.address_clk, u_lane0.g_bank[b].u_bank.bist_clk,
                                 u_lane0.g_bank[b].u_bank.g_write[1].write_clk,
                                 u_lane0.g_bank[b].u_bank.g_write[0].write_clk};
    assign register_clk[1][b] = {u_lane1.g_bank[b].u_bank.address_clk, u_lane1.g_bank[b].u_bank.bist_clk,
                                 u_lane1.g_bank[b].u_bank.g_write[1].write_clk,
                                 u_lane1.g_bank[b].u_bank.g_write[0].write_clk};
  end

  assign buffer_clk[0] = {u_lane0.bist_clk, u_lane0.data_clk};
  assign buffer_clk[1] = {u_lane1.bist_clk, u_lane1.data_clk};

  always @(posedge clk) begin
    #1;
    for (int lane = 0; lane < 2; lane++) begin
      register_edges += $countones(buffer_clk[lane]);
      for (int b = 0; b < 4; b++) begin
        bank_edges += int'(bank_clk[lane][b]);
        capture_edges += int'(capture_clk[lane][b]);
        register_edges += $countones(register_clk[lane][b]);
      end
    end
  end

  task automatic clear_model();
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 256; row++) begin
        model_known[lane][row] = 1'b0;
      end
    end
  endtask

  task automatic pulse_reset(input int length);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    clear_model();
    #1;
    if (rd_data_valid !== 2'b00 || bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_enable !== 1'b0 ||
        bist_men !== 1'b0 || lane_bist_fail !== '0) begin
      fail_check("outputs not idle in reset");
    end
    run_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // stuck cell, written back after every clock edge of the chosen macro
  // a late fault appears only in the final read element of the last bank and background, so that
  // only the last reads of the test can find it
  assign fault_active = fault_on && (fault_late == 0 || (u_mbist.state == u_mbist.MARCH &&
                        u_mbist.bank == 2'd3 && u_mbist.background == 2'd3 && u_mbist.element == 3'd5));

  for (genvar b = 0; b < 4; b++) begin : g_fault
    always @(negedge clk) begin
      if (fault_active && fault_bank == b && fault_lane == 0 && fault_half == 0) begin
        u_lane0.g_bank[b].u_bank.u_half0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_addr][fault_bit] = 1'(fault_value);
      end
      if (fault_active && fault_bank == b && fault_lane == 0 && fault_half == 1) begin
        u_lane0.g_bank[b].u_bank.u_half1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_addr][fault_bit] = 1'(fault_value);
      end
      if (fault_active && fault_bank == b && fault_lane == 1 && fault_half == 0) begin
        u_lane1.g_bank[b].u_bank.u_half0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_addr][fault_bit] = 1'(fault_value);
      end
      if (fault_active && fault_bank == b && fault_lane == 1 && fault_half == 1) begin
        u_lane1.g_bank[b].u_bank.u_half1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_addr][fault_bit] = 1'(fault_value);
      end
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_bist(input logic [15:0] expected_map, input bit inject, output int test_cycles);
    longint started;
    fault_on = inject;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    march_index = 0;
    started = cycle;
    trust_data = 1'b0;
    clear_model();
    @(posedge clk);
    if (bist_done !== 1'b0 || bist_busy !== 1'b1 || bist_fail_map !== 16'h0000) begin
      fail_check("start did not clear done and fail_map or set busy");
    end
    while (!bist_done && cycle - started < 12000) begin
      @(posedge clk);
    end
    test_cycles = int'(cycle - started);
    if (!bist_done) begin
      fail_check("memory test did not finish");
    end
    if (bist_busy !== 1'b0) begin
      fail_check("busy with done");
    end
    if (march_index != MARCH_OPS) begin
      fail_check($sformatf("%0d March operations, expected %0d", march_index, MARCH_OPS));
    end
    if (bist_fail_map !== expected_map || bist_fail !== (expected_map != 16'h0000)) begin
      fail_check($sformatf("fail_map %h fail %b, expected %h", bist_fail_map, bist_fail, expected_map));
    end
    // functional requests are dropped until the channels leave test mode
    fault_on = 1'b0;
    run_cycles(6);
    trust_data = 1'b1;
  endtask

  initial begin
    int test_cycles;
    logic [15:0] expected_map;

    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("fault_lane=%d", fault_lane));
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_half=%d", fault_half));
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("fault_late=%d", fault_late));
    void'($urandom(seed));

    wr_valid = '0;
    rd_valid = '0;
    wr_row = '0;
    rd_row = '0;
    wr_data = '0;
    bist_start = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      write_wait[lane] = 0;
      stream_written[lane] = '0;
      stream_read[lane] = '0;
      burst_left[lane] = 0;
      for (int stage = 0; stage < 4; stage++) begin
        expect_valid[lane][stage] = 1'b0;
      end
      for (int row = 0; row < 256; row++) begin
        model_known[lane][row] = 1'b0;
      end
    end

    #1 rst_n = 1'b0;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(2);

    if (test == "traffic") begin
      traffic_on = 1'b1;
      run_cycles(cycles / 2);
      hot_rows = 1'b1;
      run_cycles(cycles / 2);
      if (max_write_wait < 2) begin
        fail_check("random traffic never held a write for two cycles");
      end
    end else if (test == "stream") begin
      stream_mode = 1'b1;
      traffic_on = 1'b1;
      run_cycles(cycles);
      if (conflicts == 0) begin
        fail_check("the reader never met the writer in a bank");
      end
      if (max_write_wait > 1) begin
        fail_check($sformatf("a write waited %0d cycles behind the reader", max_write_wait));
      end
    end else if (test == "bist" || test == "fault") begin
      expected_map = 16'h0000;
      if (test == "fault") begin
        expected_map[fault_lane * 8 + fault_bank * 2 + fault_half] = 1'b1;
      end
      traffic_on = 1'b1;
      run_cycles(300);
      run_bist(expected_map, test == "fault", test_cycles);
      $display("FIGURE bist_cycles %0d", test_cycles);
      if (max_banks_clocked > 2) begin
        fail_check($sformatf("%0d banks clocked at once during the test", max_banks_clocked));
      end
      run_cycles(2000);
      if (!bist_done || bist_fail_map !== expected_map) begin
        fail_check("results did not hold after the test");
      end
      // a second run on good memories must report no fail, so the sticky bits were cleared
      run_bist(16'h0000, 1'b0, test_cycles);
      run_cycles(500);
    end else if (test == "scan") begin
      // no macro is clocked in a test mode, and in shift every register gate is open
      traffic_on = 1'b1;
      run_cycles(100);
      @(negedge clk);
      scan_mode = 1'b1;
      scan_en = !$test$plusargs("break=shift");
      trust_data = 1'b0;
      clear_model();
      @(posedge clk);
      bank_edges = 0;
      capture_edges = 0;
      register_edges = 0;
      run_cycles(1000);
      if (bank_edges != 0 || capture_edges != 8 * 1000 || register_edges != 36 * 1000) begin
        fail_check($sformatf("scan mode: %0d macro clock edges, %0d capture clock edges, %0d register clock edges",
                             bank_edges, capture_edges, register_edges));
      end
      @(negedge clk);
      scan_mode = 1'b0;
      scan_en = 1'b0;
      run_cycles(4);
      trust_data = 1'b1;
      run_cycles(cycles);
    end else if (test == "reset") begin
      // reset in mid-traffic and in mid-test, each followed by traffic from the first cycle after it
      traffic_on = 1'b1;
      hot_rows = 1'b1;
      run_cycles(500);
      pulse_reset(3);
      run_cycles(1000);
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      trust_data = 1'b0;
      run_cycles(3000);
      pulse_reset(2);
      trust_data = 1'b1;
      run_cycles(1000);
      run_bist(16'h0000, 1'b0, test_cycles);
      run_cycles(1000);
    end else begin
      fail_check($sformatf("unknown test %s", test));
    end

    traffic_on = 1'b0;
    run_cycles(10);
    if (gate_edges != gate_expected) begin
      fail_check($sformatf("clock gate gave %0d edges, expected %0d", gate_edges, gate_expected));
    end
    $display("reads checked %0d, writes %0d, write waits %0d, longest wait %0d, cycles %0d",
             reads_checked, writes_accepted, conflicts, max_write_wait, cycle);
    if (test == "traffic" || test == "stream") begin
      if (reads_checked < cycles / 4) begin
        fail_check("too few reads checked");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
