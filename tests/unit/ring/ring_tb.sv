`timescale 1ns/1ps

module ring_tb;
  import demmin_pkg::*;

  localparam int NODES = 3;
  localparam int SETTLE_CYCLES = 40;

  typedef struct packed {
    logic [1:0]  locked;
    logic        paired;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_fail;
    logic [15:0] bist_fail_map;
  } core_state_t;

  typedef struct packed {
    logic [1:0][2:0] corrected;
    logic [1:0][2:0] uncorrectable;
    logic [1:0]      lock_loss;
    logic            dropped;
    logic            marker_alarm;
    logic            packet;
    logic            error_packet;
  } events_t;

  // gap is the number of idle cycles before the byte
  typedef struct {
    int         gap;
    logic [7:0] data;
  } ring_byte_t;

  typedef ring_byte_t ring_stream_t[$];

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  always #25.0 ring_clk = ~ring_clk;
  always #3.8785 core_clk = ~core_clk;

  logic [7:0] host_data = 8'd0;
  logic       host_valid = 1'b0;

  logic [NODES-1:0][7:0] in_data;
  logic [NODES-1:0]      in_valid;
  logic [NODES-1:0][7:0] out_data;
  logic [NODES-1:0]      out_valid;

  core_state_t core_state [NODES];
  events_t     events [NODES];
  config_t     core_config [NODES];
  logic        loaded [NODES];
  logic        bist_done_pin [NODES];
  logic        bist_fail_pin [NODES];

  int errors = 0;

  // nodes in a chain
  for (genvar k = 0; k < NODES; k++) begin : g_node
    assign in_data[k] = (k == 0) ? host_data : out_data[k == 0 ? 0 : k - 1];
    assign in_valid[k] = (k == 0) ? host_valid : out_valid[k == 0 ? 0 : k - 1];

    ring_stack u_stack (
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .in_data       (in_data[k]),
      .in_valid      (in_valid[k]),
      .out_data      (out_data[k]),
      .out_valid     (out_valid[k]),
      .locked        (core_state[k].locked),
      .paired        (core_state[k].paired),
      .bist_busy     (core_state[k].bist_busy),
      .bist_done     (core_state[k].bist_done),
      .bist_fail     (core_state[k].bist_fail),
      .bist_fail_map (core_state[k].bist_fail_map),
      .corrected     (events[k].corrected),
      .uncorrectable (events[k].uncorrectable),
      .lock_loss     (events[k].lock_loss),
      .dropped       (events[k].dropped),
      .marker_alarm  (events[k].marker_alarm),
      .packet        (events[k].packet),
      .error_packet  (events[k].error_packet),
      .core_config   (core_config[k]),
      .loaded        (loaded[k]),
      .bist_done_pin (bist_done_pin[k]),
      .bist_fail_pin (bist_fail_pin[k])
    );
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // reference model of the register files
  logic [1:0] model_enable [NODES];
  logic       model_run [NODES];
  logic       model_ready [NODES];
  logic [7:0] model_count [NODES][COUNTERS];

  function automatic void model_reset_ring();
    for (int k = 0; k < NODES; k++) begin
      model_enable[k] = 2'b11;
      model_run[k] = 1'b0;
      model_ready[k] = 1'b1;
    end
  endfunction

  function automatic void model_reset_core();
    for (int k = 0; k < NODES; k++)
      for (int i = 0; i < COUNTERS; i++)
        model_count[k][i] = 8'd0;
  endfunction

  // BIST results read as cleared while run is 0, whatever the core holds
  function automatic core_state_t model_shown(int node);
    core_state_t s;
    s = core_state[node];
    if (!model_run[node]) begin
      s.bist_done = 1'b0;
      s.bist_fail = 1'b0;
      s.bist_fail_map = 16'd0;
    end
    return s;
  endfunction

  function automatic logic [7:0] model_read(int node, logic [7:0] address);
    core_state_t s;
    s = model_shown(node);
    case (address)
      8'h00:   return 8'hD7;
      8'h01:   return {6'd0, model_enable[node]};
      8'h02:   return {7'd0, model_run[node]};
      8'h03:   return {1'b0, s.bist_fail, s.bist_done, s.bist_busy, model_ready[node], s.paired, s.locked};
      8'h04:   return s.bist_fail_map[7:0];
      8'h05:   return s.bist_fail_map[15:8];
      default: begin
        if (address >= 8'h08 && address <= 8'h11)
          return model_count[node][address - 8'h08];
        return 8'd0;
      end
    endcase
  endfunction

  function automatic void model_write(int node, logic [7:0] address, logic [7:0] data);
    if (address == 8'h01)
      model_enable[node] = data[1:0];
    if (address == 8'h02)
      model_run[node] = data[0];
  endfunction

  // the next count bytes follow byte i without a gap
  function automatic bit follows(ring_stream_t stream, int i, int count);
    for (int j = i + 1; j <= i + count; j++)
      if (j >= stream.size() || stream[j].gap != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // one node's treatment of a byte stream
  function automatic ring_stream_t model_node(int node, ring_stream_t stream);
    ring_stream_t result;
    int position = 0;
    logic hop_zero = 1'b0;
    logic target = 1'b0;
    logic write = 1'b0;
    logic [7:0] address = 8'd0;
    result = stream;
    for (int i = 0; i < stream.size(); i++) begin
      if (i == 0 || stream[i].gap != 0 || position == 3)
        position = 0;
      else
        position = position + 1;
      case (position)
        0: begin
          hop_zero = stream[i].data == 8'd0;
          if (follows(stream, i, 2) && !stream[i + 1].data[7] && !hop_zero)
            result[i].data = stream[i].data - 8'd1;
        end
        1: begin
          target = hop_zero && !stream[i].data[7];
          write = stream[i].data[0];
          if (target && follows(stream, i, 2))
            result[i].data = stream[i].data | 8'h80;
        end
        2: address = stream[i].data;
        default: begin
          if (target) begin
            if (write)
              model_write(node, address, stream[i].data);
            result[i].data = model_read(node, address);
          end
        end
      endcase
    end
    return result;
  endfunction

  function automatic ring_stream_t model_chain(ring_stream_t stream);
    ring_stream_t result;
    result = stream;
    for (int k = 0; k < NODES; k++)
      result = model_node(k, result);
    return result;
  endfunction

  // host side of the ring
  logic [7:0] received [$];
  int         ring_count = 0;

  always @(negedge ring_clk)
    if (out_valid[NODES - 1])
      received.push_back(out_data[NODES - 1]);

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_count <= 0;
    else if (ring_count < 3)
      ring_count <= ring_count + 1;

  // every node forwards each accepted byte exactly two cycles after it samples it
  logic [NODES-1:0] valid_history [3];
  logic             active_history [3];
  logic             forward_check = 1'b1;

  initial
    for (int i = 0; i < 3; i++) begin
      valid_history[i] = '0;
      active_history[i] = 1'b0;
    end

  always @(negedge ring_clk) begin
    logic active;
    active = ring_rst_n && ring_count >= 3;
    for (int k = 0; k < NODES; k++) begin
      logic expected;
      expected = ring_rst_n && valid_history[2][k] && active_history[1] && active_history[0] && active;
      if (forward_check && out_valid[k] !== expected)
        fail($sformatf("node %0d out_valid %b, expected %b", k, out_valid[k], expected));
    end
    valid_history[2] = valid_history[1];
    valid_history[1] = valid_history[0];
    valid_history[0] = in_valid;
    active_history[1] = active_history[0];
    active_history[0] = active;
  end

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic drive_stream(ring_stream_t stream);
    foreach (stream[i]) begin
      repeat (stream[i].gap) begin
        @(negedge ring_clk);
        host_valid = 1'b0;
      end
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = stream[i].data;
    end
    @(negedge ring_clk);
    host_valid = 1'b0;
  endtask

  task automatic run_stream(ring_stream_t stream, string label);
    ring_stream_t expected;
    int timeout;
    received.delete();
    expected = model_chain(stream);
    drive_stream(stream);
    timeout = 0;
    while (received.size() < stream.size() && timeout < 4 * NODES + 10) begin
      @(negedge ring_clk);
      timeout++;
    end
    ring_cycles(2);
    if (received.size() != stream.size())
      fail($sformatf("%s: %0d bytes returned, %0d sent", label, received.size(), stream.size()));
    foreach (expected[i])
      if (i < received.size() && received[i] !== expected[i].data)
        fail($sformatf("%s: byte %0d is %h, expected %h", label, i, received[i], expected[i].data));
  endtask

  function automatic void add_frame(ref ring_stream_t stream, input logic [7:0] hop, input logic [7:0] command,
                                    input logic [7:0] address, input logic [7:0] data, input int gap);
    stream.push_back('{gap: gap, data: hop});
    stream.push_back('{gap: 0, data: command});
    stream.push_back('{gap: 0, data: address});
    stream.push_back('{gap: 0, data: data});
  endfunction

  task automatic ring_write(int node, logic [7:0] address, logic [7:0] data);
    ring_stream_t stream;
    add_frame(stream, 8'(node), 8'h01, address, data, 1);
    run_stream(stream, $sformatf("write node %0d address %h", node, address));
  endtask

  task automatic ring_read(int node, logic [7:0] address);
    ring_stream_t stream;
    add_frame(stream, 8'(node), 8'h00, address, 8'h00, 1);
    run_stream(stream, $sformatf("read node %0d address %h", node, address));
  endtask

  task automatic settle();
    ring_cycles(SETTLE_CYCLES);
  endtask

  task automatic reset_all();
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_cycles(4);
    #7;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    model_reset_ring();
    model_reset_core();
    settle();
  endtask

  task automatic check_config(string label);
    for (int k = 0; k < NODES; k++) begin
      config_t expected;
      expected.lane_enable = model_enable[k];
      expected.bist_run = model_run[k];
      if (core_config[k] !== expected || loaded[k] !== 1'b1)
        fail($sformatf("%s: node %0d core copy %b loaded %b, ring holds %b", label, k, core_config[k], loaded[k],
                       expected));
      ring_read(k, 8'h01);
      ring_read(k, 8'h02);
      ring_read(k, 8'h03);
    end
  endtask

  // core side stimulus
  function automatic void clear_events();
    for (int k = 0; k < NODES; k++)
      events[k] = '0;
  endfunction

  function automatic void set_core_state(int node, logic [15:0] seed);
    core_state[node].locked = seed[1:0];
    core_state[node].paired = seed[2];
    core_state[node].bist_busy = seed[3];
    core_state[node].bist_done = seed[4];
    core_state[node].bist_fail = seed[5];
    core_state[node].bist_fail_map = seed ^ 16'h5A3C;
  endfunction

  // each node counts (37 node + 11 counter + 5) events, and the first counter of each node 256 more
  task automatic send_events();
    int amount [NODES][COUNTERS];
    int remaining [NODES][COUNTERS];
    int busy;
    for (int k = 0; k < NODES; k++)
      for (int i = 0; i < COUNTERS; i++)
        remaining[k][i] = 37 * k + 11 * i + 5 + (i == 0 ? 256 : 0);
    busy = 1;
    while (busy != 0) begin
      @(negedge core_clk);
      busy = 0;
      for (int k = 0; k < NODES; k++) begin
        events_t e;
        for (int i = 0; i < COUNTERS; i++) begin
          // the codeword counters also take counts of four
          if (i < 4 && remaining[k][i] >= 4)
            amount[k][i] = 4;
          else
            amount[k][i] = (remaining[k][i] > 0) ? 1 : 0;
          remaining[k][i] -= amount[k][i];
          busy += remaining[k][i];
          model_count[k][i] = model_count[k][i] + 8'(amount[k][i]);
        end
        e.corrected[0] = 3'(amount[k][0]);
        e.corrected[1] = 3'(amount[k][1]);
        e.uncorrectable[0] = 3'(amount[k][2]);
        e.uncorrectable[1] = 3'(amount[k][3]);
        e.lock_loss[0] = amount[k][4][0];
        e.lock_loss[1] = amount[k][5][0];
        e.dropped = amount[k][6][0];
        e.marker_alarm = amount[k][7][0];
        e.packet = amount[k][8][0];
        e.error_packet = amount[k][9][0];
        events[k] = e;
      end
    end
    @(negedge core_clk);
    clear_events();
  endtask

  // tests
  task automatic test_forward();
    ring_stream_t stream;
    reset_all();

    for (int k = 0; k < NODES; k++)
      add_frame(stream, 8'(k), 8'h00, 8'h00, 8'h00, 1);
    add_frame(stream, 8'd3, 8'h00, 8'h00, 8'h11, 0);
    add_frame(stream, 8'd7, 8'h01, 8'h01, 8'h22, 0);
    add_frame(stream, 8'd255, 8'h5A, 8'h00, 8'h33, 0);
    add_frame(stream, 8'd0, 8'h80, 8'h00, 8'h44, 0);
    add_frame(stream, 8'd2, 8'h81, 8'h01, 8'h00, 0);
    add_frame(stream, 8'd1, 8'h7E, 8'h00, 8'h55, 0);
    add_frame(stream, 8'd2, 8'h7F, 8'h01, 8'h02, 2);
    add_frame(stream, 8'd0, 8'h41, 8'h01, 8'h01, 0);
    run_stream(stream, "hops and responses");

    // frames cut by a gap
    stream.delete();
    stream.push_back('{gap: 1, data: 8'd1});
    stream.push_back('{gap: 1, data: 8'd2});
    stream.push_back('{gap: 0, data: 8'h01});
    stream.push_back('{gap: 0, data: 8'h01});
    stream.push_back('{gap: 3, data: 8'h00});
    stream.push_back('{gap: 0, data: 8'h01});
    add_frame(stream, 8'd1, 8'h01, 8'h01, 8'h00, 0);
    stream.push_back('{gap: 0, data: 8'd0});
    stream.push_back('{gap: 0, data: 8'h01});
    stream.push_back('{gap: 0, data: 8'h02});
    stream.push_back('{gap: 2, data: 8'h01});
    add_frame(stream, 8'd1, 8'h00, 8'h01, 8'h00, 0);
    add_frame(stream, 8'd0, 8'h00, 8'h02, 8'h00, 0);
    run_stream(stream, "cut frames");

    // random frames and gaps
    for (int round = 0; round < 20; round++) begin
      logic [7:0] addresses [6] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h0B, 8'h20};
      stream.delete();
      for (int f = 0; f < 10; f++) begin
        logic [7:0] command;
        int gap;
        command = 8'($urandom_range(0, 255));
        if ($urandom_range(0, 3) != 0)
          command[7] = 1'b0;
        gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3) : 0;
        add_frame(stream, 8'($urandom_range(0, 5)), command, addresses[$urandom_range(0, 5)],
                  8'($urandom_range(0, 255)), gap);
        if ($urandom_range(0, 9) == 0)
          stream[stream.size() - 1 - $urandom_range(0, 2)].gap = 1;
      end
      run_stream(stream, $sformatf("random round %0d", round));
    end

    // ring reset in mid-traffic, then normal frames again
    stream.delete();
    for (int f = 0; f < 12; f++)
      add_frame(stream, 8'(f % 4), 8'h00, 8'h00, 8'h00, 0);
    fork
      drive_stream(stream);
      begin
        ring_cycles(17);
        #11;
        ring_rst_n = 1'b0;
        ring_cycles(3);
        #5;
        ring_rst_n = 1'b1;
      end
    join
    model_reset_ring();
    ring_cycles(3 * NODES + 3);
    for (int k = 0; k < NODES; k++)
      if (out_valid[k] !== 1'b0)
        fail($sformatf("node %0d still sends after a ring reset", k));
    settle();
    for (int k = 0; k < NODES; k++)
      ring_read(k, 8'h00);
  endtask

  task automatic set_run();
    for (int k = 0; k < NODES; k++)
      ring_write(k, 8'h02, 8'h01);
    settle();
  endtask

  task automatic test_registers();
    reset_all();
    set_run();
    for (int k = 0; k < NODES; k++)
      set_core_state(k, 16'(16'h1234 * (k + 1) + 16'h00A5 * k));
    send_events();
    settle();

    for (int k = 0; k < NODES; k++) begin
      if (bist_done_pin[k] !== model_shown(k).bist_done || bist_fail_pin[k] !== model_shown(k).bist_fail)
        fail($sformatf("node %0d BIST pins %b %b", k, bist_done_pin[k], bist_fail_pin[k]));
      for (int a = 0; a < 256; a++)
        ring_read(k, 8'(a));
    end

    // writes everywhere on the middle node, read-only and unmapped addresses included
    for (int a = 0; a < 256; a++) begin
      ring_write(1, 8'(a), 8'(a >> 2) ^ 8'h96);
      if (a == 1 || a == 2)
        settle();
      ring_read(1, 8'(a));
      ring_read(1, 8'h01);
      ring_read(1, 8'h02);
    end
    for (int value = 0; value < 4; value++) begin
      ring_write(1, 8'h01, 8'(value));
      ring_write(1, 8'h02, 8'(value));
      settle();
      ring_read(1, 8'h01);
      ring_read(1, 8'h02);
      ring_read(1, 8'h03);
    end
    check_config("after register writes");
  endtask

  task automatic program_writes(int node, bit even);
    if (even) begin
      ring_write(node, 8'h01, 8'h00);
      ring_write(node, 8'h01, 8'h02);
      ring_write(node, 8'h02, 8'h01);
      ring_write(node, 8'h02, 8'h01);
    end
    else begin
      ring_write(node, 8'h01, 8'h00);
      ring_write(node, 8'h01, 8'h03);
      ring_write(node, 8'h01, 8'h01);
      ring_write(node, 8'h02, 8'h01);
    end
  endtask

  task automatic test_config();
    for (int kind = 0; kind < 2; kind++)
      for (int parity = 0; parity < 2; parity++) begin
        string label;
        label = $sformatf("%s reset after %s writes", kind == 0 ? "ring" : "core", parity == 0 ? "even" : "odd");
        reset_all();
        check_config({label, ", defaults"});
        for (int k = 0; k < NODES; k++)
          program_writes(k, parity == 0);
        settle();
        check_config({label, ", programmed"});

        if (kind == 0) begin
          @(posedge ring_clk);
          #13;
          ring_rst_n = 1'b0;
          ring_cycles(3);
          for (int k = 0; k < NODES; k++)
            if (loaded[k] !== 1'b1)
              fail($sformatf("%s: node %0d core lost its copy during a ring reset", label, k));
          #7;
          ring_rst_n = 1'b1;
          model_reset_ring();
        end
        else begin
          @(posedge ring_clk);
          #9;
          core_rst_n = 1'b0;
          repeat (5)
            @(posedge core_clk);
          for (int k = 0; k < NODES; k++)
            if (core_config[k] !== '0 || loaded[k] !== 1'b0)
              fail($sformatf("%s: node %0d core copy %b loaded %b in reset", label, k, core_config[k], loaded[k]));
          #2;
          core_rst_n = 1'b1;
          model_reset_core();
        end
        settle();
        check_config({label, ", after the reset"});

        // ring reset while a word equal to the default is crossing
        if (kind == 0)
          for (int delay = 4; delay < 9; delay++) begin
            ring_stream_t stream;
            ring_write(0, 8'h01, 8'h00);
            settle();
            add_frame(stream, 8'd0, 8'h01, 8'h01, 8'h03, 1);
            fork
              drive_stream(stream);
              begin
                ring_cycles(delay);
                #1;
                ring_rst_n = 1'b0;
                ring_cycles(2);
                #3;
                ring_rst_n = 1'b1;
              end
            join
            model_reset_ring();
            settle();
            check_config($sformatf("%s, ring reset %0d cycles into a write", label, delay));
          end

        // core reset while a word is crossing
        if (kind == 1)
          for (int delay = 7; delay < 12; delay++) begin
            fork
              ring_write(1, 8'h01, 8'(delay));
              begin
                ring_cycles(delay);
                #10;
                core_rst_n = 1'b0;
                repeat (2)
                  @(posedge core_clk);
                #1;
                core_rst_n = 1'b1;
              end
            join
            model_reset_core();
            settle();
            check_config($sformatf("%s, core reset %0d cycles after a write", label, delay));
          end
      end
  endtask

  task automatic test_short_core_reset();
    reset_all();
    for (int k = 0; k < NODES; k++) begin
      ring_write(k, 8'h01, 8'(k));
      ring_write(k, 8'h02, 8'h01);
    end
    settle();
    check_config("short core reset, programmed");
    for (int phase = 0; phase < 10; phase++) begin
      @(posedge ring_clk);
      #(phase * 5 + 1);
      core_rst_n = 1'b0;
      #7.757;
      core_rst_n = 1'b1;
      #1;
      for (int k = 0; k < NODES; k++)
        if (loaded[k] !== 1'b0)
          fail($sformatf("short core reset at phase %0d: node %0d loaded not cleared", phase, k));
      model_reset_core();
      settle();
      check_config($sformatf("short core reset at phase %0d", phase));
    end
  endtask

  // snapshots must be whole and fresh
  int snapshot_updates [NODES];

  for (genvar k = 0; k < NODES; k++) begin : g_snapshot
    status_t previous;
    always @(negedge ring_clk) begin
      status_t s;
      s = g_node[k].u_stack.ring_status;
      if (s !== previous)
        snapshot_updates[k]++;
      previous = s;
      if (ring_rst_n && ring_count >= 3 && (s.bist_done || s.bist_fail || s.bist_fail_map != 16'd0)) begin
        logic [15:0] seed;
        seed = s.bist_fail_map ^ 16'h5A3C;
        if (s.locked !== seed[1:0] || s.paired !== seed[2] || s.bist_busy !== seed[3] ||
            s.bist_done !== seed[4] || s.bist_fail !== seed[5])
          fail($sformatf("node %0d snapshot mixes two core states", k));
      end
    end
  end

  task automatic test_status();
    int updates [NODES];
    reset_all();
    set_run();
    for (int k = 0; k < NODES; k++) begin
      set_core_state(k, 16'd0);
      updates[k] = snapshot_updates[k];
    end
    for (int t = 0; t < 2000; t++) begin
      @(negedge core_clk);
      for (int k = 0; k < NODES; k++)
        set_core_state(k, 16'(t * (k + 3)));
    end
    for (int k = 0; k < NODES; k++)
      if (snapshot_updates[k] - updates[k] < 30)
        fail($sformatf("node %0d took only %0d snapshots in 2000 core cycles", k, snapshot_updates[k] - updates[k]));
    ring_cycles(12);
    for (int k = 0; k < NODES; k++) begin
      if (bist_done_pin[k] !== model_shown(k).bist_done || bist_fail_pin[k] !== model_shown(k).bist_fail)
        fail($sformatf("node %0d BIST pins %b %b", k, bist_done_pin[k], bist_fail_pin[k]));
      for (int a = 3; a < 6; a++)
        ring_read(k, 8'(a));
    end

    // counters follow the core and clear with its reset
    send_events();
    settle();
    for (int k = 0; k < NODES; k++)
      for (int a = 8'h08; a <= 8'h11; a++)
        ring_read(k, 8'(a));
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (3)
      @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    model_reset_core();
    settle();
    for (int k = 0; k < NODES; k++)
      for (int a = 8'h08; a <= 8'h11; a++)
        ring_read(k, 8'(a));
  endtask

  task automatic test_first_cycle();
    ring_stream_t stream;
    ring_stream_t expected;
    config_t wanted;

    // ring side: the byte at edge 2 is ignored and the frame from edge 3 is served
    reset_all();
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #49;
    ring_rst_n = 1'b1;
    model_reset_ring();
    received.delete();
    @(posedge ring_clk);
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = 8'h00;
    add_frame(stream, 8'd0, 8'h01, 8'h01, 8'h01, 0);
    expected = model_chain(stream);
    foreach (stream[i]) begin
      @(negedge ring_clk);
      host_data = stream[i].data;
    end
    @(negedge ring_clk);
    host_valid = 1'b0;
    ring_cycles(3 * NODES + 4);
    if (received.size() != 4)
      fail($sformatf("first ring cycle: %0d bytes returned, 4 expected", received.size()));
    foreach (expected[i])
      if (i < received.size() && received[i] !== expected[i].data)
        fail($sformatf("first ring cycle: byte %0d is %h, expected %h", i, received[i], expected[i].data));
    settle();
    check_config("first ring cycle");

    // core side: the word resent during the reset is taken at edge 3, and so is the first event
    ring_write(0, 8'h01, 8'h02);
    ring_write(0, 8'h02, 8'h01);
    settle();
    core_rst_n = 1'b0;
    ring_cycles(10);
    model_reset_core();
    wanted.lane_enable = 2'b10;
    wanted.bist_run = 1'b1;
    @(posedge core_clk);
    #(7.757 - 1.0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    events[0].packet = 1'b1;
    if (core_config[0] !== '0)
      fail("first core cycle: configuration taken before edge 3");
    @(posedge core_clk);
    @(negedge core_clk);
    if (core_config[0] !== '0)
      fail("first core cycle: configuration taken before edge 3");
    @(posedge core_clk);
    @(negedge core_clk);
    events[0].packet = 1'b0;
    if (core_config[0] !== wanted || loaded[0] !== 1'b1)
      fail($sformatf("first core cycle: core copy %b loaded %b after edge 3", core_config[0], loaded[0]));
    model_count[0][8] = 8'd1;
    settle();
    ring_read(0, 8'h10);
    check_config("first core cycle");
  endtask

  // status during a core reset
  logic    snapshot_check = 1'b0;
  status_t snapshot_expected [NODES];
  status_t status_copy [NODES];

  for (genvar k = 0; k < NODES; k++) begin : g_held
    assign status_copy[k] = g_node[k].u_stack.ring_status;

    always @(negedge ring_clk)
      if (snapshot_check && status_copy[k] !== snapshot_expected[k])
        fail($sformatf("node %0d status copy %h during a core reset, %h before it", k, status_copy[k],
                       snapshot_expected[k]));
  end

  function automatic status_t model_status(int node);
    status_t s;
    core_state_t state;
    state = model_shown(node);
    for (int i = 0; i < COUNTERS; i++)
      s.counters[i] = model_count[node][i];
    s.bist_fail_map = state.bist_fail_map;
    s.bist_fail = state.bist_fail;
    s.bist_done = state.bist_done;
    s.bist_busy = state.bist_busy;
    s.paired = state.paired;
    s.locked = state.locked;
    return s;
  endfunction

  task automatic count_packets(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < NODES; k++) begin
        events[k].packet = 1'b1;
        model_count[k][8] = model_count[k][8] + 8'd1;
      end
    end
    @(negedge core_clk);
    clear_events();
  endtask

  // reads during the reset return the last snapshot before it, whatever the phase of the assertion
  task automatic test_core_reset_status();
    reset_all();
    set_run();
    for (int round = 0; round < 32; round++) begin
      int length;
      for (int k = 0; k < NODES; k++)
        set_core_state(k, 16'(16'h0137 * (round + 1) + 16'h0011 * k));
      count_packets(64);
      settle();
      for (int k = 0; k < NODES; k++) begin
        snapshot_expected[k] = model_status(k);
        if (status_copy[k] !== snapshot_expected[k])
          fail($sformatf("core reset round %0d: node %0d status copy %h before the reset, expected %h", round, k,
                         status_copy[k], snapshot_expected[k]));
      end

      @(posedge ring_clk);
      #(round * 1.5625 + 0.1);
      snapshot_check = 1'b1;
      core_rst_n = 1'b0;
      length = 200 + 6 * round;
      fork
        repeat (length)
          @(posedge core_clk);
        begin
          ring_stream_t stream;
          ring_cycles(12 + round % 8);
          for (int k = 0; k < NODES; k++) begin
            model_ready[k] = 1'b0;
            add_frame(stream, 8'(k), 8'h00, 8'h10, 8'h00, k == 0 ? 1 : 0);
            add_frame(stream, 8'(k), 8'h00, 8'h03, 8'h00, 0);
            add_frame(stream, 8'(k), 8'h00, 8'h04, 8'h00, 0);
          end
          run_stream(stream, $sformatf("core reset round %0d, reads in the reset", round));
        end
      join
      snapshot_check = 1'b0;
      #1;
      core_rst_n = 1'b1;
      model_reset_core();
      for (int k = 0; k < NODES; k++)
        model_ready[k] = 1'b1;
      settle();
      for (int k = 0; k < NODES; k++) begin
        ring_read(k, 8'h10);
        ring_read(k, 8'h03);
      end
    end
  endtask

  // BIST results held in the core read as cleared from a ring reset on
  logic bist_check = 1'b0;

  for (genvar k = 0; k < NODES; k++) begin : g_bist
    always @(negedge ring_clk)
      if (bist_check && (bist_done_pin[k] !== 1'b0 || bist_fail_pin[k] !== 1'b0 || status_copy[k].bist_fail_map !== 16'd0))
        fail($sformatf("node %0d BIST results %b %b %h after a ring reset", k, bist_done_pin[k], bist_fail_pin[k],
                       status_copy[k].bist_fail_map));
  end

  // as in the core, results clear once the core's copy of run is 0, and a new run sets busy
  logic run_follow = 1'b0;
  logic run_fell [NODES];

  for (genvar k = 0; k < NODES; k++) begin : g_follow
    always @(negedge core_clk)
      if (!run_follow) begin
        run_fell[k] = 1'b0;
      end
      else if (!core_config[k].bist_run) begin
        run_fell[k] = 1'b1;
        core_state[k].bist_done = 1'b0;
        core_state[k].bist_fail = 1'b0;
        core_state[k].bist_fail_map = 16'd0;
      end
      else if (run_fell[k]) begin
        core_state[k].bist_busy = 1'b1;
      end
  end

  task automatic test_bist_ring_reset();
    for (int round = 0; round < 20; round++) begin
      bit run_again;
      int length;
      run_again = round % 2 == 1;
      length = 1 + round / 2;
      reset_all();
      set_run();
      for (int k = 0; k < NODES; k++)
        set_core_state(k, 16'(16'h0030 + 16'h0100 * k));
      settle();
      for (int k = 0; k < NODES; k++) begin
        if (bist_done_pin[k] !== 1'b1 || bist_fail_pin[k] !== 1'b1)
          fail($sformatf("ring reset round %0d: node %0d BIST pins %b %b before the reset", round, k,
                         bist_done_pin[k], bist_fail_pin[k]));
        for (int a = 3; a < 6; a++)
          ring_read(k, 8'(a));
      end

      @(posedge ring_clk);
      #(round * 2.5 + 0.3);
      bist_check = 1'b1;
      ring_rst_n = 1'b0;
      ring_cycles(length);
      #(round * 1.7 + 0.2);
      ring_rst_n = 1'b1;
      model_reset_ring();
      run_follow = 1'b1;

      // run written again in the first frame after the reset: the core sees it fall and rise
      if (run_again) begin
        ring_cycles(2);
        set_run();
      end
      ring_cycles(80);
      bist_check = 1'b0;
      run_follow = 1'b0;
      for (int k = 0; k < NODES; k++)
        for (int a = 3; a < 6; a++)
          ring_read(k, 8'(a));

      // the new run ends and its results show
      if (run_again) begin
        for (int k = 0; k < NODES; k++) begin
          if (core_state[k].bist_busy !== 1'b1)
            fail($sformatf("ring reset round %0d: node %0d started no new run", round, k));
          set_core_state(k, 16'(16'h0010 + 16'h0100 * k));
        end
        settle();
        for (int k = 0; k < NODES; k++) begin
          if (bist_done_pin[k] !== 1'b1 || bist_fail_pin[k] !== 1'b0)
            fail($sformatf("ring reset round %0d: node %0d BIST pins %b %b after the new run", round, k,
                           bist_done_pin[k], bist_fail_pin[k]));
          for (int a = 3; a < 6; a++)
            ring_read(k, 8'(a));
        end
      end
      check_config($sformatf("ring reset round %0d", round));
    end
  endtask

  // From power-up the ring leaves reset first and the core about 170 ring cycles later. Every node's
  // status and counters are read meanwhile and must give 0, since no snapshot of the core exists yet.
  // The case needs a random start, because a copy taken from snapshot registers at zero reads 0 anyway.
  status_t power_up_hold [NODES];

  for (genvar k = 0; k < NODES; k++) begin : g_power_up
    assign power_up_hold[k] = g_node[k].u_stack.u_status_sync.hold;
  end

  task automatic test_core_held_after_power_up();
    ring_stream_t stream;
    int filled;
    ring_cycles(4);
    #7;
    ring_rst_n = 1'b1;
    model_reset_ring();
    for (int k = 0; k < NODES; k++)
      model_ready[k] = 1'b0;
    filled = 0;
    for (int k = 0; k < NODES; k++)
      if (power_up_hold[k] !== '0)
        filled++;
    if (filled == 0)
      fail("every snapshot register starts at zero, so the case needs a random start");

    // the first byte is sampled at edge 3
    ring_cycles(1);
    for (int k = 0; k < NODES; k++) begin
      add_frame(stream, 8'(k), 8'h00, 8'h03, 8'h00, k == 0 ? 1 : 0);
      add_frame(stream, 8'(k), 8'h00, 8'h04, 8'h00, 0);
      add_frame(stream, 8'(k), 8'h00, 8'h05, 8'h00, 0);
      for (int a = 8'h08; a <= 8'h11; a++)
        add_frame(stream, 8'(k), 8'h00, 8'(a), 8'h00, 0);
    end
    run_stream(stream, "core held after power-up");

    core_rst_n = 1'b1;
    for (int k = 0; k < NODES; k++)
      model_ready[k] = 1'b1;
    settle();
    for (int k = 0; k < NODES; k++) begin
      ring_read(k, 8'h03);
      ring_read(k, 8'h10);
    end
    check_config("core released after the ring");
  endtask

  string test_name;

  initial begin
    clear_events();
    for (int k = 0; k < NODES; k++)
      set_core_state(k, 16'd0);
    model_reset_ring();
    model_reset_core();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    #1;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // needs the power-up state, so it runs by name only
    if (test_name == "core_held_after_power_up")
      test_core_held_after_power_up();
    if (test_name == "forward" || test_name == "all")
      test_forward();
    if (test_name == "registers" || test_name == "all")
      test_registers();
    if (test_name == "config" || test_name == "all")
      test_config();
    if (test_name == "short_core_reset" || test_name == "all")
      test_short_core_reset();
    if (test_name == "status" || test_name == "all")
      test_status();
    if (test_name == "first_cycle" || test_name == "all")
      test_first_cycle();
    if (test_name == "core_reset_status" || test_name == "all")
      test_core_reset_status();
    if (test_name == "bist_ring_reset" || test_name == "all")
      test_bist_ring_reset();

    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
