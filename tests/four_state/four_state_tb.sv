`timescale 1ns/1ps

module four_state_tb;
  import demmin_pkg::*;

  localparam realtime CORE_HALF = 3.8785;
  localparam realtime RING_HALF = 25.0;
  localparam int MAX_LINES = 4096;
  localparam int RING_RESET_CYCLE = 1600;
  localparam int CORE_RESET_CYCLE = 1850;
  localparam int LAST_CYCLE = 2100;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'bx;
  logic                   ring_rst_n = 1'bx;
  logic [79:0]            lane0_data = 'x;
  logic                   lane0_valid = 1'bx;
  logic [79:0]            lane1_data = 'x;
  logic                   lane1_valid = 1'bx;
  logic                   m_axis_tready = 1'bx;
  logic [7:0]             ring_in_data = 'x;
  logic                   ring_in_valid = 1'bx;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;

  wire [255:0]            m_axis_tdata;
  wire [31:0]             m_axis_tkeep;
  wire                    m_axis_tlast;
  wire                    m_axis_tuser;
  wire                    m_axis_tvalid;
  wire [7:0]              ring_out_data;
  wire                    ring_out_valid;
  wire                    bist_done;
  wire                    bist_fail;
  wire [SCAN_CHAINS-1:0]  scan_out;

  // functional mode, with scan_in left unknown because scan_mode low must block it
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
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // core cycles since the first release of core_rst_n
  int cycle = -1;
  bit checking = 1'b0;

  always @(posedge core_clk)
    if (cycle >= 0)
      cycle <= cycle + 1;

  // unknown outputs, sampled between the edges of their own clock
  int unknown_count [string];

  function automatic void unknown(string name, string value);
    if (!unknown_count.exists(name))
      unknown_count[name] = 0;
    if (unknown_count[name] < 4)
      $display("%0.3f ns, core cycle %0d: %s is %s", $realtime, cycle, name, value);
    unknown_count[name]++;
  endfunction

  always @(negedge core_clk)
    if (checking) begin
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid", $sformatf("%h", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        unknown("m_axis_tlast", $sformatf("%h", m_axis_tlast));
      if ($isunknown(m_axis_tuser))
        unknown("m_axis_tuser", $sformatf("%h", m_axis_tuser));
      if ($isunknown(m_axis_tkeep))
        unknown("m_axis_tkeep", $sformatf("%h", m_axis_tkeep));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%h", scan_out));
    end

  always @(negedge ring_clk)
    if (checking) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%h", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data", $sformatf("%b", ring_out_data));
      if ($isunknown(bist_done))
        unknown("bist_done", $sformatf("%h", bist_done));
      if ($isunknown(bist_fail))
        unknown("bist_fail", $sformatf("%h", bist_fail));
    end

  // traffic seen at the output and the ring
  int beats = 0;
  int beats_before [string];
  int ring_bytes = 0;

  always @(posedge core_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      beats++;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_bytes++;

  // lane words from a case, line n sampled at the third rising edge after the release, and a ready with
  // random stalls
  logic [83:0] lane0_lines [MAX_LINES];
  logic [83:0] lane1_lines [MAX_LINES];

  initial begin
    string case_path;

    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/lock_packets";
    for (int n = 0; n < MAX_LINES; n++) begin
      lane0_lines[n] = '0;
      lane1_lines[n] = '0;
    end
    $readmemh({case_path, "/lane0.hex"}, lane0_lines);
    $readmemh({case_path, "/lane1.hex"}, lane1_lines);
  end

  task automatic idle_inputs();
    lane0_valid = 1'b0;
    lane0_data = '0;
    lane1_valid = 1'b0;
    lane1_data = '0;
    m_axis_tready = 1'b1;
  endtask

  initial begin
    wait (cycle == 2);
    for (int n = 0; n < MAX_LINES && cycle < LAST_CYCLE; n++) begin
      @(negedge core_clk);
      {lane0_valid, lane0_data} = {lane0_lines[n][80], lane0_lines[n][79:0]};
      {lane1_valid, lane1_data} = {lane1_lines[n][80], lane1_lines[n][79:0]};
      m_axis_tready = ($urandom % 8) != 0;
    end
  end

  // ring frames: reads of ID, CONTROL, STATUS and PACKETS at this node, and one frame passed on
  localparam logic [7:0] FRAMES [5][4] = '{
    '{8'h00, 8'h00, 8'h00, 8'h00},
    '{8'h00, 8'h00, 8'h01, 8'h00},
    '{8'h00, 8'h00, 8'h03, 8'h00},
    '{8'h00, 8'h00, 8'h10, 8'h00},
    '{8'h01, 8'h00, 8'h03, 8'h00}
  };

  initial begin
    wait (checking);
    forever
      for (int f = 0; f < 5; f++) begin
        for (int b = 0; b < 4; b++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = FRAMES[f][b];
        end
        repeat (3) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = 8'($urandom);
        end
      end
  end

  // both resets from unknown, then each alone in mid-traffic
  initial begin
    bit traffic;

    #12.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle_inputs();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #200.0;

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cycle = 0;
    checking = 1'b1;

    wait (cycle == RING_RESET_CYCLE);
    beats_before["ring reset"] = beats;
    #1.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    wait (cycle == CORE_RESET_CYCLE);
    beats_before["core reset"] = beats;
    #2.0;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    wait (cycle == LAST_CYCLE);
    $display("four-state: %0d beats, %0d ring bytes out; %0d beats before the ring reset, %0d before the core reset",
             beats, ring_bytes, beats_before["ring reset"], beats_before["core reset"]);
    foreach (unknown_count[name])
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    traffic = beats_before["ring reset"] >= 2 && beats > beats_before["core reset"];
    if (!traffic)
      $display("no packet before the ring reset, or no beat after the core reset");
    if (unknown_count.size() != 0 || !traffic)
      $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
