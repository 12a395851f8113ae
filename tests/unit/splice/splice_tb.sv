`timescale 1ns/1ps

module splice_tb;

  localparam real PERIOD = 7.757;

  typedef struct {
    logic [65:0] block;
    bit          bad;
    bit          cut;
    int          pause;
  } item_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           user;
    int           complete;
    int           first;
  } beat_t;

  typedef byte unsigned bytes_t[$];

  logic             clk;
  logic             rst_n;
  logic [1:0]       pair_valid;
  logic [1:0][65:0] lane0_blk;
  logic [1:0][65:0] lane1_blk;
  logic [1:0]       lane0_bad;
  logic [1:0]       lane1_bad;
  logic             pair_ready;
  logic             cut;
  logic [255:0]     m_axis_tdata;
  logic [31:0]      m_axis_tkeep;
  logic             m_axis_tlast;
  logic             m_axis_tuser;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic             ev_packet;
  logic             ev_error_packet;

  splice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pair_valid      (pair_valid),
    .lane0_blk       (lane0_blk),
    .lane1_blk       (lane1_blk),
    .lane0_bad       (lane0_bad),
    .lane1_bad       (lane1_bad),
    .pair_ready      (pair_ready),
    .cut             (cut),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ev_packet       (ev_packet),
    .ev_error_packet (ev_error_packet)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // settings
  string test_name;
  int    seed;
  int    lag;
  int    ready_percent;
  int    two_pair_percent;
  int    one_pair_percent;
  int    packet_count;
  bit    faults;
  bit    stalls;
  int    stall_left;
  bit    check_latency;

  // stream, expectation and timing
  item_t items[$];
  beat_t expected[$];
  int    arrival[int];
  bit    ready_log[int];
  bit    input_log[int];
  int    cycle;
  int    next_item;
  int    failures;

  // monitor state
  bit           previous_valid;
  bit           previous_ready;
  logic [289:0] previous_beat;
  bit           beat_shown;
  int           beat_appear;
  int           last_transfer;
  int           beats_seen;
  int           lasts_seen;
  int           errors_seen;
  int           events_seen;
  int           error_events_seen;
  int           worst_latency;
  int           worst_slip;
  int           drained_beats;
  int           first_beat_cycle[$];
  int           blocks_taken;
  bit           expect_first_beat;

  // model state
  bit           model_open;
  bit           model_orphan;
  bit           model_bad;
  bit           model_has_data;
  byte unsigned model_bytes[$];
  int           model_block_items[$];
  int           model_first;

  localparam byte unsigned TERM_TYPE[8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (data[i]) begin
      state = state ^ {24'h0, data[i]};
      for (int k = 0; k < 8; k++) begin
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
      end
    end
    return ~state;
  endfunction

  function automatic logic [65:0] make_block(bit control, byte unsigned payload[8]);
    logic [65:0] block;
    block[1:0] = control ? 2'b01 : 2'b10;
    for (int m = 0; m < 8; m++) begin
      block[2 + 8 * m +: 8] = payload[m];
    end
    return block;
  endfunction

  function automatic logic [65:0] control_block(byte unsigned block_type, byte unsigned byte1);
    byte unsigned payload[8];
    payload = '{default: 8'h00};
    payload[0] = block_type;
    payload[1] = byte1;
    return make_block(1'b1, payload);
  endfunction

  function automatic byte unsigned block_byte(logic [65:0] block, int m);
    return block[2 + 8 * m +: 8];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // stream building
  function automatic void push_block(logic [65:0] block, bit bad);
    item_t item;
    item.block = block;
    item.bad = bad;
    item.cut = 1'b0;
    item.pause = 0;
    items.push_back(item);
  endfunction

  function automatic int stream_blocks();
    int count;
    count = 0;
    foreach (items[i]) begin
      if (!items[i].cut && items[i].pause == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void push_fill(bit odd_types);
    int pick;
    byte unsigned payload[8];
    pick = random_range(0, 9);
    if (pick < 6 || !odd_types) begin
      push_block(control_block(8'h1E, 8'h00), 1'b0);
    end else if (pick < 8) begin
      push_block(control_block(8'h4B, 8'h5A), 1'b0);
    end else if (pick < 9) begin
      push_block(control_block(8'h2D, 8'($urandom)), faults && random_range(0, 3) == 0);
    end else begin
      for (int m = 0; m < 8; m++) begin
        payload[m] = 8'($urandom);
      end
      push_block({payload[7], payload[6], payload[5], payload[4], payload[3], payload[2], payload[1], payload[0], 2'b11}, 1'b0);
    end
  endfunction

  // cuts fall between pairs
  function automatic void push_cut();
    item_t item;
    if (stream_blocks() % 2 == 1) begin
      push_block(control_block(8'h1E, 8'h00), 1'b0);
    end
    item.block = '0;
    item.bad = 1'b0;
    item.cut = 1'b1;
    item.pause = 0;
    items.push_back(item);
  endfunction

  // the source sends nothing for a while
  function automatic void push_pause(int cycles);
    item_t item;
    if (stream_blocks() % 2 == 1) begin
      push_block(control_block(8'h1E, 8'h00), 1'b0);
    end
    item.block = '0;
    item.bad = 1'b0;
    item.cut = 1'b0;
    item.pause = cycles;
    items.push_back(item);
  endfunction

  function automatic bytes_t make_frame(int payload_length);
    bytes_t frame;
    logic [31:0] fcs;
    for (int i = 0; i < payload_length; i++) begin
      frame.push_back(8'($urandom));
    end
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) begin
      frame.push_back(fcs[8 * i +: 8]);
    end
    return frame;
  endfunction

  // Fault codes: 0 none, 1 bad block, 2 no terminate, 3 no start, 4 idle inside,
  // 5 other control inside, 6 wrong FCS, 7 start and terminate only, 8 cut inside,
  // 9 second start inside.
  function automatic void push_packet(int payload_length, int fault);
    bytes_t frame;
    logic [65:0] blocks[$];
    byte unsigned payload[8];
    int length;
    int data_blocks;
    int tail;
    int position;
    int place;

    if (fault == 7) begin
      payload_length = random_range(3, 10);
    end
    frame = make_frame(payload_length);
    if (fault == 6) begin
      position = random_range(0, frame.size() - 1);
      frame[position] = frame[position] ^ (8'h01 << random_range(0, 7));
    end
    length = frame.size();
    data_blocks = (length - 7) / 8;
    tail = (length - 7) % 8;

    payload[0] = 8'h78;
    for (int m = 1; m < 8; m++) begin
      payload[m] = frame[m - 1];
    end
    blocks.push_back(make_block(1'b1, payload));
    for (int d = 0; d < data_blocks; d++) begin
      for (int m = 0; m < 8; m++) begin
        payload[m] = frame[7 + 8 * d + m];
      end
      blocks.push_back(make_block(1'b0, payload));
    end
    payload = '{default: 8'h00};
    payload[0] = TERM_TYPE[tail];
    for (int m = 0; m < tail; m++) begin
      payload[m + 1] = frame[7 + 8 * data_blocks + m];
    end
    blocks.push_back(make_block(1'b1, payload));

    place = random_range(1, blocks.size() - 1);
    case (fault)
      2: blocks.pop_back();
      3: blocks.pop_front();
      4: blocks.insert(place, control_block(8'h1E, 8'h00));
      5: blocks.insert(place, control_block(8'h55, 8'($urandom)));
      9: blocks.insert(place, blocks[0]);
      default: ;
    endcase

    position = random_range(0, blocks.size() - 1);
    foreach (blocks[i]) begin
      if (fault == 8 && i == place && stream_blocks() % 2 == 0) begin
        push_cut();
      end
      push_block(blocks[i], fault == 1 && i == position);
    end
  endfunction

  // reference model, block by block in stream order
  function automatic void model_emit(int close_item, bit error);
    bytes_t payload;
    beat_t beat;
    int beats;
    logic [31:0] fcs;

    if (!model_orphan) begin
      for (int i = 0; i + 4 < model_bytes.size(); i++) begin
        payload.push_back(model_bytes[i]);
      end
    end
    beats = (payload.size() + 31) / 32;
    if (beats == 0) begin
      beats = 1;
    end
    for (int b = 0; b < beats; b++) begin
      beat.data = '0;
      beat.keep = '0;
      for (int m = 0; m < 32; m++) begin
        if (32 * b + m < payload.size()) begin
          beat.data[8 * m +: 8] = payload[32 * b + m];
          beat.keep[m] = 1'b1;
        end
      end
      beat.last = b == beats - 1;
      beat.user = beat.last && error;
      beat.complete = beat.last ? close_item : model_block_items[4 * b + 4];
      beat.first = model_first;
      expected.push_back(beat);
    end
    model_open = 1'b0;
  endfunction

  // A terminate must carry zeros after its last packet byte. The splice checks the
  // CRC over the whole block, so other values flag the packet.
  bit model_pad_error;

  function automatic void model_close(int close_item, bit malformed, bit check);
    bytes_t body;
    logic [31:0] fcs;
    bit error;
    int length;

    error = model_bad || model_orphan || malformed;
    if (check && !model_orphan) begin
      length = model_bytes.size();
      for (int i = 0; i + 4 < length; i++) begin
        body.push_back(model_bytes[i]);
      end
      fcs = {model_bytes[length - 1], model_bytes[length - 2], model_bytes[length - 3], model_bytes[length - 4]};
      if (crc32(body) != fcs || !model_has_data || model_pad_error) begin
        error = 1'b1;
      end
    end
    model_emit(close_item, error);
  endfunction

  function automatic void model_item(int index);
    logic [65:0] block;
    byte unsigned block_type;
    bit control;
    bit is_start;
    bit is_term;
    int count;

    if (items[index].pause != 0) begin
      return;
    end
    if (items[index].cut) begin
      if (model_open) begin
        model_close(index, 1'b1, 1'b0);
      end
      return;
    end

    block = items[index].block;
    block_type = block_byte(block, 0);
    control = block[1:0] == 2'b01;
    is_start = control && block_type == 8'h78;
    is_term = 1'b0;
    count = 0;
    for (int n = 0; n < 8; n++) begin
      if (control && block_type == TERM_TYPE[n]) begin
        is_term = 1'b1;
        count = n;
      end
    end

    if (block[1:0] == 2'b10) begin
      if (!model_open) begin
        model_open = 1'b1;
        model_orphan = 1'b1;
        model_bad = 1'b0;
        model_first = index;
      end
      model_bad = model_bad | items[index].bad;
      if (!model_orphan) begin
        for (int m = 0; m < 8; m++) begin
          model_bytes.push_back(block_byte(block, m));
        end
        model_has_data = 1'b1;
        model_block_items.push_back(index);
      end
    end else if (is_start) begin
      if (model_open) begin
        model_close(index, 1'b1, 1'b0);
      end
      model_open = 1'b1;
      model_orphan = 1'b0;
      model_first = index;
      model_bad = items[index].bad;
      model_has_data = 1'b0;
      model_bytes.delete();
      model_block_items.delete();
      model_block_items.push_back(index);
      for (int m = 1; m < 8; m++) begin
        model_bytes.push_back(block_byte(block, m));
      end
    end else if (is_term) begin
      if (!model_open) begin
        model_open = 1'b1;
        model_orphan = 1'b1;
        model_bad = 1'b0;
        model_first = index;
      end
      model_bad = model_bad | items[index].bad;
      model_pad_error = 1'b0;
      for (int m = count + 1; m < 8; m++) begin
        if (block_byte(block, m) != 8'h00) begin
          model_pad_error = 1'b1;
        end
      end
      if (!model_orphan) begin
        for (int m = 1; m <= count; m++) begin
          model_bytes.push_back(block_byte(block, m));
        end
        model_block_items.push_back(index);
      end
      model_close(index, 1'b0, 1'b1);
    end else if (model_open) begin
      model_close(index, 1'b1, 1'b0);
    end
  endfunction

  function automatic void model_reset();
    beat_t abort;
    model_open = 1'b0;
    model_orphan = 1'b0;
    model_bad = 1'b0;
    model_has_data = 1'b0;
    model_pad_error = 1'b0;
    model_bytes.delete();
    model_block_items.delete();
    expected.delete();
    abort.data = '0;
    abort.keep = '0;
    abort.last = 1'b1;
    abort.user = 1'b1;
    abort.complete = -1;
    abort.first = -1;
    expected.push_back(abort);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("%0t splice_tb: ERROR %s", $time, message);
    if (failures >= 10) begin
      $fatal(1, "splice_tb: too many errors");
    end
  endfunction

  // source: up to two pairs a cycle, only LAG cycles after pair_ready allowed it
  task automatic drive_cycle();
    int wanted;
    int taken;
    int pick;
    bit allowed;

    @(negedge clk);
    cycle++;
    ready_log[cycle] = pair_ready;
    allowed = cycle > lag && ready_log.exists(cycle - lag) && ready_log[cycle - lag];
    pick = random_range(0, 99);
    wanted = 0;
    if (allowed) begin
      if (pick < two_pair_percent) begin
        wanted = 2;
      end else if (pick < two_pair_percent + one_pair_percent) begin
        wanted = 1;
      end
    end

    if (next_item < items.size() && items[next_item].pause != 0) begin
      items[next_item].pause--;
      if (items[next_item].pause == 0) begin
        next_item++;
      end
      wanted = 0;
    end

    taken = 0;
    while (taken < wanted && next_item + 2 * taken + 1 < items.size() && items[next_item + 2 * taken].pause == 0 && items[next_item + 2 * taken + 1].pause == 0 && !items[next_item + 2 * taken].cut && !items[next_item + 2 * taken + 1].cut) begin
      taken++;
    end

    pair_valid = taken == 2 ? 2'b11 : (taken == 1 ? 2'b01 : 2'b00);
    lane0_blk = {$urandom, $urandom, $urandom};
    lane1_blk = {$urandom, $urandom, $urandom};
    lane0_bad = 2'($urandom);
    lane1_bad = 2'($urandom);
    for (int i = 0; i < taken; i++) begin
      lane0_blk[i] = items[next_item + 2 * i].block;
      lane0_bad[i] = items[next_item + 2 * i].bad;
      lane1_blk[i] = items[next_item + 2 * i + 1].block;
      lane1_bad[i] = items[next_item + 2 * i + 1].bad;
      arrival[next_item + 2 * i] = cycle;
      arrival[next_item + 2 * i + 1] = cycle;
    end
    next_item += 2 * taken;
    blocks_taken += 2 * taken;

    // a cut goes with the pairs before it, or alone in a later cycle
    cut = 1'b0;
    if (next_item < items.size() && items[next_item].cut && (taken == 0 || random_range(0, 1) == 0)) begin
      cut = 1'b1;
      arrival[next_item] = cycle;
      next_item++;
    end

    input_log[cycle] = pair_valid != 2'b00 || cut;

    // long sink stalls fill the queue and hold pair_ready low
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (stalls && random_range(0, 99) < 4) begin
      stall_left = random_range(3, 24);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_range(0, 99) < ready_percent;
    end
  endtask

  // A packet finds the splice drained when it starts after eight quiet cycles with
  // only fill ahead of it in its cycle. Packet ends ahead of it could take a
  // second pass on its entry.
  function automatic bit drained(int item);
    logic [65:0] block;
    if (item < 0 || !arrival.exists(item)) begin
      return 1'b0;
    end
    for (int c = arrival[item] - 8; c < arrival[item]; c++) begin
      if (c < 1 || input_log[c]) begin
        return 1'b0;
      end
    end
    for (int i = item - 1; i >= 0 && arrival.exists(i) && arrival[i] == arrival[item]; i--) begin
      block = items[i].block;
      if (block[1:0] == 2'b10 || (block[1:0] == 2'b01 && (block_byte(block, 0) == 8'h78 || is_term_type(block_byte(block, 0))))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_term_type(byte unsigned block_type);
    foreach (TERM_TYPE[n]) begin
      if (block_type == TERM_TYPE[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // monitor: compare, hold rules, latency
  always @(posedge clk) begin
    beat_t beat;
    logic [289:0] now_beat;
    int limit;
    int latency;

    now_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (rst_n) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, pair_ready, ev_packet, ev_error_packet})) begin
        fail("control output unknown");
      end
      if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
        fail("tdata unknown in a valid beat");
      end
      if (ev_packet) begin
        events_seen++;
      end
      if (ev_error_packet) begin
        error_events_seen++;
      end
      if (previous_valid && !previous_ready) begin
        if (!m_axis_tvalid) begin
          fail("tvalid fell before tready");
        end else if (now_beat != previous_beat) begin
          fail("beat changed while held");
        end
      end
      if (m_axis_tvalid && !beat_shown) begin
        beat_shown = 1'b1;
        beat_appear = cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats_seen++;
        if (m_axis_tlast) begin
          lasts_seen++;
        end
        if (m_axis_tlast && m_axis_tuser) begin
          errors_seen++;
        end
        if (expect_first_beat) begin
          first_beat_cycle.push_back(cycle);
          packet_beats.push_back(0);
        end
        packet_beats[packet_beats.size() - 1]++;
        expect_first_beat = m_axis_tlast;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat keep %h last %0d user %0d", m_axis_tkeep, m_axis_tlast, m_axis_tuser));
        end else begin
          beat = expected.pop_front();
          if (m_axis_tdata !== beat.data || m_axis_tkeep !== beat.keep || m_axis_tlast !== beat.last || m_axis_tuser !== beat.user) begin
            fail($sformatf("beat %0d: got keep %h last %0d user %0d data %h, expected keep %h last %0d user %0d data %h", beats_seen, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tdata, beat.keep, beat.last, beat.user, beat.data));
          end
          if (check_latency && beat.complete >= 0) begin
            latency = beat_appear - arrival[beat.complete];
            limit = arrival[beat.complete] + 3;
            if (last_transfer + 1 > limit) begin
              limit = last_transfer + 1;
            end
            if (drained(beat.first)) begin
              drained_beats++;
              if (beat_appear > limit) begin
                fail($sformatf("beat %0d shown in cycle %0d, %0d cycles after its last input, limit cycle %0d", beats_seen, beat_appear, latency, limit));
              end
              if (latency > worst_latency && beat_appear - last_transfer > 1) begin
                worst_latency = latency;
              end
            end else if (beat_appear - limit > worst_slip) begin
              worst_slip = beat_appear - limit;
            end
          end
        end
        last_transfer = cycle;
        beat_shown = 1'b0;
      end
    end else begin
      beat_shown = 1'b0;
      expect_first_beat = 1'b1;
    end
    previous_valid = rst_n && m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_beat = now_beat;
  end

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    pair_valid = 2'b00;
    cut = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      ready_log[cycle] = 1'b0;
    end
    rst_n = 1'b1;
  endtask

  // run the stream and model it, then drain
  task automatic run_stream(int limit_cycles);
    int model_index;
    int idle;
    model_index = next_item;
    while (model_index < items.size()) begin
      model_item(model_index);
      model_index++;
    end
    idle = 0;
    while (next_item < items.size() || expected.size() != 0 || idle < 30) begin
      drive_cycle();
      if (next_item >= items.size() && expected.size() == 0) begin
        idle++;
      end
      if (cycle > limit_cycles) begin
        fail($sformatf("watchdog: %0d beats still expected, item %0d of %0d", expected.size(), next_item, items.size()));
        break;
      end
    end
  endtask

  function automatic void build_random(int count, int shortest, int longest, int gap);
    int fault;
    for (int p = 0; p < count; p++) begin
      repeat (random_range(0, gap)) begin
        push_fill(1'b1);
      end
      fault = 0;
      if (faults && random_range(0, 3) == 0) begin
        fault = random_range(1, 9);
      end
      push_packet(random_range(shortest, longest), fault);
      if (faults && random_range(0, 20) == 0) begin
        push_cut();
        if (random_range(0, 3) == 0) begin
          push_cut();
        end
      end
      if (faults && random_range(0, 25) == 0) begin
        push_block(control_block(TERM_TYPE[random_range(0, 7)], 8'($urandom)), 1'b0);
      end
    end
    push_block(control_block(8'h1E, 8'h00), 1'b0);
    if (stream_blocks() % 2 == 1) begin
      push_fill(1'b0);
    end
  endfunction

  // any block kind in any slot, to reach every pairing of packet ends in one entry
  function automatic void build_chaos(int count);
    byte unsigned payload[8];
    int pick;
    for (int i = 0; i < count; i++) begin
      for (int m = 0; m < 8; m++) begin
        payload[m] = 8'($urandom);
      end
      pick = random_range(0, 99);
      if (pick < 45) begin
        push_block(make_block(1'b0, payload), random_range(0, 30) == 0);
      end else if (pick < 62) begin
        payload[0] = 8'h78;
        push_block(make_block(1'b1, payload), random_range(0, 30) == 0);
      end else if (pick < 82) begin
        push_block(control_block(TERM_TYPE[random_range(0, 7)], 8'h00), random_range(0, 30) == 0);
      end else begin
        push_fill(1'b1);
      end
      if (random_range(0, 40) == 0) begin
        push_cut();
      end
    end
    push_block(control_block(8'h1E, 8'h00), 1'b0);
    if (stream_blocks() % 2 == 1) begin
      push_fill(1'b0);
    end
  endfunction

  function automatic void check_counts();
    if (events_seen != lasts_seen) begin
      fail($sformatf("ev_packet pulsed %0d times for %0d last beats", events_seen, lasts_seen));
    end
    if (error_events_seen != errors_seen) begin
      fail($sformatf("ev_error_packet pulsed %0d times for %0d flagged beats", error_events_seen, errors_seen));
    end
  endfunction

  int packet_beats[$];

  // beats of the packets from first to last - 1, counting the abort beat as packet 0
  function automatic int beats_between(int first, int last);
    int count;
    count = 0;
    for (int p = first; p < last; p++) begin
      count += packet_beats[p];
    end
    return count;
  endfunction

  function automatic real rate(int count, int cycles);
    return real'(count) / real'(cycles);
  endfunction

  initial begin
    int start;
    int span;
    int middle;
    real measured;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clean";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lag=%d", lag)) begin
      lag = 3;
    end
    void'($urandom(seed));

    ready_percent = 70;
    two_pair_percent = 60;
    one_pair_percent = 25;
    packet_count = 300;
    faults = 1'b0;
    stalls = 1'b1;
    stall_left = 0;
    check_latency = 1'b0;
    failures = 0;
    cycle = 0;
    next_item = 0;
    worst_latency = 0;
    worst_slip = 0;
    drained_beats = 0;
    last_transfer = -10;
    expect_first_beat = 1'b1;

    rst_n = 1'b0;
    pair_valid = 2'b00;
    cut = 1'b0;
    lane0_blk = '0;
    lane1_blk = '0;
    lane0_bad = '0;
    lane1_bad = '0;
    m_axis_tready = 1'b0;
    model_reset();
    repeat (3) begin
      @(negedge clk);
      cycle++;
      ready_log[cycle] = 1'b0;
    end
    rst_n = 1'b1;

    case (test_name)
      "clean": begin
        build_random(packet_count, 11, 200, 3);
        run_stream(60000);
      end
      "errors": begin
        faults = 1'b1;
        build_random(packet_count, 11, 120, 3);
        run_stream(60000);
      end
      "chaos": begin
        faults = 1'b1;
        build_chaos(6000);
        run_stream(60000);
      end
      "minimum": begin
        stalls = 1'b0;
        // three- and four-block packets back to back, then the shortest malformed ones
        ready_percent = 100;
        two_pair_percent = 100;
        one_pair_percent = 0;
        for (int p = 0; p < 200; p++) begin
          push_packet(random_range(11, 18), 0);
        end
        for (int p = 0; p < 100; p++) begin
          push_packet(random_range(19, 26), 0);
        end
        for (int p = 0; p < 50; p++) begin
          push_packet(11, random_range(0, 1) * 7);
        end
        if (stream_blocks() % 2 == 1) begin
          push_fill(1'b0);
        end
        start = cycle;
        run_stream(20000);
        measured = rate(blocks_taken, last_transfer - start);
        $display("splice_tb: minimum packets: %0d blocks in %0d cycles, %0.3f blocks per cycle (line rate 2.424)", blocks_taken, last_transfer - start, measured);
        if (measured < 256.0 / 105.6) begin
          fail("short packets fall behind the line rate");
        end
      end
      "sustained": begin
        stalls = 1'b0;
        // five-block packets of 33 bytes, source never idle, sink never stalls
        ready_percent = 100;
        two_pair_percent = 100;
        one_pair_percent = 0;
        for (int p = 0; p < 400; p++) begin
          push_packet(33, 0);
        end
        run_stream(20000);
        middle = 100;
        span = first_beat_cycle[middle + 200] - first_beat_cycle[middle];
        measured = rate(2 * 200, span);
        $display("splice_tb: sustained five-block packets: 400 beats in %0d cycles, %0.4f beats per cycle (needed 0.9697)", span, measured);
        if (measured < 102.4 / 105.6) begin
          fail("sustained rate below 102.4 beats per 105.6 cycles");
        end
      end
      "long": begin
        stalls = 1'b0;
        // long packets back to back: one beat a cycle once the queue is primed
        ready_percent = 100;
        two_pair_percent = 100;
        one_pair_percent = 0;
        for (int p = 0; p < 40; p++) begin
          push_packet(random_range(1000, 1500), 0);
        end
        if (stream_blocks() % 2 == 1) begin
          push_fill(1'b0);
        end
        run_stream(20000);
        span = first_beat_cycle[35] - first_beat_cycle[5];
        measured = rate(beats_between(5, 35), span);
        $display("splice_tb: long packets: %0.4f beats per cycle", measured);
        if (measured < 0.99) begin
          fail("long packets do not reach one beat a cycle");
        end
      end
      "latency": begin
        stalls = 1'b0;
        // sparse packets, so every beat finds the output free
        ready_percent = 100;
        check_latency = 1'b1;
        faults = 1'b1;
        for (int p = 0; p < 60; p++) begin
          push_pause(10);
          build_random(4, 11, 140, 4);
        end
        run_stream(60000);
        $display("splice_tb: worst latency with the output free: %0d cycles over %0d beats of packets that found the splice drained", worst_latency, drained_beats);
        $display("splice_tb: most cycles lost behind earlier input: %0d", worst_slip);
        if (worst_latency != 3) begin
          fail($sformatf("worst latency %0d, expected exactly 3", worst_latency));
        end
      end
      "reset": begin
        // reset in mid-traffic, then a cut and traffic from the first cycle after it
        faults = 1'b1;
        build_random(60, 11, 120, 2);
        model_index_reset: begin
          int stop_item;
          stop_item = items.size() / 2;
          for (int i = 0; i < items.size(); i++) begin
            model_item(i);
          end
          while (next_item < stop_item) begin
            drive_cycle();
          end
          apply_reset(2);
        end
        events_seen = 0;
        error_events_seen = 0;
        lasts_seen = 0;
        errors_seen = 0;
        items.delete();
        arrival.delete();
        next_item = 0;
        model_reset();
        push_cut();
        build_random(60, 11, 120, 2);
        run_stream(cycle + 30000);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    check_counts();
    if (failures == 0) begin
      $display("splice_tb: PASS test=%s seed=%0d lag=%0d beats=%0d packets=%0d flagged=%0d cycles=%0d", test_name, seed, lag, beats_seen, lasts_seen, errors_seen, cycle);
      $finish;
    end else begin
      $fatal(1, "splice_tb: FAIL test=%s with %0d errors", test_name, failures);
    end
  end

endmodule
