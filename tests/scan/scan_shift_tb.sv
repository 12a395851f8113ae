`timescale 1ns/1ps

module scan_shift_tb;
  import demmin_pkg::*;

  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime STAGGER = 3.0;
  localparam realtime SAMPLE = 30.0;
  localparam int MAX_PERIODS = 4096;
  localparam int CAPTURE_PERIODS = 16;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic [3:0]             scan_clk = '0;
  logic                   core_rst_n = 1'b1;
  logic                   ring_rst_n = 1'b1;
  logic                   scan_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [79:0]            lane0_data;
  logic                   lane0_valid;
  logic [79:0]            lane1_data;
  logic                   lane1_valid;
  logic                   m_axis_tready;
  logic [7:0]             ring_in_data;
  logic                   ring_in_valid;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic [255:0]           m_axis_tdata;
  logic [31:0]            m_axis_tkeep;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   m_axis_tvalid;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic                   bist_done;
  logic                   bist_fail;
  logic [SCAN_CHAINS-1:0] scan_out;

  demmin_rx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_data     (lane0_data),
    .lane0_valid    (lane0_valid),
    .lane1_data     (lane1_data),
    .lane1_valid    (lane1_valid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_clk0      (scan_clk[0]),
    .scan_clk1      (scan_clk[1]),
    .scan_clk2      (scan_clk[2]),
    .scan_clk3      (scan_clk[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the functional clocks keep running, and scan_mode must keep them from every flop and macro
  always #3.8785 core_clk = ~core_clk;
  always #25.0 ring_clk = ~ring_clk;

  // shift group g rises at 3g ns of every scan period, from the second period on
  for (genvar g = 0; g < 4; g++) begin : g_scan_clock
    initial begin
      #(SCAN_PERIOD + g * STAGGER);
      forever begin
        scan_clk[g] = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk[g] = 1'b0;
        #(SCAN_PERIOD / 2);
      end
    end
  end

  // functional inputs change in every gap between the rising shift edges and once more before the falling
  // ones. The resets stay released, because in scan mode they reach the flops directly.
  task automatic randomize_inputs();
    lane0_data = {$urandom, $urandom, $urandom};
    lane1_data = {$urandom, $urandom, $urandom};
    {lane0_valid, lane1_valid, m_axis_tready, ring_in_valid} = 4'($urandom);
    ring_in_data = 8'($urandom);
    scan_shift_pkg::macro_noise = {$urandom, $urandom};
  endtask

  initial begin
    randomize_inputs();
    forever begin
      #1.5 randomize_inputs();
      #3.0 randomize_inputs();
      #3.0 randomize_inputs();
      #9.0 randomize_inputs();
      #23.5;
    end
  end

  // chain lengths and polarity traced from the netlist
  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int c = 0; c < SCAN_CHAINS; c++)
      length[c] = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= SCAN_CHAINS)
        $fatal(1, "chain %0d in %s, the design has %0d", chain, path, SCAN_CHAINS);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      count++;
    end
    $fclose(file);
    if (count != SCAN_CHAINS)
      $fatal(1, "%0d chains in %s, the design has %0d", count, path, SCAN_CHAINS);
    longest = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (length[c] < 1)
        $fatal(1, "chain %0d is empty", c);
      longest = length[c] > longest ? length[c] : longest;
    end
  end

  // shift, then a few capture periods with the macros still watched
  logic [SCAN_CHAINS-1:0] applied [MAX_PERIODS];
  logic [SCAN_CHAINS-1:0] observed [MAX_PERIODS];
  int compared;
  int mismatches;
  int chain_mismatches [SCAN_CHAINS];

  // the delay at which a failing chain's output does match its input, if any
  function automatic string shifts_as(int c, int periods);
    for (int delay = 1; delay < periods / 2; delay++) begin
      bit same = 1'b1;
      for (int k = periods / 2; k < periods && same; k++)
        same = observed[k][c] === (applied[k - delay][c] ^ inverted[c]);
      if (same)
        return $sformatf("shifts as %0d flops", delay);
    end
    return "matches no delay";
  endfunction

  initial begin
    int periods;

    compared = 0;
    mismatches = 0;
    for (int c = 0; c < SCAN_CHAINS; c++)
      chain_mismatches[c] = 0;
    // after the chain table is read
    #1;
    periods = 3 * longest;
    if (periods > MAX_PERIODS)
      $fatal(1, "chains of %0d flops need more than %0d periods", longest, MAX_PERIODS);

    // scan_out is sampled and scan_in changed at 30 ns of every period, after all four groups have shifted
    #(SAMPLE - 1);
    scan_shift_pkg::watching = 1'b1;
    for (int k = 0; k < periods; k++) begin
      observed[k] = scan_out;
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        if (k >= length[c]) begin
          compared++;
          if (scan_out[c] !== (applied[k - length[c]][c] ^ inverted[c])) begin
            mismatches++;
            chain_mismatches[c]++;
            if (mismatches <= 8)
              $display("chain %0d, shift %0d: scan_out %b, scan_in %0d shifts earlier was %b", c, k,
                       scan_out[c], length[c], applied[k - length[c]][c]);
          end
        end
      end
      for (int c = 0; c < SCAN_CHAINS; c++)
        applied[k][c] = 1'($urandom);
      scan_in = applied[k];
      #(SCAN_PERIOD);
    end

    scan_en = 1'b0;
    #(CAPTURE_PERIODS * SCAN_PERIOD);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    scan_shift_pkg::watching = 1'b0;

    $display("scan shift: %0d chains of %0d flops at most, %0d bits compared, %0d mismatches", SCAN_CHAINS,
             longest, compared, mismatches);
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (chain_mismatches[c] != 0)
        $display("chain %0d: %0d flops traced, %0d of its bits wrong, %s", c, length[c], chain_mismatches[c],
                 shifts_as(c, periods));
    $display("macro clock edges in scan mode: %0d", scan_shift_pkg::macro_clocks);
    if (mismatches != 0 || scan_shift_pkg::macro_clocks != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
