`timescale 1ns / 1ps

module queue_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  int errors = 0;
  int run;

  logic              desc_valid = 1'b0;
  logic              desc_dropped = 1'b0;
  logic              loc_done = 1'b0;
  logic              pop = 1'b0;
  logic              head_valid;
  logic              head_dropped;
  logic [7:0]        head_start;

  sf_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_start_row   (8'd66),
    .desc_time        (12'd0),
    .desc_dropped     (desc_dropped),
    .desc_void        (1'b0),
    .desc_seq         (2'd0),
    .desc_locked      (1'b1),
    .loc_done         (loc_done),
    .loc_correctable  (4'hF),
    .loc_nonzero      (4'h0),
    .loc_pos          ('0),
    .loc_pattern      ('0),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_dropped     (head_dropped),
    .head_void        (),
    .head_open        (),
    .holds_drop       (),
    .head_bad         (),
    .head_time        (),
    .head_seq         (),
    .head_start       (head_start),
    .head_fix         (),
    .head_row         (),
    .head_shift       (),
    .head_pattern     (),
    .ahead_valid      (),
    .ahead_start      (),
    .ev_corrected     (),
    .ev_uncorrectable ()
  );

  task automatic arrive(logic dropped);
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_dropped <= dropped;
    @(negedge clk);
    desc_valid <= 1'b0;
    loc_done <= 1'b1;
    @(negedge clk);
    loc_done <= 1'b0;
  endtask

  // a run of dropped superframes in front of a kept one, popped to the kept one
  initial begin
    int popped;
    int expected;
    if (!$value$plusargs("run=%d", run)) begin
      run = 300;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    arrive(1'b0);
    repeat (run) arrive(1'b1);
    if (!$test$plusargs("tail")) begin
      arrive(1'b0);
    end
    @(negedge clk);
    if (!head_valid || head_dropped) begin
      errors++;
      $display("CHECK queue failed: no kept head first");
    end
    pop <= 1'b1;
    @(negedge clk);
    popped = 0;
    while (head_valid && head_dropped && popped < 1000) begin
      popped++;
      @(negedge clk);
    end
    pop <= 1'b0;

    // a run is kept modulo 256, and one of 256 or more is never shown as empty
    expected = (run < 512) ? run : 256 + run % 256;
    $display("run %0d: %0d dropped heads", run, popped);
    if (popped != expected) begin
      errors++;
      $display("CHECK queue failed: %0d dropped heads, %0d expected", popped, expected);
    end
    if ($test$plusargs("tail") ? head_valid : (!head_valid || head_dropped)) begin
      errors++;
      $display("CHECK queue failed: wrong head after the run");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
