`timescale 1ns / 1ps

module burst_locator_tb;

  import fec_reference_pkg::*;

  localparam int WIDTHS = 11;
  localparam int FIRST_WIDTH = 22;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic syn_valid = 1'b0;
  logic [3:0][31:0] syn = '0;

  logic [3:0]       next_correctable;
  logic [3:0]       next_nonzero;
  logic [3:0][11:0] next_pos;
  logic [3:0][10:0] next_pattern;

  logic [3:0]       expected_correctable;
  logic [3:0]       expected_nonzero;
  logic [3:0][11:0] expected_pos;
  logic [3:0][10:0] expected_pattern;

  int cycle = 0;
  int start_cycle = 0;
  int errors = 0;
  int searches = 0;
  int codewords_corrected = 0;
  int codewords_uncorrectable = 0;
  int dones [WIDTHS];
  int shortest [WIDTHS] = '{default: 1000};
  int longest [WIDTHS] = '{default: 0};

  always #3.8785 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (syn_valid) begin
      start_cycle <= cycle;
      expected_correctable <= next_correctable;
      expected_nonzero <= next_nonzero;
      expected_pos <= next_pos;
      expected_pattern <= next_pattern;
    end
  end

  function automatic logic [10:0] random_pattern(int length);
    logic [10:0] pattern;
    pattern = 11'($urandom);
    pattern = pattern & ((11'd1 << length) - 11'd1);
    pattern[0] = 1'b1;
    pattern[length-1] = 1'b1;
    return pattern;
  endfunction

  // one codeword's syndrome and the answer the injection implies (known = 0 leaves it to the model)
  task automatic make_codeword(input int kind, output logic [31:0] s, output logic known,
                               output logic [11:0] known_pos, output logic [10:0] known_pattern);
    int length;
    int k;
    int k2;
    logic [10:0] pattern;
    known = 1'b0;
    known_pos = '0;
    known_pattern = '0;
    case (kind)
      0: begin
        s = '0;
        known = 1'b1;
      end
      1, 2, 3: begin
        length = 1 + $urandom_range(10);
        pattern = random_pattern(length);
        case (kind)
          1: k = $urandom_range(2112 - length);
          2: k = 0;
          default: k = 2112 - length;
        endcase
        s = burst_syndrome(k, pattern);
        known = 1'b1;
        known_pos = 12'(k);
        known_pattern = pattern;
      end
      4: begin
        k = $urandom_range(1000);
        k2 = k + 40 + $urandom_range(1000);
        s = burst_syndrome(k, random_pattern(1 + $urandom_range(10)))
            ^ burst_syndrome(k2, random_pattern(1 + $urandom_range(10)));
      end
      5: begin
        // burst that runs past the first codeword bit, or lies wholly outside
        length = 2 + $urandom_range(9);
        k = 2112 - length + 1 + $urandom_range(length + 2);
        s = burst_syndrome(k, random_pattern(length));
      end
      default: begin
        s = $urandom;
      end
    endcase
  endtask

  task automatic run_search(input int kind0, input int kind1, input int kind2, input int kind3);
    int kinds [4];
    logic known;
    logic [11:0] known_pos;
    logic [10:0] known_pattern;
    logic [31:0] s;
    kinds = '{kind0, kind1, kind2, kind3};
    for (int c = 0; c < 4; c++) begin
      make_codeword(kinds[c], s, known, known_pos, known_pattern);
      syn[c] = s;
      trap(s, next_correctable[c], next_pos[c], next_pattern[c]);
      next_nonzero[c] = s != '0;
      if (known && (!next_correctable[c] || next_pos[c] != known_pos
                    || next_pattern[c] != known_pattern)) begin
        $display("ERROR model disagrees with the injection: kind %0d pos %0d pattern %h", kinds[c],
                 known_pos, known_pattern);
        errors++;
      end
      if (next_correctable[c]) begin
        codewords_corrected++;
      end else begin
        codewords_uncorrectable++;
      end
    end
    syn_valid = 1'b1;
    @(negedge clk);
    syn_valid = 1'b0;
    syn = 'x;
    searches++;
  endtask

  // every width at once
  for (genvar w = 0; w < WIDTHS; w++) begin : g_width
    localparam int W = FIRST_WIDTH + w;
    localparam int LATENCY = (2111 + W - 1) / W + 2;
    localparam int BUDGET = (2112 + W - 1) / W + 2;

    logic             loc_done;
    logic [3:0]       loc_correctable;
    logic [3:0]       loc_nonzero;
    logic [3:0][11:0] loc_pos;
    logic [3:0][10:0] loc_pattern;

    burst_locator #(
      .SEARCH_WIDTH(W)
    ) dut (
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

    always @(posedge clk) begin
      if (rst_n && loc_done) begin
        dones[w]++;
        shortest[w] = cycle - start_cycle < shortest[w] ? cycle - start_cycle : shortest[w];
        longest[w] = cycle - start_cycle > longest[w] ? cycle - start_cycle : longest[w];
        if (cycle - start_cycle != LATENCY || LATENCY > BUDGET) begin
          $display("ERROR W=%0d done after %0d cycles, expected %0d", W, cycle - start_cycle, LATENCY);
          errors++;
        end
        if (loc_correctable != expected_correctable || loc_nonzero != expected_nonzero
            || loc_pos != expected_pos || loc_pattern != expected_pattern) begin
          $display("ERROR W=%0d search %0d: correctable %b/%b nonzero %b/%b", W, searches,
                   loc_correctable, expected_correctable, loc_nonzero, expected_nonzero);
          for (int c = 0; c < 4; c++) begin
            $display("      codeword %0d pos %0d/%0d pattern %h/%h", c, loc_pos[c], expected_pos[c],
                     loc_pattern[c], expected_pattern[c]);
          end
          errors++;
        end
      end
    end
  end

  initial begin
    int count;
    int seed;
    int kind [4];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("searches=%d", count)) begin
      count = 300;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      for (int c = 0; c < 4; c++) begin
        case (n % 8)
          0: kind[c] = 0;
          1: kind[c] = 1;
          2: kind[c] = 2 + (c % 2);
          3: kind[c] = 4;
          4: kind[c] = 5;
          5: kind[c] = 6;
          default: kind[c] = $urandom_range(6);
        endcase
      end
      // the next search starts in the cycle of the slowest done, or some cycles later
      run_search(kind[0], kind[1], kind[2], kind[3]);
      while (!g_width[0].loc_done) begin
        @(negedge clk);
      end
      if (n % 3 == 0) begin
        repeat (1 + $urandom_range(3)) @(negedge clk);
      end
    end

    repeat (3) @(negedge clk);
    for (int w = 0; w < WIDTHS; w++) begin
      if (dones[w] != searches) begin
        $display("ERROR W=%0d finished %0d of %0d searches", FIRST_WIDTH + w, dones[w], searches);
        errors++;
      end
    end
    for (int w = 0; w < WIDTHS; w++) begin
      $display("W=%0d: done %0d to %0d cycles after syn_valid, budget %0d", FIRST_WIDTH + w, shortest[w],
               longest[w], (2112 + FIRST_WIDTH + w - 1) / (FIRST_WIDTH + w) + 2);
    end
    $display("searches %0d, codewords corrected %0d, uncorrectable %0d", searches, codewords_corrected,
             codewords_uncorrectable);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
