module demmin_rx_tb;

  import line_pkg::*;
  import bench_pkg::*;

  localparam int SCAN_CHAINS = 32;
  localparam logic [7:0] CONTROL_MASK = 8'h03;
  localparam logic [7:0] BIST_MASK = 8'h01;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] BIST_CONTROL = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] BIST_FAIL_LO = 8'h04;
  localparam logic [7:0] BIST_FAIL_HI = 8'h05;
  localparam logic [7:0] LANE0_CORRECTED = 8'h08;
  localparam logic [7:0] LANE1_CORRECTED = 8'h09;
  localparam logic [7:0] LANE0_UNCORRECTABLE = 8'h0A;
  localparam logic [7:0] LANE1_UNCORRECTABLE = 8'h0B;
  localparam logic [7:0] LANE0_LOCK_LOSS = 8'h0C;
  localparam logic [7:0] LANE1_LOCK_LOSS = 8'h0D;
  localparam logic [7:0] DROPPED = 8'h0E;
  localparam logic [7:0] MARKER_ALARMS = 8'h0F;
  localparam logic [7:0] PACKETS = 8'h10;
  localparam logic [7:0] ERROR_PACKETS = 8'h11;

  localparam logic [7:0] STATUS_LANES = 8'h0F;

  // the lanes stay disabled after a core reset until the configuration has crossed from the ring
  localparam int QUIET_CYCLES = 100;

  // ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [79:0] lane0_data = '0;
  logic lane0_valid = 1'b0;
  logic [79:0] lane1_data = '0;
  logic lane1_valid = 1'b0;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire bist_done;
  wire bist_fail;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  demmin_rx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_data(lane0_data),
    .lane0_valid(lane0_valid),
    .lane1_data(lane1_data),
    .lane1_valid(lane1_valid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real core_period = 7.757;
  real ring_period = 50.0;

  // Both resets fall 100 ps in rather than start low, so that the asynchronous resets see an edge and act
  // before the first clock edge also from a random start state.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the ring clock starts out of phase with the core clock, as the two are asynchronous
  initial begin
    #(3.3);
    forever
      #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  longint edge_count = 0;
  longint ring_edge_count = 0;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  always @(posedge ring_clk)
    ring_edge_count <= ring_edge_count + 1;

  // run state

  Transmitter tx;
  Scoreboard score;
  string test_name = "workload";
  int unsigned run_seed = 1;
  int errors = 0;
  longint watchdog_edges = 60000;
  bit finished = 0;
  bit shifting = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("edge %0d: %s", edge_count, text);
  endfunction

  function automatic int total_errors();
    return errors + score.errors;
  endfunction

  // lane drive

  int lane_delay[2] = '{0, 0};
  longint lane_start_edge[2] = '{-1, -1};
  bit muted[2] = '{0, 0};
  bit unmute_request[2] = '{0, 0};
  longint mute_from_edge[2] = '{-1, -1};
  longint gap_from[2] = '{-1, -1};
  longint gap_until[2] = '{-1, -1};
  bit gaps_enabled = 0;
  int gap_spacing = 150;
  longint next_gap_edge = 0;

  // output drive
  int ready_percent = 100;
  longint stop_from = -1;
  longint stop_until = -1;
  int hold_packet = -1;
  int hold_offset = 0;
  int hold_cycles = 0;
  bit held_valid = 0;
  logic [255:0] held_data = '0;
  logic [31:0] held_keep = '0;
  logic held_last = 1'b0;
  logic held_user = 1'b0;

  // core reset
  bit start_request = 0;
  bit core_reset_request = 0;
  int core_reset_low = 0;
  int reset_low_left = 0;
  longint core_edge_one = -1;
  bit pin_low_before = 1;
  int since_release = 0;

  function automatic int earlier_lane();
    return lane_delay[1] < lane_delay[0] ? 1 : 0;
  endfunction

  task automatic drive_core_reset(longint next_edge);
    if (start_request) begin
      start_request = 0;
      core_rst_n = 1'b1;
      core_edge_one = next_edge;
      for (int lane = 0; lane < 2; lane++)
        lane_start_edge[lane] = next_edge + 2 + QUIET_CYCLES + lane_delay[lane];
    end else if (core_reset_request && core_rst_n &&
                 tx.words_to_frame_start(earlier_lane()) == core_reset_low + 2 + QUIET_CYCLES) begin
      core_rst_n = 1'b0;
      reset_low_left = core_reset_low;
      core_reset_request = 0;
      score.risk_open_packets();
      score.core_reset();
      tx.clear_plan();
      tx.add_idle(1000, 1'b1);
    end else if (!core_rst_n && reset_low_left > 0) begin
      reset_low_left--;
      if (reset_low_left == 0) begin
        core_rst_n = 1'b1;
        core_edge_one = next_edge;
        for (int lane = 0; lane < 2; lane++)
          mute_from_edge[lane] = next_edge + 3;
      end
    end
  endtask

  task automatic schedule_gaps(longint next_edge);
    int first;
    int length;
    int shift;
    if (!gaps_enabled || next_edge < next_gap_edge)
      return;
    first = lane_delay[0] == lane_delay[1] ? random_range(0, 1) : earlier_lane();
    length = random_range(1, 3);
    gap_from[first] = next_edge;
    gap_until[first] = next_edge + length;
    // Gaps that fall at about the same time in both lanes add their length to the skew, because the later
    // lane is then held back on data that the earlier lane sent long before. Where it fits before the next
    // gap time, the later lane's gap comes the skew later, so that the skew never exceeds the lane delay.
    shift = lane_delay[1-first] - lane_delay[first];
    if (shift + 15 > gap_spacing)
      shift = 0;
    gap_from[1-first] = next_edge + shift + random_range(0, 12);
    gap_until[1-first] = gap_from[1-first] + length;
    next_gap_edge = next_edge + random_range(gap_spacing, 2 * gap_spacing);
  endtask

  task automatic drive_lane(int lane, longint next_edge);
    logic [79:0] word;
    logic valid;
    valid = 1'b0;
    word = lane == 0 ? lane0_data : lane1_data;
    // the first cycle out of reset carries a word, which the still disabled lanes ignore
    if (next_edge == core_edge_one + 2 && (lane_start_edge[lane] < 0 || next_edge < lane_start_edge[lane])) begin
      word = {random32(), random32(), 16'(random32())};
      valid = 1'b1;
    end
    if (lane_start_edge[lane] >= 0 && next_edge >= lane_start_edge[lane] &&
        !(next_edge >= gap_from[lane] && next_edge < gap_until[lane])) begin
      if (mute_from_edge[lane] >= 0 && next_edge >= mute_from_edge[lane]) begin
        muted[lane] = 1;
        unmute_request[lane] = 1;
        mute_from_edge[lane] = -1;
      end
      if (muted[lane] && unmute_request[lane] && tx.at_frame_start(lane)) begin
        muted[lane] = 0;
        unmute_request[lane] = 0;
      end
      word = tx.next_word(lane, next_edge);
      valid = !muted[lane];
    end
    if (lane == 0) begin
      lane0_data = word;
      lane0_valid = valid;
    end else begin
      lane1_data = word;
      lane1_valid = valid;
    end
  endtask

  task automatic drive_ready(longint next_edge);
    logic ready;
    ready = 1'b1;
    // a stop that starts when a chosen beat is offered
    if (hold_packet >= 0 && m_axis_tvalid === 1'b1 && score.head == hold_packet && score.offset == hold_offset) begin
      stop_from = next_edge;
      stop_until = next_edge + hold_cycles;
      hold_packet = -1;
    end
    if (next_edge >= stop_from && next_edge < stop_until)
      ready = 1'b0;
    else if (ready_percent < 100 && random_range(0, 99) >= ready_percent)
      ready = 1'b0;
    m_axis_tready = ready;
  endtask

  // the output stays idle while the pin is low and until the third edge after its release
  task automatic watch_output(longint next_edge);
    if (!core_rst_n) begin
      if (pin_low_before && next_edge > 3 && m_axis_tvalid !== 1'b0)
        fail("tvalid is not low during core reset");
      pin_low_before = 1;
      held_valid = 0;
      return;
    end
    if (pin_low_before)
      since_release = 0;
    pin_low_before = 0;
    if (since_release < 3) begin
      if (m_axis_tvalid !== 1'b0)
        fail("tvalid is not low before the third edge after core reset");
      since_release++;
      return;
    end
    if ($isunknown(m_axis_tvalid)) begin
      fail("tvalid is unknown");
      return;
    end
    if (held_valid) begin
      if (m_axis_tvalid !== 1'b1)
        fail("tvalid fell before tready");
      else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last ||
               m_axis_tuser !== held_user)
        fail("a beat changed while tready was low");
    end
    held_valid = 0;
    if (m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) begin
        void'(score.beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, next_edge));
      end else begin
        held_valid = 1;
        held_data = m_axis_tdata;
        held_keep = m_axis_tkeep;
        held_last = m_axis_tlast;
        held_user = m_axis_tuser;
      end
    end
  endtask

  // replay of directed cases
  localparam int REPLAY_LINES = 16384;
  logic [83:0] replay_lane0[REPLAY_LINES];
  logic [83:0] replay_lane1[REPLAY_LINES];
  bit replay_active = 0;
  int replay_line = 0;
  int replay_cycles = 0;
  typedef struct {
    logic user;
    logic last;
    logic [31:0] keep;
    logic [255:0] data;
  } replay_beat_t;
  replay_beat_t replay_beats[$];
  int replay_beat = 0;
  int replay_errors = 0;

  task automatic replay_output(longint next_edge);
    replay_beat_t want;
    if (m_axis_tvalid !== 1'b1)
      return;
    if (replay_beat >= replay_beats.size()) begin
      fail($sformatf("beat %0d is one more than expected: %s", replay_beat,
                     score.beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser)));
      replay_beat++;
      return;
    end
    want = replay_beats[replay_beat];
    if (m_axis_tuser !== want.user || m_axis_tlast !== want.last || m_axis_tkeep !== want.keep ||
        m_axis_tdata !== want.data) begin
      replay_errors++;
      if (replay_errors <= 5)
        fail($sformatf("beat %0d\n  got      %s\n  expected %s", replay_beat,
                       score.beat_text(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser),
                       score.beat_text(want.data, want.keep, want.last, want.user)));
    end
    replay_beat++;
  endtask

  task automatic replay_drive(longint next_edge);
    logic [83:0] line0;
    logic [83:0] line1;
    line0 = '0;
    line1 = '0;
    if (core_rst_n && core_edge_one >= 0 && next_edge >= core_edge_one + 2 && replay_line < replay_cycles) begin
      line0 = replay_lane0[replay_line];
      line1 = replay_lane1[replay_line];
      replay_line++;
    end
    lane0_valid = line0[80];
    lane0_data = line0[79:0];
    lane1_valid = line1[80];
    lane1_data = line1[79:0];
    m_axis_tready = 1'b1;
    if (core_rst_n && next_edge >= core_edge_one + 3)
      replay_output(next_edge);
  endtask

  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = edge_count + 1;
    if (replay_active && !finished) begin
      if (start_request) begin
        start_request = 0;
        core_rst_n = 1'b1;
        core_edge_one = next_edge;
      end
      replay_drive(next_edge);
    end else if (tx != null && !finished && !shifting) begin
      drive_core_reset(next_edge);
      schedule_gaps(next_edge);
      drive_lane(0, next_edge);
      drive_lane(1, next_edge);
      drive_ready(next_edge);
      watch_output(next_edge);
      if (next_edge > watchdog_edges) begin
        fail($sformatf("watchdog: the run took more than %0d cycles", watchdog_edges));
        conclude();
      end
    end
  end

  // ring drive and check

  typedef struct {
    int count;
    logic [7:0] bytes[4];
    bit in_reset;
  } ring_item_t;

  typedef struct {
    logic [7:0] data;
    bit capture;
    bit check;
  } ring_expect_t;

  typedef struct {
    logic [7:0] data;
    longint cycle;
    realtime at;
  } ring_reply_t;

  ring_item_t ring_queue[$];
  ring_expect_t ring_expect[longint];
  ring_item_t ring_current;
  int ring_index = -1;
  int ring_started = 0;
  int ring_done = 0;
  longint ring_last_expect = -1;
  logic [7:0] ring_captured = '0;
  ring_reply_t ring_replies[$];
  logic [7:0] ring_last_byte = '0;
  longint ring_edge_one = -1;
  bit ring_reset_request = 0;
  int ring_reset_low = 0;
  int ring_low_left = 0;
  logic [7:0] model_control = 8'h03;
  logic [7:0] model_bist = 8'h00;

  function automatic bit volatile_register(logic [7:0] address);
    return address inside {STATUS, BIST_FAIL_LO, BIST_FAIL_HI} || (address >= 8'h08 && address <= 8'h11);
  endfunction

  function automatic logic [7:0] model_read(logic [7:0] address);
    case (address)
      ID: return 8'hD7;
      CONTROL: return model_control;
      BIST_CONTROL: return model_bist;
      default: return 8'h00;
    endcase
  endfunction

  // the bytes that leave the node for one frame, and the register model's update
  function automatic void ring_predict(ring_item_t item, output ring_expect_t out[4]);
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] data;
    hop = item.bytes[0];
    command = item.bytes[1];
    address = item.bytes[2];
    data = item.bytes[3];
    for (int i = 0; i < 4; i++)
      out[i] = '{item.bytes[i], 1'b0, 1'b1};
    if (item.count < 4 || command[7])
      return;
    if (hop != 0) begin
      out[0].data = hop - 8'd1;
      return;
    end
    out[1].data = command | 8'h80;
    if (command[0]) begin
      if (address == CONTROL)
        model_control = data & CONTROL_MASK;
      else if (address == BIST_CONTROL)
        model_bist = data & BIST_MASK;
    end
    out[3].data = model_read(address);
    out[3].capture = 1'b1;
    out[3].check = !volatile_register(address);
  endfunction

  ring_expect_t ring_plan[4];

  always @(negedge ring_clk) begin
    longint cycle;
    cycle = ring_edge_count;
    if (tx != null && !finished && !shifting) begin

      // output of the node
      if (ring_expect.exists(cycle)) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring cycle %0d: no ring byte where %02h was due", cycle, ring_expect[cycle].data));
        else if (ring_expect[cycle].check && ring_out_data !== ring_expect[cycle].data)
          fail($sformatf("ring cycle %0d: ring byte %02h, expected %02h", cycle, ring_out_data,
                         ring_expect[cycle].data));
        if (ring_expect[cycle].capture) begin
          ring_reply_t reply;
          ring_captured = ring_out_data;
          reply.data = ring_out_data;
          reply.cycle = cycle;
          reply.at = $realtime;
          ring_replies.push_back(reply);
        end
        ring_expect.delete(cycle);
      end else if (ring_out_valid !== 1'b0 && ring_edge_one >= 0) begin
        fail($sformatf("ring cycle %0d: unexpected ring byte %02h", cycle, ring_out_data));
      end

      // held data between bytes
      if (!ring_rst_n) begin
        ring_last_byte = '0;
      end else if (ring_out_valid === 1'b1) begin
        ring_last_byte = ring_out_data;
      end else if (ring_edge_one >= 0 && ring_out_data !== ring_last_byte) begin
        fail($sformatf("ring cycle %0d: ring_out_data %02h while ring_out_valid is low, expected %02h held", cycle,
                       ring_out_data, ring_last_byte));
      end
      if (ring_index < 0 && ring_started > ring_done && cycle >= ring_last_expect)
        ring_done = ring_started;

      // reset pin
      if (ring_reset_request && ring_index < 0) begin
        ring_rst_n = 1'b0;
        ring_low_left = ring_reset_low;
        ring_reset_request = 0;
        ring_expect.delete();
        model_control = 8'h03;
        model_bist = 8'h00;
      end else if (!ring_rst_n && ring_low_left > 0) begin
        ring_low_left--;
        if (ring_low_left == 0) begin
          ring_rst_n = 1'b1;
          ring_edge_one = cycle + 1;
        end
      end

      // input of the node; bytes sampled before the third edge after the reset are ignored
      if (ring_index < 0 && ring_queue.size() > 0) begin
        bit accepted;
        accepted = ring_rst_n && ring_edge_one >= 0 && cycle + 1 >= ring_edge_one + 2;
        if (accepted || ring_queue[0].in_reset) begin
          ring_current = ring_queue.pop_front();
          ring_index = 0;
          ring_started++;
          if (accepted)
            ring_predict(ring_current, ring_plan);
        end
      end
      if (ring_index >= 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_current.bytes[ring_index];
        if (!ring_current.in_reset) begin
          ring_expect[cycle + 3] = ring_plan[ring_index];
          ring_last_expect = cycle + 3;
        end else begin
          ring_last_expect = cycle;
        end
        ring_index++;
        if (ring_index == ring_current.count)
          ring_index = -1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'(random32());
      end
    end
  end

  task automatic ring_send(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [7:0] data,
                           int count = 4, bit in_reset = 0);
    ring_item_t item;
    item.count = count;
    item.bytes = '{hop, command, address, data};
    item.in_reset = in_reset;
    ring_queue.push_back(item);
  endtask

  task automatic ring_wait();
    int target;
    target = ring_started + ring_queue.size();
    while (ring_done < target || ring_queue.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic ring_access(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [7:0] data,
                             output logic [7:0] response);
    ring_send(hop, command, address, data);
    ring_wait();
    response = ring_captured;
  endtask

  task automatic write_register(logic [7:0] address, logic [7:0] data);
    logic [7:0] response;
    ring_access(8'h00, 8'h01, address, data, response);
  endtask

  task automatic read_register(logic [7:0] address, output logic [7:0] value);
    ring_access(8'h00, 8'h00, address, 8'h00, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] mask, logic [7:0] want, string what);
    logic [7:0] value;
    read_register(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %02h reads %02h, expected %02h under mask %02h", what, address, value, want, mask));
  endtask

  task automatic ring_reset(int low_cycles);
    ring_wait();
    ring_reset_low = low_cycles;
    ring_reset_request = 1;
    while (ring_reset_request || !ring_rst_n)
      @(negedge ring_clk);
  endtask

  // common steps

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_pairs(int count);
    int target;
    target = tx.current_pair(earlier_lane()) + count;
    while (tx.current_pair(earlier_lane()) < target)
      @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  // both resets from power-up; the lanes start with a frame once the quiet time is over
  task automatic start(int delay0, int delay1);
    lane_delay = '{delay0, delay1};
    m_axis_tready = 1'b1;
    wait_ring_cycles(2);
    ring_reset(2);
    wait_cycles(5);
    start_request = 1;
    while (start_request)
      @(negedge core_clk);
  endtask

  // a core reset timed so that a frame start ends the quiet time after its release
  task automatic core_reset(int low_cycles);
    core_reset_low = low_cycles;
    core_reset_request = 1;
    while (core_reset_request || !core_rst_n)
      @(negedge core_clk);
  endtask

  // stop the open traffic; what is in flight may be cut or lost
  task automatic disrupt();
    score.risk_open_packets();
    tx.clear_plan();
  endtask

  task automatic mute(int lane);
    muted[lane] = 1;
    unmute_request[lane] = 0;
  endtask

  // the lane speaks again from its next frame start
  task automatic unmute(int lane);
    unmute_request[lane] = 1;
    while (muted[lane])
      @(negedge core_clk);
  endtask

  task automatic stop_output(longint cycles);
    stop_from = edge_count + 2;
    stop_until = stop_from + cycles;
    wait_cycles(int'(cycles) + 2);
  endtask

  // drain the output, then check that nothing due is missing
  task automatic drain(int pairs = 4);
    longint limit;
    tx.clear_plan();
    tx.add_idle(pairs, 1'b0);
    wait_pairs(pairs);
    limit = edge_count + 3000;
    while (score.head < tx.packets.size() && edge_count < limit)
      @(negedge core_clk);
    wait_cycles(200);
    score.finish();
  endtask

  task automatic conclude();
    finished = 1;
    $display("%0d cycles, %0d beats, %0d packets ended, %0d cut, %0d lost", edge_count, score.beats,
             score.packets_ended, score.cuts, score.skipped);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // traffic helpers

  task automatic bring_up(int delay0, int delay1, int min_length = 11, int max_length = 1500, int max_gap = 4);
    tx.add_idle(8, 1'b1);
    tx.add_packets(-1, min_length, max_length, 0, max_gap);
    start(delay0, delay1);
  endtask

  task automatic resume_traffic(int idle_pairs, int min_length = 11, int max_length = 1500, int max_gap = 4);
    tx.clear_plan();
    tx.add_idle(idle_pairs, 1'b1);
    tx.add_packets(-1, min_length, max_length, 0, max_gap);
  endtask

  // a lane whose enable returns at a time the bench can't see hunts from the next frame start after the mute
  task automatic write_enables(logic [7:0] value, bit [1:0] returning);
    for (int lane = 0; lane < 2; lane++)
      if (returning[lane])
        mute(lane);
    write_register(CONTROL, value);
    if (returning != 0) begin
      wait_cycles(300);
      for (int lane = 0; lane < 2; lane++)
        if (returning[lane])
          unmute_request[lane] = 1;
      for (int lane = 0; lane < 2; lane++)
        if (returning[lane])
          unmute(lane);
    end
  endtask

  task automatic read_counter(logic [7:0] address, output int value);
    logic [7:0] data;
    read_register(address, data);
    value = data;
  endtask

  task automatic expect_count(logic [7:0] address, int earlier, int count, string what);
    int after;
    read_counter(address, after);
    if (((after - earlier) & 255) != (count & 255))
      fail($sformatf("%s: counter %02h went from %0d to %0d, expected a step of %0d", what, address, earlier, after,
                     count));
  endtask

  function automatic int corrected_between(int lane, int first, int last);
    int total;
    total = 0;
    for (int pair = first; pair <= last; pair++)
      if (tx.corrected_codewords[lane].exists(pair))
        total += tx.corrected_codewords[lane][pair];
    return total;
  endfunction

  task automatic expect_packet_counters(string what);
    expect_register(PACKETS, 8'hFF, 8'(score.packets_ended), what);
    expect_register(ERROR_PACKETS, 8'hFF, 8'(score.error_packets_ended), what);
  endtask

  // sustained line rate: packets of five pairs, a burst in every codeword, no backpressure
  task automatic test_workload();
    real interval;
    int count;
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    tx.add_idle(8, 1'b1);
    tx.add_packets(7, 10234, 10234, 0, 0);
    score.measure_latency = 1;
    start(0, 0);
    wait_pairs(8 + 35);
    drain(2);

    count = tx.packets.size();
    if (count < 5 || tx.packets[count-1].first_beat_edge < 0 || tx.packets[count-4].first_beat_edge < 0) begin
      fail("too few packets for the superframe interval");
    end else begin
      interval = real'(tx.packets[count-1].first_beat_edge - tx.packets[count-4].first_beat_edge) / 15.0;
      $display("FIGURE superframe_cycles %0.1f", interval);
    end
    if (score.latency_samples == 0)
      fail("no pair gave a latency sample");
    else
      $display("FIGURE latency_cycles %0d", score.latency_max);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "workload status");
    expect_register(DROPPED, 8'hFF, 8'h00, "workload drops");
    expect_packet_counters("workload");
  endtask

  // the later lane 600 ns behind, valid gaps, repeated stops of the output
  task automatic test_skew(int late_lane);
    int dropped;
    int cuts;
    int skipped;
    int orphans;
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    gaps_enabled = 1;
    bring_up(late_lane == 1 ? 0 : 77, late_lane == 1 ? 77 : 0);
    wait_pairs(14);
    repeat (late_lane == 1 ? 5 : 3) begin
      stop_output(100);
      wait_cycles(900);
    end
    expect_register(DROPPED, 8'hFF, 8'h00, "short stops");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "short stops");

    // one packet over every pair boundary, so each dropped pair loses exactly one packet and cuts one
    tx.clear_plan();
    tx.add_idle(0, 1'b0);
    tx.add_gap(128);
    tx.add_packets(-1, 2038, 2038, 0, 0);
    wait_pairs(6);
    read_counter(DROPPED, dropped);
    cuts = score.cuts;
    skipped = score.skipped;
    score.risk_open_packets();
    score.orphans_allowed = 1;
    tx.clear_plan();
    tx.add_packets(8, 2038, 2038, 0, 0, -1, 1'b1);
    tx.add_packets(-1, 2038, 2038, 0, 0);
    stop_output(400);
    wait_pairs(12);
    score.orphans_allowed = 0;
    if (score.cuts - cuts != 1)
      fail($sformatf("the stop past the reserve cut %0d packets, expected 1", score.cuts - cuts));
    if (score.skipped == skipped)
      fail("the stop past the reserve lost no packet");
    if (score.orphans > 1)
      fail($sformatf("%0d empty error beats after one drop", score.orphans));
    expect_count(DROPPED, dropped, score.skipped - skipped, "stop past the reserve");

    // one 244-block packet from stream block 4 of every pair, so a dropped pair loses its packet
    // and cuts nothing, and the packet after a skipped pair must arrive whole
    tx.clear_plan();
    tx.add_idle(0, 1'b0);
    tx.add_gap(4);
    tx.add_packets(-1, 1942, 1942, 12, 12);
    wait_pairs(6);
    read_counter(DROPPED, dropped);
    cuts = score.cuts;
    skipped = score.skipped;
    orphans = score.orphans;
    score.risk_open_packets();
    // Block 0 of each lane after a skip is descrambled from unseen bits, so its type can read as a
    // terminate, which leaves as an empty error beat.
    score.orphans_allowed = 1;
    tx.risk_new_packets = 1;
    stop_output(400);
    wait_pairs(4);
    tx.risk_new_packets = 0;
    wait_pairs(8);
    score.orphans_allowed = 0;
    if (score.cuts != cuts)
      fail($sformatf("the stop past the reserve cut %0d packets, expected none", score.cuts - cuts));
    if (score.orphans - orphans > 2)
      fail($sformatf("%0d empty error beats after one run of drops", score.orphans - orphans));
    if (score.skipped == skipped)
      fail("the stop past the reserve lost no packet");
    expect_count(DROPPED, dropped, score.skipped - skipped, "aligned packets past the reserve");
    drain();

    // pairing with valid gaps on top of the lane delay
    gap_phase("old gap placement", 101, '{3}, 120, '{2});
    gap_phase("8 gap cycles", 64, '{3, 3, 2}, 17, '{3, 3, 2});
    if (paired_skew >= 0)
      $display("FIGURE paired_skew_cycles %0d", paired_skew);
  endtask

  // smallest skew of a phase's marker pairs, the widest over the phases that paired
  int paired_skew = -1;

  // Gaps in both lanes at about the same time, after the earlier lane's marker superframe has ended and
  // before the later lane's ends, hold back only the later one, so the two ends move apart by the gaps'
  // length. Gap k starts 5 + 20k cycles after the earlier lane's end, and the later lane's 0 to 12 cycles
  // after the earlier lane's, where the bench placed them before they moved to the same point of the data.
  task automatic widen_marker_skew(string phase, int pair, int lengths[$], output int skew);
    int early;
    int late;
    int want;
    longint ended;
    early = earlier_lane();
    late = 1 - early;
    while (!tx.frame_end_edge[early].exists(pair))
      @(negedge core_clk);
    ended = tx.frame_end_edge[early][pair];
    want = lane_delay[late] - lane_delay[early];
    foreach (lengths[k]) begin
      gap_from[early] = ended + 5 + 20 * k;
      gap_until[early] = gap_from[early] + lengths[k];
      gap_from[late] = gap_from[early] + random_range(0, 12);
      gap_until[late] = gap_from[late] + lengths[k];
      want += lengths[k];
      while (edge_count < gap_until[late])
        @(negedge core_clk);
    end
    while (!tx.frame_end_edge[late].exists(pair))
      @(negedge core_clk);
    skew = int'(tx.frame_end_edge[late][pair] - ended);
    if (skew != want)
      fail($sformatf("%s: marker superframes of pair %0d ended %0d cycles apart, expected %0d", phase, pair,
                     skew, want));
  endtask

  // A marker pair at the lane delay pairs the lanes again if a phase before left them apart, and a marker
  // alarm then parts them. The next two marker pairs are widened by gaps, and the lanes must pair on
  // them and deliver the packets that follow.
  task automatic gap_phase(string phase, int first_slot, int first_gaps[$], int second_slot,
                           int second_gaps[$]);
    int alarms;
    int dropped;
    int base;
    int first_skew;
    int second_skew;
    int skew;
    logic [7:0] value;
    gaps_enabled = 0;
    read_counter(MARKER_ALARMS, alarms);
    read_counter(DROPPED, dropped);

    base = tx.pairs_built;
    tx.clear_plan();
    tx.add_idle(11, 1'b0);
    tx.add_packets(-1, 11, 1500, 0, 4);
    tx.force_marker(base + 1, 40, 40);
    tx.force_marker(base + 3, 3, 9);
    tx.force_marker(base + 6, first_slot, first_slot);
    tx.force_marker(base + 8, second_slot, second_slot);
    widen_marker_skew(phase, base + 6, first_gaps, first_skew);
    widen_marker_skew(phase, base + 8, second_gaps, second_skew);
    skew = first_skew < second_skew ? first_skew : second_skew;
    $display("%s: the marker superframes of pairs %0d and %0d ended %0d and %0d cycles apart", phase, base + 6,
             base + 8, first_skew, second_skew);

    wait_pairs(base + 11 - tx.current_pair(earlier_lane()));
    read_register(STATUS, value);
    if ((value & STATUS_LANES) !== 8'h0F)
      fail($sformatf("%s: status reads %02h, expected 0f: no pairing on marker superframes %0d and %0d cycles apart",
                     phase, value, first_skew, second_skew));
    else if (skew > paired_skew)
      paired_skew = skew;
    gaps_enabled = 1;
    wait_pairs(8);
    drain();
    expect_count(MARKER_ALARMS, alarms, 1, phase);
    expect_count(DROPPED, dropped, 0, phase);
    expect_register(STATUS, STATUS_LANES, 8'h0F, phase);
  endtask

  // One stop of m_axis_tready at the widest skew that pairs, 77 cycles of lane delay and 8 gap cycles in
  // the later lane, starting a chosen number of cycles after a superframe of the later lane ends. The
  // stop search runs it outside the sign-off's runs.
  task automatic test_stop();
    int late_lane;
    int gap_cycles;
    int stop_cycles;
    int phase;
    int early;
    int pair;
    int skew;
    int dropped;
    late_lane = 1;
    gap_cycles = 8;
    stop_cycles = 100;
    phase = 0;
    void'($value$plusargs("late_lane=%d", late_lane));
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    void'($value$plusargs("stop_cycles=%d", stop_cycles));
    void'($value$plusargs("stop_phase=%d", phase));
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    bring_up(late_lane == 1 ? 0 : 77, late_lane == 1 ? 77 : 0, 11, 1500, 0);
    gap_from[late_lane] = lane_start_edge[late_lane] + 10;
    gap_until[late_lane] = gap_from[late_lane] + gap_cycles;
    wait_pairs(14);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the stop");
    read_counter(DROPPED, dropped);

    early = 1 - late_lane;
    pair = tx.reported_frames[late_lane];
    while (!tx.frame_end_edge[late_lane].exists(pair))
      @(negedge core_clk);
    skew = int'(tx.frame_end_edge[late_lane][pair] - tx.frame_end_edge[early][pair]);
    if (skew != 77 + gap_cycles)
      fail($sformatf("superframes of pair %0d ended %0d cycles apart, expected %0d", pair, skew, 77 + gap_cycles));
    wait_cycles(phase);
    stop_output(stop_cycles);
    wait_pairs(6);
    drain();
    $display("stop of %0d cycles, %0d cycles after superframe %0d of lane %0d ended, at %0d cycles of skew",
             stop_cycles, phase, pair, late_lane, skew);
    expect_count(DROPPED, dropped, 0, "stop");
  endtask

  // both resets again, with a new transmitter and scoreboard, so that one run can hold several tests
  task automatic restart();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    lane_start_edge = '{-1, -1};
    core_edge_one = -1;
    wait_cycles(10);
    errors += score.errors;
    tx = new();
    score = new(tx);
    muted = '{0, 0};
    unmute_request = '{0, 0};
    mute_from_edge = '{-1, -1};
    gap_from = '{-1, -1};
    gap_until = '{-1, -1};
    gaps_enabled = 0;
    gap_spacing = 150;
    ready_percent = 100;
    stop_from = -1;
    stop_until = -1;
    hold_packet = -1;
    watchdog_edges = edge_count + 60000;
  endtask

  // Packets up to pair last. Stream blocks 0 and 1 of pair first and of every other pair after it stay
  // idle and carry a marker pair in slot 0, and no packet crosses into those pairs.
  task automatic marked_packets(int first, int last);
    tx.add_packets(-1, 11, 1500, 0, 4, first);
    for (int pair = first; pair < last; pair += 2) begin
      tx.add_idle(0, 1'b0);
      tx.add_gap(2);
      tx.add_packets(-1, 11, 1500, 0, 4, pair + 2);
      tx.force_marker(pair, 0, 0);
    end
    tx.add_idle(0, 1'b0);
  endtask

  // A stop of m_axis_tready of 27,700 to 34,000 cycles, in which 256 to 330 superframe pairs find no
  // room, with one packet over every pair boundary. A run of dropped pairs then loses one packet a
  // pair, cuts the packet before it and leaves the tail of its last packet as one orphan beat, so
  // DROPPED must step by the packets lost. Marker pairs follow, and every pair after the drops must
  // arrive whole.
  task automatic test_long_stop(int late_lane);
    int skew;
    int stop_cycles;
    int dropped;
    int alarms;
    int cuts;
    int skipped;
    int orphans;
    int lost;
    int base;
    skew = random_range(12, 86);
    stop_cycles = random_range(27700, 34000);
    watchdog_edges = edge_count + stop_cycles + 20000;
    tx.marker_slot = 0;
    tx.add_idle(8, 1'b1);
    tx.add_gap(128);
    tx.add_packets(-1, 2038, 2038, 0, 0);
    start(late_lane == 0 ? skew : 0, late_lane == 1 ? skew : 0);
    wait_pairs(14);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the long stop");
    read_counter(DROPPED, dropped);
    read_counter(MARKER_ALARMS, alarms);
    cuts = score.cuts;
    skipped = score.skipped;
    orphans = score.orphans;

    score.risk_open_packets();
    score.orphans_allowed = 1;
    tx.risk_new_packets = 1;
    stop_output(stop_cycles);
    // The buffer can overflow again for some pairs after the stop, while the readouts catch up.
    wait_pairs(16);
    tx.risk_new_packets = 0;
    base = tx.pairs_built;
    tx.clear_plan();
    marked_packets(base + 1, base + 15);
    wait_pairs(16);
    score.orphans_allowed = 0;
    drain();

    lost = score.skipped - skipped;
    $display("stop of %0d cycles with lane %0d later by %0d cycles: %0d pairs lost", stop_cycles, late_lane, skew,
             lost);
    if (lost < 256)
      fail($sformatf("the long stop lost %0d pairs, expected at least 256", lost));
    if (score.cuts == cuts || score.orphans - orphans != score.cuts - cuts)
      fail($sformatf("the long stop cut %0d packets and left %0d empty error beats, expected one of each for every run of drops",
                     score.cuts - cuts, score.orphans - orphans));
    expect_count(DROPPED, dropped, lost, "long stop");
    expect_count(MARKER_ALARMS, alarms, 0, "long stop");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after the long stop");
  endtask

  // Six stops of m_axis_tready of one length, with lane 1 (or lane 0) 0 to 40 cycles behind and one
  // packet over every pair boundary. Each stop starts 30 cycles after a superframe of the earlier lane
  // ends and lasts 24 to 37 superframe times less 3 cycles. In the later lane, the first kept superframe
  // after the stop then enters the queue while the readout still has superframes held during the stop
  // to read, so the run of drops in front of it waits in its entry. Stops lie a multiple of five pairs
  // apart, so each repeats the last one's timing and loses as many pairs. The lanes' drop counts can
  // differ by one, so the kept superframes between stops step through residues that put a run in front
  // of each of the four queue entries of both lanes. Each stop must lose no more pairs than end during
  // it, DROPPED must step by the pairs lost, and every packet from six pairs after a stop must arrive.
  task automatic test_drop_runs(int late_lane);
    int skew;
    int stop_cycles;
    int pair;
    int dropped;
    int skipped;
    int lost;
    int most;
    int between;
    int steps[5] = '{0, 0, 1, 2, 3};
    skew = random_range(0, 40);
    stop_cycles = random_range(24, 37) * 1056 / 10 - 3;
    most = stop_cycles / 105 + 1;
    watchdog_edges = edge_count + 6 * (stop_cycles + 6000) + 20000;
    tx.marker_slot = 0;
    tx.add_idle(8, 1'b1);
    tx.add_gap(128);
    tx.add_packets(-1, 2038, 2038, 0, 0);
    start(late_lane == 0 ? skew : 0, late_lane == 1 ? skew : 0);
    wait_pairs(14);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the stops");

    pair = tx.current_pair(earlier_lane()) + 2;
    for (int stop = 0; stop < 6; stop++) begin
      read_counter(DROPPED, dropped);
      skipped = score.skipped;
      while (!tx.frame_end_edge[earlier_lane()].exists(pair))
        @(negedge core_clk);
      wait_cycles(30);

      score.risk_open_packets();
      score.orphans_allowed = 1;
      tx.risk_new_packets = 1;
      stop_output(stop_cycles);
      wait_pairs(6);
      tx.risk_new_packets = 0;
      wait_pairs(10);
      score.orphans_allowed = 0;

      lost = score.skipped - skipped;
      $display("stop %0d of %0d cycles after pair %0d with lane %0d later by %0d cycles: %0d pairs lost", stop,
               stop_cycles, pair, late_lane, skew, lost);
      if (lost == 0 || lost > most)
        fail($sformatf("stop %0d of %0d cycles lost %0d pairs, expected 1 to %0d", stop, stop_cycles, lost, most));
      expect_count(DROPPED, dropped, lost, $sformatf("stop %0d", stop));

      if (stop < 5) begin
        between = most + 20;
        while (between % 5 != 0 || (between - lost - steps[stop]) % 4 != 0)
          between++;
        pair += between;
      end
    end
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after the stops");
  endtask

  // A marker in lane 0 alone in the pair whose read m_axis_tready stops for 6,000 to 7,000 cycles, so
  // that the marker alarm unpairs the lanes after the stop with kept superframes and a run of drops in
  // both queues. Each lane must skip its run alone and the lanes must pair again on the marker pairs
  // that follow, and deliver every packet from eight pairs after the stop.
  task automatic test_unpaired_drops();
    int skew;
    int late_lane;
    int stop_cycles;
    int alarm_pair;
    int alarms;
    int first;
    int base;
    late_lane = random_range(0, 1);
    skew = random_range(0, 86);
    stop_cycles = random_range(6000, 7000);
    watchdog_edges = edge_count + stop_cycles + 20000;
    alarm_pair = 20;
    tx.marker_slot = 0;
    tx.add_idle(8, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4, alarm_pair);
    tx.add_idle(0, 1'b0);
    tx.add_gap(2);
    tx.add_packets(-1, 11, 1500, 0, 4);
    tx.force_marker(alarm_pair, 0, -1);
    start(late_lane == 0 ? skew : 0, late_lane == 1 ? skew : 0);
    wait_pairs(14);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the stop");
    read_counter(MARKER_ALARMS, alarms);

    // stop when the first packet of the alarm pair is offered
    while (tx.pairs_built <= alarm_pair)
      @(negedge core_clk);
    first = -1;
    foreach (tx.packets[i])
      if (first < 0 && tx.packets[i].first_block >= 256 * longint'(alarm_pair))
        first = i;
    score.risk_open_packets();
    score.orphans_allowed = 1;
    tx.risk_new_packets = 1;
    hold_packet = first;
    hold_offset = 0;
    hold_cycles = stop_cycles;
    while (hold_packet >= 0 || edge_count < stop_until)
      @(negedge core_clk);

    base = tx.pairs_built;
    tx.clear_plan();
    marked_packets(base + 2, base + 30);
    wait_pairs(8);
    tx.risk_new_packets = 0;
    wait_pairs(16);
    score.orphans_allowed = 0;
    $display("a stop of %0d cycles in pair %0d with lane %0d later by %0d cycles: %0d packets lost", stop_cycles,
             alarm_pair, late_lane, skew, score.skipped);
    expect_count(MARKER_ALARMS, alarms, 1, "unpaired after a stop");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired again after the drops");
    drain();
  endtask

  // One uncorrectable codeword in one lane, and a marker pair in slot 0 of the next pair: in lane 1 at
  // pairs 15 and 16, in lane 0 at pairs 25 and 26. Only the packets that the bad superframe and the
  // lane's next block touch leave flagged, and nothing is lost.
  task automatic test_slot_zero_marker();
    int late_lane;
    int skew;
    int alarms;
    int dropped;
    int uncorrectable[2];
    late_lane = random_range(0, 1);
    skew = random_range(0, 86);
    tx.marker_slot = 0;
    tx.add_idle(8, 1'b1);
    marked_packets(8, 36);
    tx.uncorrectable(15, 1, random_range(0, 3));
    tx.uncorrectable(25, 0, random_range(0, 3));
    start(late_lane == 0 ? skew : 0, late_lane == 1 ? skew : 0);
    $display("lane %0d later by %0d cycles", late_lane, skew);
    wait_pairs(12);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the bad superframes");
    read_counter(MARKER_ALARMS, alarms);
    read_counter(DROPPED, dropped);
    read_counter(LANE0_UNCORRECTABLE, uncorrectable[0]);
    read_counter(LANE1_UNCORRECTABLE, uncorrectable[1]);

    wait_pairs(37 - tx.current_pair(earlier_lane()));
    expect_count(MARKER_ALARMS, alarms, 0, "slot 0 markers after a bad superframe");
    expect_count(DROPPED, dropped, 0, "slot 0 markers after a bad superframe");
    expect_count(LANE0_UNCORRECTABLE, uncorrectable[0], 1, "lane 0 bad superframe");
    expect_count(LANE1_UNCORRECTABLE, uncorrectable[1], 1, "lane 1 bad superframe");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "slot 0 markers after a bad superframe");
    drain();
    expect_packet_counters("slot 0 markers after a bad superframe");
  endtask

  // Lane 0 86 cycles behind lane 1, markers every other pair from pair 4, and an uncorrectable codeword in
  // each of the first marker pairs, alternately in lane 0 and lane 1, so that none of them reports its
  // marker. The lanes pair on the next marker pair and must deliver every pair after it.
  task automatic test_bad_markers(int count);
    int pairing;
    pairing = 4 + 2 * count;
    tx.marker_slot = random_range(1, 127);
    tx.add_idle(4, 1'b0);
    tx.add_idle(2 * count + 1, 1'b1);
    marked_packets(pairing + 2, pairing + 24);
    for (int n = 0; n < count; n++)
      tx.uncorrectable(4 + 2 * n, n % 2, random_range(0, 3));
    start(86, 0);
    wait_pairs(pairing + 22);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after bad marker pairs");
    expect_register(DROPPED, 8'hFF, 8'h00, "after bad marker pairs");
    expect_register(MARKER_ALARMS, 8'hFF, 8'h00, "after bad marker pairs");
    drain();
    expect_packet_counters("after bad marker pairs");
  endtask

  // Lane 1 86 cycles and 74 bits behind lane 0, so that every marker pair ends 87 cycles apart. Lead
  // bits of 7 and 1 set that lag with lane 0's last superframe bits never in the first six bits of a
  // word, and cost the hunts 14 and 2 superframes. After three to five such marker pairs a gap of 1 to
  // 20 cycles in lane 0's valid brings the next marker pair within the window. The lanes must pair there
  // at the latest and deliver every pair after it.
  task automatic test_late_pairing();
    int apart;
    int gap;
    int pairing;
    int skew;
    apart = random_range(3, 5);
    gap = random_range(1, 20);
    // lane 0 locks before pair 20 ends
    pairing = 20 + 2 * apart;
    tx.marker_slot = random_range(1, 127);
    tx.lead_bits(0, 7);
    tx.lead_bits(1, 1);
    tx.add_idle(pairing + 1, 1'b1);
    marked_packets(pairing + 2, pairing + 24);
    start(0, 87);

    for (int pair = 20; pair < pairing; pair += 2) begin
      while (!tx.frame_end_edge[1].exists(pair))
        @(negedge core_clk);
      skew = int'(tx.frame_end_edge[1][pair] - tx.frame_end_edge[0][pair]);
      if (skew != 87)
        fail($sformatf("marker superframes of pair %0d ended %0d cycles apart, expected 87", pair, skew));
    end
    gap_from[0] = edge_count + 2;
    gap_until[0] = gap_from[0] + gap;
    while (!tx.frame_end_edge[1].exists(pairing))
      @(negedge core_clk);
    skew = int'(tx.frame_end_edge[1][pairing] - tx.frame_end_edge[0][pairing]);
    $display("a gap of %0d cycles after %0d marker pairs; the marker superframes of pair %0d ended %0d cycles apart",
             gap, apart, pairing, skew);
    if (skew != 87 - gap)
      fail($sformatf("marker superframes of pair %0d ended %0d cycles apart, expected %0d", pairing, skew,
                     87 - gap));

    wait_pairs(pairing + 22 - tx.current_pair(earlier_lane()));
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after the gap");
    expect_register(DROPPED, 8'hFF, 8'h00, "after the gap");
    expect_register(MARKER_ALARMS, 8'hFF, 8'h00, "after the gap");
    drain();
    expect_packet_counters("after the gap");
  endtask

  // The long stop's traffic: 2038-byte packets back to back with one over every pair boundary, so that a
  // run of dropped pairs loses one packet a pair, and the lanes paired after 14 pairs.
  task automatic paired_long_packets(int late_lane, int skew);
    watchdog_edges = edge_count + 40000;
    tx.marker_slot = 0;
    tx.add_idle(8, 1'b1);
    tx.add_gap(128);
    tx.add_packets(-1, 2038, 2038, 0, 0);
    start(late_lane == 0 ? skew : 0, late_lane == 1 ? skew : 0);
    $display("lane %0d later by %0d cycles", late_lane, skew);
    wait_pairs(14);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the stops");
  endtask

  // lane 1's lag behind lane 0 at the end of the next pair
  task automatic expect_skew(int want, string what);
    int pair;
    int skew;
    pair = tx.current_pair(0) + 1;
    while (!tx.frame_end_edge[1].exists(pair))
      @(negedge core_clk);
    skew = int'(tx.frame_end_edge[1][pair] - tx.frame_end_edge[0][pair]);
    if (skew != want)
      fail($sformatf("%s: superframes of pair %0d ended %0d cycles apart, expected %0d", what, pair, skew, want));
  endtask

  int dropped_before;
  int alarms_before;
  int cuts_before;
  int skipped_before;
  int orphans_before;

  // from here on, open packets and the tails of lost ones may be cut or lost
  task automatic open_drop_window();
    read_counter(DROPPED, dropped_before);
    read_counter(MARKER_ALARMS, alarms_before);
    cuts_before = score.cuts;
    skipped_before = score.skipped;
    orphans_before = score.orphans;
    score.risk_open_packets();
    score.orphans_allowed = 1;
    tx.risk_new_packets = 1;
  endtask

  // The buffers can overflow again for some pairs after the last stop, while the readouts catch up.
  // Marker pairs in slot 0 then follow, with packets between them that must all arrive whole. DROPPED
  // must step by the packets lost, and each run of drops must give one cut packet and one orphan beat.
  task automatic close_drop_window(string what);
    int lost;
    int base;
    wait_pairs(16);
    tx.risk_new_packets = 0;
    base = tx.pairs_built;
    tx.clear_plan();
    marked_packets(base + 1, base + 15);
    wait_pairs(16);
    score.orphans_allowed = 0;
    drain();

    lost = score.skipped - skipped_before;
    $display("%s: %0d pairs lost, %0d cut packets, %0d orphan beats", what, lost, score.cuts - cuts_before,
             score.orphans - orphans_before);
    if (score.cuts == cuts_before || score.orphans - orphans_before != score.cuts - cuts_before)
      fail($sformatf("%s: %0d cut packets and %0d empty error beats, expected one of each for every run of drops",
                     what, score.cuts - cuts_before, score.orphans - orphans_before));
    expect_count(DROPPED, dropped_before, lost, what);
    expect_count(MARKER_ALARMS, alarms_before, 0, what);
    expect_register(STATUS, STATUS_LANES, 8'h0F, what);
  endtask

  // A stop of 200 cycles, past the reserve, drops a superframe in one lane whose partner is kept. 100
  // cycles later a stop of 3,000 cycles drops a run of pairs that starts a pair later in that lane than
  // in the other, so that a kept superframe of that lane stands in front of the other lane's run.
  task automatic test_two_stops(int late_lane);
    paired_long_packets(late_lane, random_range(40, 86));
    open_drop_window();
    stop_output(200);
    wait_cycles(100);
    stop_output(3000);
    close_drop_window("two stops");
  endtask

  // The output takes a beat in 40% of the cycles for 2,000 cycles, below the line rate, so that pairs
  // are dropped here and there, and a stop of 3,000 cycles follows at once. The generator starts again
  // from the run's seed, so that the pattern does not depend on the tests before this one.
  task automatic test_random_ready_stop();
    seed_random(run_seed);
    paired_long_packets(1, 77);
    open_drop_window();
    ready_percent = 40;
    wait_cycles(2000);
    ready_percent = 100;
    stop_output(3000);
    close_drop_window("random tready and a stop");
  endtask

  // Lane 1 77 cycles behind and paired, then lane 0's valid low for 60 cycles, which brings the skew
  // down to 17 cycles, and marker pairs in slot 0 with packets between them. Nothing may be dropped or
  // cut.
  task automatic test_early_lane_gap();
    int base;
    paired_long_packets(1, 77);
    read_counter(DROPPED, dropped_before);
    read_counter(MARKER_ALARMS, alarms_before);
    gap_from[0] = edge_count + 2;
    gap_until[0] = gap_from[0] + 60;
    wait_cycles(62);
    expect_skew(17, "gap in the earlier lane");
    base = tx.pairs_built;
    tx.clear_plan();
    marked_packets(base + 1, base + 15);
    wait_pairs(16);
    drain();
    expect_count(DROPPED, dropped_before, 0, "gap in the earlier lane");
    expect_count(MARKER_ALARMS, alarms_before, 0, "gap in the earlier lane");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "gap in the earlier lane");
    expect_packet_counters("gap in the earlier lane");
  endtask

  // Lane 1 77 cycles behind and paired, then a stop of 3,000 cycles during which lane 0's valid is low
  // for 3 cycles every 150 cycles, twenty times. The skew falls to 17 cycles a few cycles at a time.
  task automatic test_early_lane_gaps_stop();
    paired_long_packets(1, 77);
    open_drop_window();
    fork
      stop_output(3000);
      for (int n = 0; n < 20; n++) begin
        gap_from[0] = edge_count + 2;
        gap_until[0] = gap_from[0] + 3;
        wait_cycles(150);
      end
    join
    expect_skew(17, "gaps in the earlier lane during a stop");
    close_drop_window("gaps in the earlier lane during a stop");
  endtask

  // bursts at the edges of codewords, rows, frames and the interleave
  task automatic test_bursts();
    int first;
    int counts[2];
    logic [43:0] pattern;
    tx.marker_slot = -1;
    gaps_enabled = 1;
    gap_spacing = 40;
    ready_percent = 70;
    bring_up(0, 30, 11, 1000);
    wait_pairs(12);
    read_counter(LANE0_CORRECTED, counts[0]);
    read_counter(LANE1_CORRECTED, counts[1]);

    first = tx.pairs_built + 2;
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 4; c++) begin
        int k;
        k = (c + lane) % 4;
        // first and last bits of a codeword
        case (k)
          0: tx.codeword_burst(first, lane, c, 0, 11, 11'h7FF);
          1: tx.codeword_burst(first, lane, c, CODEWORD_BITS - 11, 11, 11'h401 | 11'(random32()));
          2: tx.codeword_burst(first, lane, c, 0, 1, 11'h001);
          default: tx.codeword_burst(first, lane, c, CODEWORD_BITS - 1, 1, 11'h001);
        endcase
        // across a row, and across the end of the data
        tx.codeword_burst(first + 1, lane, c, 32 * random_range(1, 65) - random_range(1, 10), 11,
                          11'h401 | 11'(random32()));
        tx.codeword_burst(first + 2, lane, c, CODEWORD_DATA - random_range(1, 10), 11, 11'h401 | 11'(random32()));
        // every length
        for (int n = 0; n < 3; n++) begin
          int length;
          length = 1 + (4 * c + n + 3 * lane) % 11;
          tx.codeword_burst(first + 3 + n, lane, c, random_range(0, CODEWORD_BITS - length), length,
                            11'(random32()) | 11'h001 | (11'h001 << (length - 1)));
        end
      end

      // 44 line bits over all four codewords at each offset of the interleave
      for (int n = 0; n < 4; n++) begin
        pattern = {1'b1, 42'(random32()) ^ (42'(random32()) << 20), 1'b1};
        tx.line_burst(first + 6 + n, lane, 4 * random_range(10, 2000) + n, 44, pattern);
      end
      // over a row of 128 bits, over the frame end, from the frame start
      pattern = {1'b1, 42'h2AA_AAAA_AAAA, 1'b1};
      tx.line_burst(first + 10, lane, 128 * random_range(1, 65) - 21, 44, pattern);
      tx.line_burst(first + 11, lane, FRAME_BITS - (lane == 0 ? 22 : 1), 44, pattern);
      tx.line_burst(first + 13, lane, 0, 44, 44'hFFF_FFFF_FFFF);
      tx.line_burst(first + 14, lane, FRAME_BITS - 44, 44, pattern);
      tx.line_burst(first + 15, lane, random_range(0, 8000), 5, 5'h11);

      // one to four uncorrectable codewords in a superframe, the others corrected; a clean
      // superframe between them keeps the lock
      for (int n = 0; n < 4; n++)
        for (int c = 0; c < 4; c++)
          if ((c + n + 2 * lane) % 4 <= n)
            tx.uncorrectable(first + 20 + 2 * n, lane, c);
          else
            tx.codeword_burst(first + 20 + 2 * n, lane, c, random_range(0, CODEWORD_BITS - 11), 11,
                              11'h401 | 11'(random32()));
    end
    wait_pairs(first + 19 - tx.current_pair(earlier_lane()));
    expect_count(LANE0_CORRECTED, counts[0], corrected_between(0, first, first + 16), "lane 0 bursts");
    expect_count(LANE1_CORRECTED, counts[1], corrected_between(1, first, first + 16), "lane 1 bursts");
    expect_register(LANE0_UNCORRECTABLE, 8'hFF, 8'h00, "bursts");
    expect_register(LANE1_UNCORRECTABLE, 8'hFF, 8'h00, "bursts");

    wait_pairs(first + 30 - tx.current_pair(earlier_lane()));
    expect_count(LANE0_CORRECTED, counts[0], corrected_between(0, first, first + 29), "lane 0 beside uncorrectable");
    expect_count(LANE1_CORRECTED, counts[1], corrected_between(1, first, first + 29), "lane 1 beside uncorrectable");
    expect_register(LANE0_UNCORRECTABLE, 8'hFF, 8'd10, "uncorrectable beside corrected");
    expect_register(LANE1_UNCORRECTABLE, 8'hFF, 8'd10, "uncorrectable beside corrected");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "uncorrectable beside corrected");
    drain();
    expect_register(DROPPED, 8'hFF, 8'h00, "bursts");
  endtask

  // uncorrectable codewords taint their frame and the next block; four in a row lose the lock
  task automatic test_uncorrectable();
    int p;
    int q;
    int r;
    int s;
    int uncorrectable[2];
    int losses[2];
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    bring_up(0, 20);
    wait_pairs(12);
    read_counter(LANE0_UNCORRECTABLE, uncorrectable[0]);
    read_counter(LANE1_UNCORRECTABLE, uncorrectable[1]);
    read_counter(LANE0_LOCK_LOSS, losses[0]);
    read_counter(LANE1_LOCK_LOSS, losses[1]);

    // a packet starts on the block after each bad frame, so only the taint can flag it
    p = tx.pairs_built + 3;
    q = p + 3;
    r = q + 3;
    tx.clear_plan();
    tx.add_packets(-1, 11, 1500, 0, 4, p + 1);
    tx.add_idle(0, 1'b0);
    tx.add_packets(-1, 11, 1500, 0, 4, q + 1);
    tx.add_idle(0, 1'b0);
    tx.add_gap(1);
    tx.add_packets(-1, 11, 1500, 0, 4);
    tx.uncorrectable(p, 0, 2);
    tx.uncorrectable(q, 1, 0);
    tx.uncorrectable(q, 1, 3);
    tx.uncorrectable(r, 0, 1);
    tx.uncorrectable(r, 1, 1);
    wait_pairs(r + 4 - tx.current_pair(earlier_lane()));
    expect_count(LANE0_UNCORRECTABLE, uncorrectable[0], 2, "lane 0 taint");
    expect_count(LANE1_UNCORRECTABLE, uncorrectable[1], 3, "lane 1 taint");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "taint");

    // four bad frames in lane 1, then a one-bit slip on the line for the hunt to find
    s = tx.pairs_built + 2;
    score.risk_open_packets();
    tx.clear_plan();
    tx.add_packets(-1, 11, 1500, 0, 4, s + 5, 1'b1);
    tx.add_idle(16, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4);
    for (int n = 0; n < 4; n++)
      tx.uncorrectable(s + n, 1, random_range(0, 3));
    tx.insert_junk(s + 4, 1, 1);
    wait_pairs(s + 24 - tx.current_pair(earlier_lane()));
    expect_count(LANE0_LOCK_LOSS, losses[0], 0, "lane 0 lock");
    expect_count(LANE1_LOCK_LOSS, losses[1], 1, "lane 1 lock");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "relock");
    drain();
  endtask

  // core reset alone in mid-traffic after even and odd numbers of writes, and a one-cycle reset
  task automatic test_core_reset();
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    bring_up(0, 0, 11, 1200, 3);
    wait_pairs(17);

    // no writes yet
    core_reset(20);
    resume_traffic(12, 11, 1200, 3);
    wait_pairs(17);

    // one write
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(CONTROL, 8'h01);
    core_reset(20);
    wait_pairs(8);
    expect_register(STATUS, STATUS_LANES, 8'h09, "core reset after one write");
    write_enables(8'h03, 2'b10);
    resume_traffic(12, 11, 1200, 3);
    wait_pairs(17);

    // four writes
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(CONTROL, 8'h02);
    write_register(CONTROL, 8'h00);
    core_reset(20);
    wait_pairs(8);
    expect_register(STATUS, STATUS_LANES, 8'h08, "core reset after four writes");
    write_enables(8'h03, 2'b11);
    resume_traffic(12, 11, 1200, 3);
    wait_pairs(17);

    // one core cycle of reset is still seen by the ring side
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(CONTROL, 8'h01);
    core_reset(1);
    wait_pairs(8);
    expect_register(STATUS, STATUS_LANES, 8'h09, "one-cycle core reset");
    write_enables(8'h03, 2'b10);
    resume_traffic(12, 11, 1200, 3);
    wait_pairs(17);
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "core resets");
    expect_packet_counters("after the last core reset");
  endtask

  // ring reset alone: defaults return to the registers and the core, and traffic runs on
  task automatic test_ring_reset();
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    bring_up(0, 25);
    wait_pairs(17);

    // no writes: a write sent during the reset is ignored, and traffic is not touched
    ring_reset_low = 6;
    ring_reset_request = 1;
    while (ring_rst_n)
      @(negedge ring_clk);
    ring_send(8'h00, 8'h01, CONTROL, 8'h00, 4, 1'b1);
    ring_send(8'h00, 8'h00, ID, 8'h00);
    ring_send(8'h00, 8'h00, CONTROL, 8'h00);
    ring_send(8'h00, 8'h00, BIST_CONTROL, 8'h00);
    ring_wait();
    wait_pairs(4);
    expect_register(STATUS, STATUS_LANES, 8'h0F, "ring reset with no writes");

    // one write
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(CONTROL, 8'h01);
    mute(1);
    wait_pairs(3);
    ring_reset_low = 3;
    ring_reset_request = 1;
    while (ring_rst_n)
      @(negedge ring_clk);
    ring_send(8'h00, 8'h00, CONTROL, 8'h00);
    ring_wait();
    wait_cycles(300);
    unmute(1);
    resume_traffic(12);
    wait_pairs(17);

    // two writes
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(CONTROL, 8'h02);
    write_register(CONTROL, 8'h00);
    mute(0);
    mute(1);
    wait_pairs(3);
    ring_reset(3);
    ring_send(8'h00, 8'h00, CONTROL, 8'h00);
    ring_wait();
    wait_cycles(300);
    unmute_request[0] = 1;
    unmute_request[1] = 1;
    unmute(0);
    unmute(1);
    resume_traffic(12);
    wait_pairs(17);
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "ring resets");
    expect_register(BIST_CONTROL, 8'hFF, 8'h00, "ring resets");
  endtask

  // status reads during a core reset give the last snapshot before it, with core_ready 0. Each reset
  // falls at another point of the core period and of the snapshot handshake, and is timed so that a
  // frame start ends the quiet time after its release.
  task automatic test_core_reset_snapshot();
    logic [7:0] value;
    logic [7:0] address;
    int packets;
    int low;
    int checked;
    longint asserted;
    longint limit;
    realtime phase;
    watchdog_edges = edge_count + 100000;
    bring_up(0, 0, 11, 400, 3);
    wait_pairs(12);

    for (int round = 0; round < 32; round++) begin

      // steady output and a fresh snapshot
      tx.clear_plan();
      tx.add_idle(1000, 1'b1);
      limit = edge_count + 3000;
      while (score.head < tx.packets.size() && edge_count < limit)
        @(negedge core_clk);
      wait_ring_cycles(24);
      packets = score.packets_ended & 255;
      expect_register(PACKETS, 8'hFF, 8'(packets), $sformatf("reset %0d, before", round));
      expect_register(STATUS, 8'hFF, 8'h0F, $sformatf("reset %0d, before", round));

      // Checked 1 ps after the negedge, when the lane driver has already sent the word for the next edge.
      low = random_range(200, 400);
      phase = core_period * (((round * 7) % 16) + 0.5) / 16.0;
      do begin
        @(negedge core_clk);
        #0.001;
      end while (tx.words_to_frame_start(earlier_lane()) != low + 1 + QUIET_CYCLES);
      #(phase - 0.001);
      core_rst_n = 1'b0;
      reset_low_left = low;
      asserted = ring_edge_count;
      score.risk_open_packets();
      score.core_reset();
      tx.clear_plan();
      tx.add_idle(1000, 1'b1);

      // reads from 12 ring cycles on; a read that the release overtakes is not judged
      wait_ring_cycles(random_range(8, 12));
      checked = 0;
      for (int k = 0; !core_rst_n; k++) begin
        address = (k + round) % 2 == 0 ? PACKETS : STATUS;
        read_register(address, value);
        if (core_rst_n)
          break;
        checked++;
        if (address == PACKETS && value !== 8'(packets))
          fail($sformatf("reset %0d of %0d cycles at %.2f ns: PACKETS reads %0d %0d ring cycles in, expected %0d",
                         round, low, phase, value, ring_edge_count - asserted, packets));
        if (address == STATUS && value !== 8'h07)
          fail($sformatf("reset %0d of %0d cycles at %.2f ns: STATUS reads %02h %0d ring cycles in, expected 07",
                         round, low, phase, value, ring_edge_count - asserted));
      end
      if (checked < 2)
        fail($sformatf("reset %0d of %0d cycles: only %0d reads ended within the reset", round, low, checked));
      while (!core_rst_n)
        @(negedge core_clk);

      // relock, pair and carry packets again
      resume_traffic(12, 11, 400, 3);
      wait_pairs(15);
    end

    drain();
    expect_register(STATUS, 8'hFF, 8'h0F, "after the last core reset");
    expect_packet_counters("after the last core reset");
  endtask

  // From power-up the ring leaves reset first and the core 20 to 200 ring cycles later. No snapshot of the
  // core exists before then, so every status and counter read must give 0 until the core is released.
  // The test needs the power-up state and must come first in its run.
  task automatic test_core_held_after_power_up();
    logic [7:0] addresses[13];
    logic [7:0] address;
    logic [7:0] value;
    int held_cycles;
    int sent;
    int held_reads;
    longint first_cycle;
    realtime released;
    if (ring_edge_one >= 0)
      fail("core_held_after_power_up does not start from power-up");
    held_cycles = random_range(20, 200);
    void'($value$plusargs("held_cycles=%d", held_cycles));
    addresses[0] = STATUS;
    addresses[1] = BIST_FAIL_LO;
    addresses[2] = BIST_FAIL_HI;
    for (int i = 3; i < 13; i++)
      addresses[i] = LANE0_CORRECTED + 8'(i - 3);
    lane_delay = '{0, 0};
    m_axis_tready = 1'b1;
    tx.add_idle(8, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4);

    // ring reset with the first reads already queued, so that they start at the first edge that samples
    wait_ring_cycles(2);
    ring_replies.delete();
    ring_reset_low = 2;
    ring_reset_request = 1;
    for (sent = 0; sent < 2; sent++)
      ring_send(8'h00, 8'h00, addresses[sent], 8'h00);
    while (ring_reset_request || !ring_rst_n)
      @(negedge ring_clk);
    first_cycle = ring_edge_one;

    // the core pin follows the ring's, and the lanes start after the quiet time
    released = -1.0;
    fork
      begin
        wait_ring_cycles(held_cycles);
        start_request = 1;
        @(posedge core_rst_n);
        released = $realtime;
      end
    join_none

    // back-to-back reads until 16 ring cycles after the core release
    while (released < 0.0 || $realtime < released + 16.0 * ring_period) begin
      while (ring_queue.size() < 2) begin
        ring_send(8'h00, 8'h00, addresses[sent % 13], 8'h00);
        sent++;
      end
      @(negedge ring_clk);
    end
    ring_wait();

    // Once the core is out of reset only core_ready may show, and the abort beat may have counted in
    // PACKETS and ERROR_PACKETS. The lanes cannot lock before the last of these reads.
    held_reads = 0;
    foreach (ring_replies[i]) begin
      address = addresses[i % 13];
      value = ring_replies[i].data;
      if (ring_replies[i].at < released) begin
        held_reads++;
        if (value !== 8'h00)
          fail($sformatf("core held %0d ring cycles: register %02h reads %02h after ring edge %0d, expected 00",
                         held_cycles, address, value, ring_replies[i].cycle - first_cycle + 1));
      end else if ((address == STATUS && (value & 8'hF7) !== 8'h00) ||
                   (address inside {PACKETS, ERROR_PACKETS} && value > 8'h01) ||
                   (!(address inside {STATUS, PACKETS, ERROR_PACKETS}) && value !== 8'h00)) begin
        fail($sformatf("core held %0d ring cycles: register %02h reads %02h after ring edge %0d, %0d after the core release",
                       held_cycles, address, value, ring_replies[i].cycle - first_cycle + 1,
                       int'((ring_replies[i].at - released) / ring_period)));
      end
    end
    if (held_reads < 3)
      fail($sformatf("core held %0d ring cycles: only %0d reads ended within the reset", held_cycles, held_reads));
    $display("core held %0d ring cycles after the ring: %0d reads in the reset, %0d after it", held_cycles, held_reads,
             ring_replies.size() - held_reads);

    wait_pairs(17);
    drain();
    expect_register(STATUS, 8'hFF, 8'h0F, "after the core release");
    expect_packet_counters("after the core release");
  endtask

  // the BIST pins are watched from each ring reset on
  bit bist_pins_watched = 0;
  bit bist_pins_seen = 0;
  longint bist_pins_release = 0;

  always @(negedge core_clk)
    if (bist_pins_watched && !bist_pins_seen && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      bist_pins_seen = 1;
      fail($sformatf("bist_done %b bist_fail %b at ring cycle %0d, release at %0d", bist_done, bist_fail,
                     ring_edge_count, bist_pins_release));
    end

  // a finished memory BIST, then a ring reset of one to ten cycles: done, fail and the fail map read 0
  // at the registers and the pins from the reset on
  task automatic test_bist_ring_reset();
    int lows[3];
    logic [7:0] value;
    longint started;
    bring_up(0, 0);
    wait_pairs(12);
    disrupt();
    tx.add_idle(1000, 1'b1);
    mute(0);
    mute(1);
    // one element at a time: the sign-off's simulator build gave 0 for a function call inside the pattern
    lows[0] = 1;
    lows[1] = random_range(2, 9);
    lows[2] = 10;

    foreach (lows[round]) begin
      write_register(BIST_CONTROL, 8'h01);
      started = edge_count;
      while (bist_done !== 1'b1 && edge_count - started < 10816)
        @(negedge ring_clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        fail($sformatf("round %0d: bist_done %b bist_fail %b after %0d cycles", round, bist_done, bist_fail,
                       edge_count - started));
      expect_register(STATUS, 8'hFF, 8'h28, $sformatf("round %0d, BIST done", round));

      // ring reset
      ring_reset_low = lows[round];
      ring_reset_request = 1;
      @(negedge ring_rst_n);
      bist_pins_watched = 1;
      bist_pins_seen = 0;
      bist_pins_release = -1;
      while (!ring_rst_n)
        @(negedge ring_clk);
      bist_pins_release = ring_edge_count;

      // the first read after the release, then reads once snapshots have crossed
      read_register(STATUS, value);
      if ((value & 8'h77) !== 8'h00)
        fail($sformatf("round %0d, ring reset of %0d cycles: first STATUS after the release %02h, expected 00 or 08",
                       round, lows[round], value));
      expect_register(BIST_FAIL_LO, 8'hFF, 8'h00, $sformatf("round %0d, after the ring reset", round));
      expect_register(BIST_FAIL_HI, 8'hFF, 8'h00, $sformatf("round %0d, after the ring reset", round));
      expect_register(BIST_CONTROL, 8'hFF, 8'h00, $sformatf("round %0d, after the ring reset", round));
      while (ring_edge_count < bist_pins_release + 50)
        @(negedge ring_clk);
      expect_register(STATUS, 8'hFF, 8'h08, $sformatf("round %0d, 50 ring cycles after the ring reset", round));
      bist_pins_watched = 0;
    end

    // traffic again after the last round
    wait_cycles(300);
    unmute_request[0] = 1;
    unmute_request[1] = 1;
    unmute(0);
    unmute(1);
    resume_traffic(12);
    wait_pairs(17);
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after the BIST and ring resets");
  endtask

  // every register read and written over the ring while traffic runs
  task automatic test_registers();
    logic [7:0] value;
    logic [7:0] stored[256];
    bring_up(0, 5);
    wait_pairs(12);

    // reads; what the core owns must be steady while nothing fails
    for (int address = 0; address < 24; address++)
      read_register(8'(address), stored[address]);
    foreach (stored[address])
      if (address >= 24)
        stored[address] = 8'h00;
    for (int address = 8; address < 16; address++)
      if (stored[address] !== 8'h00)
        fail($sformatf("register %02h reads %02h with no errors on the line", address, stored[address]));
    if ((stored[STATUS] & 8'h7F) !== 8'h0F)
      fail($sformatf("status reads %02h, expected 0f", stored[STATUS]));
    if (stored[BIST_FAIL_LO] !== 8'h00 || stored[BIST_FAIL_HI] !== 8'h00)
      fail("the BIST fail map is not clear");
    foreach (stored[address])
      if (address >= 24 && address % 37 == 1)
        read_register(8'(address), value);
    read_register(8'hFF, value);

    // writes; read-only and unmapped addresses keep their value
    write_register(CONTROL, 8'hFF);
    write_register(CONTROL, 8'h03);
    write_register(BIST_CONTROL, 8'hFE);
    write_register(BIST_CONTROL, 8'h00);
    for (int address = 0; address < 24; address++)
      if (address != CONTROL && address != BIST_CONTROL) begin
        ring_access(8'h00, 8'h01, 8'(address), 8'(random32()) | 8'h01, value);
        if (volatile_register(8'(address)) && address < PACKETS && value !== stored[address])
          fail($sformatf("write to read-only %02h answered %02h, expected %02h", address, value, stored[address]));
      end
    write_register(8'h80, 8'h5A);
    write_register(8'hFF, 8'hA5);
    for (int address = 0; address < 3; address++)
      read_register(8'(address), value);
    read_register(8'h80, value);

    // frames for other nodes and responses pass through without an access
    foreach (stored[hop])
      if (hop > 0 && hop % 51 == 1)
        ring_access(8'(hop), 8'h01, CONTROL, 8'h00, value);
    ring_access(8'hFF, 8'h01, CONTROL, 8'h00, value);
    ring_access(8'h00, 8'h81, CONTROL, 8'h00, value);
    ring_access(8'h03, 8'h80, ID, 8'h77, value);
    ring_access(8'h00, 8'h7E, CONTROL, 8'h00, value);
    ring_access(8'h00, 8'h7F, CONTROL, 8'h03, value);

    // two frames with no gap between them
    ring_send(8'h00, 8'h00, ID, 8'h00);
    ring_send(8'h02, 8'h01, CONTROL, 8'h00);
    ring_wait();
    ring_send(8'h00, 8'h01, CONTROL, 8'h03);
    ring_send(8'h00, 8'h00, CONTROL, 8'h00);
    ring_wait();

    // frames broken by a gap pass on as received and access nothing
    ring_send(8'h05, 8'h01, CONTROL, 8'h00, 1);
    ring_wait();
    ring_send(8'h00, 8'h01, CONTROL, 8'h00, 2);
    ring_wait();
    ring_send(8'h00, 8'h01, CONTROL, 8'h00, 3);
    ring_wait();
    expect_register(CONTROL, 8'hFF, 8'h03, "broken frames");

    wait_pairs(4);
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "registers");
    for (int address = 8; address < 16; address++)
      expect_register(8'(address), 8'hFF, 8'h00, "error counters");
    expect_packet_counters("registers");
  endtask

  // March test from the ring in mid-traffic, started while the output is held so that located
  // superframes wait in both queues
  task automatic test_bist();
    logic [7:0] value;
    longint started;
    longint took;
    bit seen_done;
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    bring_up(0, 0);
    wait_pairs(12);

    stop_from = edge_count + 2;
    stop_until = stop_from + 160;
    wait_cycles(60);
    disrupt();
    tx.add_idle(1000, 1'b1);
    write_register(BIST_CONTROL, 8'h01);
    started = edge_count;
    wait_cycles(1500);
    expect_register(STATUS, 8'h77, 8'h18, "BIST running");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail rose early");
    mute(0);
    mute(1);

    // the test takes about 10,400 cycles; 4% covers the crossings both ways and the rounding
    seen_done = 0;
    while (bist_done !== 1'b1 && edge_count - started < 10816) begin
      read_register(STATUS, value);
      if (value[5] && !seen_done)
        seen_done = 1;
      else if ((value & 8'h7F) !== 8'h18 && !seen_done)
        fail($sformatf("BIST running: status reads %02h, expected 18", value));
      if (bist_fail !== 1'b0)
        fail("bist_fail rose while the BIST ran");
    end
    while (bist_done !== 1'b1 && edge_count - started < 12000)
      @(negedge ring_clk);
    took = edge_count - started;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done did not rise within %0d cycles", took));
    end else begin
      $display("BIST done after %0d cycles", took);
      if (took < 9984 || took > 10816)
        fail($sformatf("bist_done rose %0d cycles after the start, expected 9984 to 10816", took));
    end
    if (bist_fail !== 1'b0)
      fail("bist_fail is set");
    expect_register(STATUS, 8'h70, 8'h20, "BIST done");
    expect_register(BIST_FAIL_LO, 8'hFF, 8'h00, "BIST fail map");
    expect_register(BIST_FAIL_HI, 8'hFF, 8'h00, "BIST fail map");
    write_register(BIST_CONTROL, 8'h00);
    wait_ring_cycles(20);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail stayed after run was cleared");
    expect_register(STATUS, 8'h70, 8'h00, "BIST cleared");
    wait_cycles(300);
    unmute_request[0] = 1;
    unmute_request[1] = 1;
    unmute(0);
    unmute(1);
    resume_traffic(12);
    wait_pairs(17);
    drain();
    expect_register(STATUS, STATUS_LANES, 8'h0F, "after the BIST");
  endtask

  // scan shift at the tester's 40 ns with the four groups 3 ns apart and random data into every chain,
  // the shift peak for power. The RTL ties each scan_out to its scan_in, so every chain must pass the
  // data on unchanged after one to 400 periods, inverted or not.
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SCAN_STAGGER = 3.0;
  localparam int MAX_CHAIN = 400;
  localparam int SHIFT_PERIODS = 3 * MAX_CHAIN;

  logic [SCAN_CHAINS-1:0] scan_applied [SHIFT_PERIODS];
  logic [SCAN_CHAINS-1:0] scan_observed [SHIFT_PERIODS];

  function automatic int chain_delay(int chain, bit inverted);
    for (int delay = 1; delay <= MAX_CHAIN; delay++) begin
      bit same = 1;
      for (int k = MAX_CHAIN + 1; k < SHIFT_PERIODS && same; k++)
        same = scan_observed[k][chain] === (scan_applied[k - delay][chain] ^ inverted);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  task automatic test_shift_peak();
    int longest;
    shifting = 1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(SCAN_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(SCAN_PERIOD);

    // rising edges at 0, 3, 6 and 9 ns; scan_out sampled and scan_in changed at 30 ns
    for (int k = 0; k < SHIFT_PERIODS; k++) begin
      fork
        begin
          scan_clk0 = 1'b1;
          #(SCAN_STAGGER) scan_clk1 = 1'b1;
          #(SCAN_STAGGER) scan_clk2 = 1'b1;
          #(SCAN_STAGGER) scan_clk3 = 1'b1;
          #(SCAN_PERIOD / 2 - 3 * SCAN_STAGGER) scan_clk0 = 1'b0;
          #(SCAN_STAGGER) scan_clk1 = 1'b0;
          #(SCAN_STAGGER) scan_clk2 = 1'b0;
          #(SCAN_STAGGER) scan_clk3 = 1'b0;
        end
        begin
          #(SCAN_PERIOD * 3 / 4 - 1);
          scan_observed[k] = scan_out;
          #1;
          scan_applied[k] = SCAN_CHAINS'(random32());
          scan_in = scan_applied[k];
        end
      join
      #(SCAN_PERIOD / 4);
    end

    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int delay;
      delay = chain_delay(chain, 0);
      if (delay < 0)
        delay = chain_delay(chain, 1);
      if (delay < 0)
        fail($sformatf("scan chain %0d passes its data on at no delay of 1 to %0d periods", chain, MAX_CHAIN));
      else if (delay > longest)
        longest = delay;
    end
    $display("%0d shift periods, longest chain %0d periods", SHIFT_PERIODS, longest);
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  // five-block packets at 102.4 beats a pair, then minimum-length packets
  task automatic test_short_packets();
    tx.burst_every_codeword = 1;
    tx.marker_slot = -1;
    tx.add_idle(8, 1'b1);
    tx.add_packets(1000, 33, 33, 0, 0);
    tx.add_packets(800, 11, 18, 0, 0);
    tx.add_packets(300, 11, 100, 0, 2);
    start(0, 11);
    wait_pairs(8 + 40);
    drain();
    expect_register(DROPPED, 8'hFF, 8'h00, "short packets");
    expect_register(STATUS, STATUS_LANES, 8'h0F, "short packets");
  endtask

  // markers every other pair in one slot with lane 1 later by 60 cycles, and two marker alarms
  task automatic test_markers();
    int alarms;
    int first;
    int losses;
    int relock;
    int long_packet;
    int cuts;
    tx.burst_every_codeword = 1;
    tx.marker_slot = 0;
    bring_up(0, 60);
    wait_pairs(16);
    read_counter(MARKER_ALARMS, alarms);

    tx.clear_plan();
    tx.add_idle(14, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4);
    first = tx.pairs_built + 4;
    tx.force_marker(first, 3, 9);
    wait_pairs(first + 24 - tx.current_pair(earlier_lane()));

    tx.clear_plan();
    tx.add_idle(14, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4);
    first = tx.pairs_built + 4;
    tx.force_marker(first, 5, -1);
    wait_pairs(first + 24 - tx.current_pair(earlier_lane()));
    expect_count(MARKER_ALARMS, alarms, 2, "marker alarms");

    // an alarm while the output holds the last beats of a long packet, so the short packet in
    // the last blocks of the pair waits at the head of the splice when the cut arrives
    tx.clear_plan();
    tx.add_idle(4, 1'b0);
    tx.add_gap(2);
    long_packet = tx.next_packet_id;
    tx.add_packets(1, 1862, 1862, 17, 17);
    tx.add_packets(1, 11, 11, 0, 0);
    tx.add_idle(8, 1'b1);
    tx.add_packets(-1, 11, 1500, 0, 4);
    while (!(tx.active_valid && tx.active.kind == SEGMENT_IDLE))
      @(negedge core_clk);
    first = int'(tx.idle_end / 256);
    tx.force_marker(first, 120, -1);
    hold_packet = long_packet;
    hold_offset = 32 * ((1862 + 31) / 32 - 3);
    hold_cycles = 30;
    wait_pairs(first + 12 - tx.current_pair(earlier_lane()));
    expect_count(MARKER_ALARMS, alarms, 3, "alarm behind a held output");

    // lane 1 disabled behind a held output: no pair that lane 1 had not finished is delivered,
    // and the relocked lane pairs on the marker in its fifth superframe
    read_counter(LANE1_LOCK_LOSS, losses);
    cuts = score.cuts;
    stop_from = edge_count + 2;
    stop_until = stop_from + 150;
    wait_cycles(80);
    disrupt();
    tx.add_idle(1000, 1'b0);
    mute(1);
    score.barred_from = 256 * longint'(tx.reported_frames[1]);
    write_register(CONTROL, 8'h01);
    write_enables(8'h03, 2'b10);
    relock = tx.reported_frames[1];
    score.barred_until = 256 * longint'(relock + 5);
    tx.clear_plan();
    tx.add_idle(relock + 5 - tx.pairs_built, 1'b0);
    tx.force_marker(relock + 4, 7, 7);
    tx.add_packets(-1, 11, 1500, 0, 4);
    wait_pairs(relock + 16 - tx.current_pair(earlier_lane()));
    if (score.cuts - cuts > 1)
      fail($sformatf("disabling lane 1 cut %0d packets, expected at most 1", score.cuts - cuts));
    expect_count(LANE1_LOCK_LOSS, losses, 1, "lane 1 disabled");
    expect_count(MARKER_ALARMS, alarms, 3, "lane 1 disabled");
    drain();
  endtask

  // directed cases from the reference model, replayed word for word
  function automatic int case_setting(string path, string key);
    int handle;
    string line;
    string name;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      if ($sscanf(line, "%s = %d", name, value) == 2 && name == key) begin
        $fclose(handle);
        return value;
      end
    end
    $fclose(handle);
    return -1;
  endfunction

  task automatic replay_case(string folder, string name);
    string path;
    int cycles;
    int drain_cycles;
    int handle;
    replay_beat_t beat;
    path = {folder, "/", name};
    cycles = case_setting({path, "/info.txt"}, "cycles");
    drain_cycles = case_setting({path, "/info.txt"}, "drain_cycles");
    if (cycles <= 0 || cycles > REPLAY_LINES) begin
      fail({"case ", name, ": no usable info.txt"});
      return;
    end
    foreach (replay_lane0[i])
      replay_lane0[i] = '0;
    foreach (replay_lane1[i])
      replay_lane1[i] = '0;
    $readmemh({path, "/lane0.hex"}, replay_lane0, 0, cycles - 1);
    $readmemh({path, "/lane1.hex"}, replay_lane1, 0, cycles - 1);
    replay_beats.delete();
    handle = $fopen({path, "/expected.hex"}, "r");
    if (handle == 0) begin
      fail({"case ", name, ": no expected.hex"});
      return;
    end
    while ($fscanf(handle, "%h %h %h %h", beat.user, beat.last, beat.keep, beat.data) == 4)
      replay_beats.push_back(beat);
    $fclose(handle);

    replay_cycles = cycles;
    replay_line = 0;
    replay_beat = 0;
    replay_errors = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(10);
    start_request = 1;
    wait_cycles(cycles + (drain_cycles > 0 ? drain_cycles : 400));
    if (replay_beat != replay_beats.size())
      fail($sformatf("case %s: %0d beats, expected %0d", name, replay_beat, replay_beats.size()));
    $display("case %s: %0d cycles, %0d beats, %0d wrong", name, cycles, replay_beat, replay_errors);
  endtask

  task automatic test_cases();
    string folder;
    string names[$];
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    names = '{"lock_packets", "bursts_skew", "uncorrectable", "min_packets", "skew_markers", "hunt_offset",
             "malformed"};
    ring_reset(2);
    replay_active = 1;
    foreach (names[i])
      replay_case(folder, names[i]);
    replay_active = 0;
    score.abort_pending = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "skew_late_lane1": test_skew(1);
      "skew_late_lane0": test_skew(0);
      "bursts": test_bursts();
      "uncorrectable": test_uncorrectable();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "core_reset_snapshot": test_core_reset_snapshot();
      "core_held_after_power_up": test_core_held_after_power_up();
      "bist_ring_reset": test_bist_ring_reset();
      "registers": test_registers();
      "bist": begin
        watchdog_edges = 80000;
        test_bist();
      end
      "short_packets": test_short_packets();
      "markers": test_markers();
      "cases": test_cases();
      "shift_peak": test_shift_peak();
      "stop": test_stop();
      "long_stop_late_lane1": test_long_stop(1);
      "long_stop_late_lane0": test_long_stop(0);
      "slot_zero_marker": test_slot_zero_marker();
      "bad_markers_three": test_bad_markers(3);
      "bad_markers_four": test_bad_markers(4);
      "late_pairing": test_late_pairing();
      "two_stops_late_lane1": test_two_stops(1);
      "two_stops_late_lane0": test_two_stops(0);
      "random_ready_stop": test_random_ready_stop();
      "early_lane_gap": test_early_lane_gap();
      "early_lane_gaps_stop": test_early_lane_gaps_stop();
      "drop_runs_late_lane1": test_drop_runs(1);
      "drop_runs_late_lane0": test_drop_runs(0);
      "unpaired_drops": test_unpaired_drops();
      default: fail({"no test named ", name});
    endcase
  endtask

  // tests named in one run, separated by commas
  function automatic void split_names(string text, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    seed_random(run_seed);
    tx = new();
    score = new(tx);
    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        restart();
      run_test(names[i]);
    end
    conclude();
  end

endmodule
