package bench_pkg;

  import line_pkg::*;

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
    repeat (4)
      void'(random32());
  endfunction

  // xorshift64*, so that every simulator sees the same traffic
  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  class Packet;
    int id;
    bytes_t bytes;
    int length;
    longint first_block;
    longint last_block;
    bit at_risk;
    int marks[$];
    int mark_pairs[$];
    longint first_beat_edge;

    function new(int id, int length);
      logic [31:0] check;
      this.id = id;
      this.length = length;
      for (int i = 0; i < length; i++)
        bytes.push_back(byte_t'(random32()));
      check = fcs(bytes, length);
      for (int i = 0; i < 4; i++)
        bytes.push_back(check[8*i +: 8]);
      first_block = -1;
      last_block = -1;
      first_beat_edge = -1;
    endfunction
  endclass

  typedef enum int {SEGMENT_IDLE, SEGMENT_GAP, SEGMENT_PACKETS} segment_kind_t;

  typedef struct {
    segment_kind_t kind;
    int count;
    int min_length;
    int max_length;
    int min_gap;
    int max_gap;
    bit markers;
    int until_pair;
    bit at_risk;
  } segment_t;

  typedef enum int {CODEWORD_BURST, LINE_BURST, UNCORRECTABLE} error_kind_t;

  typedef struct {
    int pair;
    int lane;
    error_kind_t kind;
    int codeword;
    int position;
    int length;
    logic [43:0] pattern;
  } error_event_t;

  typedef struct {
    int pair;
    int slot0;
    int slot1;
  } forced_marker_t;

  class Transmitter;

    // traffic
    segment_t plan[$];
    segment_t active;
    bit active_valid;
    int active_left;
    longint idle_end;
    Packet open_packet;
    int open_offset;
    int gap_left;
    Packet packets[$];
    int next_packet_id;
    longint blocks_made;
    int last_marker_pair;
    int marker_slot;
    forced_marker_t forced_markers[$];
    bit risk_new_packets;

    // line
    logic [63:0] history[2];
    frame_t frames[2][4];
    int pairs_built;
    bit burst_every_codeword;
    error_event_t events[$];
    int junk_bits[2][int];
    bit bad_block[longint];
    int corrected_codewords[2][int];

    // lane words
    logic [255:0] buffer[2];
    int fill[2];
    int frame_index[2];
    int frame_offset[2];
    int junk_left[2];
    longint position[2];
    longint frame_start[2][int];
    longint frame_end_edge[2][int];
    int reported_frames[2];

    function new();
      build_tables();
      active_valid = 0;
      open_packet = null;
      open_offset = 0;
      gap_left = 0;
      next_packet_id = 0;
      blocks_made = 0;
      last_marker_pair = -100;
      marker_slot = 0;
      risk_new_packets = 0;
      pairs_built = 0;
      burst_every_codeword = 0;
      for (int lane = 0; lane < 2; lane++) begin
        history[lane] = '0;
        buffer[lane] = '0;
        fill[lane] = 0;
        frame_index[lane] = 0;
        frame_offset[lane] = 0;
        junk_left[lane] = 0;
        position[lane] = 0;
        reported_frames[lane] = 0;
        frame_start[lane][0] = 0;
      end
    endfunction

    // plan

    // idle to the end of the pair in progress, then whole idle pairs
    function void add_idle(int pairs, bit markers);
      segment_t segment;
      segment = '{SEGMENT_IDLE, pairs, 0, 0, 0, 0, markers, -1, 1'b0};
      plan.push_back(segment);
    endfunction

    function void add_gap(int blocks);
      segment_t segment;
      segment = '{SEGMENT_GAP, blocks, 0, 0, 0, 0, 1'b0, -1, 1'b0};
      plan.push_back(segment);
    endfunction

    // count < 0 runs on; until_pair >= 0 starts no packet that could run past the pair before it
    function void add_packets(int count, int min_length, int max_length, int min_gap, int max_gap,
                              int until_pair = -1, bit at_risk = 0);
      segment_t segment;
      segment = '{SEGMENT_PACKETS, count, min_length, max_length, min_gap, max_gap, 1'b0, until_pair, at_risk};
      plan.push_back(segment);
    endfunction

    // drop what is planned but not yet built, and end an open packet segment
    function void clear_plan();
      plan.delete();
      active_valid = 0;
      gap_left = 0;
    endfunction

    function void force_marker(int pair, int slot0, int slot1);
      forced_markers.push_back('{pair, slot0, slot1});
    endfunction

    // blocks

    function block_t packet_block(longint index);
      Packet packet;
      block_t block;
      int left;
      int last;
      packet = open_packet;
      if (open_offset == 0) begin
        block = control_block(START_TYPE, packet.bytes[0], packet.bytes[1], packet.bytes[2], packet.bytes[3],
                              packet.bytes[4], packet.bytes[5], packet.bytes[6]);
        packet.first_block = index;
        last = 6;
        open_offset = 7;
      end else begin
        left = packet.bytes.size() - open_offset;
        if (left >= 8) begin
          block = data_block(packet.bytes[open_offset], packet.bytes[open_offset+1], packet.bytes[open_offset+2],
                             packet.bytes[open_offset+3], packet.bytes[open_offset+4], packet.bytes[open_offset+5],
                             packet.bytes[open_offset+6], packet.bytes[open_offset+7]);
          last = open_offset + 7;
          open_offset += 8;
        end else begin
          byte_t tail[7];
          for (int i = 0; i < 7; i++)
            tail[i] = i < left ? packet.bytes[open_offset+i] : 8'h00;
          block = control_block(terminate_type(left), tail[0], tail[1], tail[2], tail[3], tail[4], tail[5], tail[6]);
          last = -1;
          packet.last_block = index;
          open_packet = null;
        end
      end

      // lane 0 block 0 of a pair that carries packet bytes is a latency sample
      if (index % 256 == 0 && last >= 0) begin
        if (last >= packet.length)
          last = packet.length - 1;
        packet.marks.push_back(last / 32);
        packet.mark_pairs.push_back(int'(index / 256));
      end
      return block;
    endfunction

    function block_t next_block(output bit marker_ok);
      longint index;
      int length;
      marker_ok = 1;
      index = blocks_made;
      blocks_made++;
      if (open_packet != null) begin
        marker_ok = 0;
        return packet_block(index);
      end
      if (gap_left > 0) begin
        gap_left--;
        marker_ok = 0;
        return idle_block();
      end
      forever begin
        if (!active_valid) begin
          if (plan.size() == 0) begin
            marker_ok = 0;
            return idle_block();
          end
          active = plan.pop_front();
          active_valid = 1;
          active_left = active.count;
          if (active.kind == SEGMENT_IDLE)
            idle_end = (index % 256 == 0 ? index : (index / 256 + 1) * 256) + 256 * longint'(active.count);
          if (active.kind == SEGMENT_GAP)
            idle_end = index + active.count;
        end
        if (active.kind == SEGMENT_GAP) begin
          if (index < idle_end) begin
            marker_ok = 0;
            return idle_block();
          end
          active_valid = 0;
        end else if (active.kind == SEGMENT_IDLE) begin
          if (index < idle_end) begin
            marker_ok = active.markers;
            return idle_block();
          end
          active_valid = 0;
        end else begin
          if (active_left == 0 || (active.until_pair >= 0 &&
              index + 4 + (active.max_length + 4) / 8 + active.max_gap >= 256 * longint'(active.until_pair))) begin
            active_valid = 0;
          end else begin
            if (active_left > 0)
              active_left--;
            length = random_range(active.min_length, active.max_length);
            open_packet = new(next_packet_id, length);
            open_packet.at_risk = active.at_risk || risk_new_packets;
            next_packet_id++;
            open_offset = 0;
            packets.push_back(open_packet);
            gap_left = random_range(active.min_gap, active.max_gap);
            marker_ok = 0;
            return packet_block(index);
          end
        end
      end
    endfunction

    // frames

    function void build_pair();
      block_t blocks[256];
      int pair;
      int slot0;
      int slot1;
      bit allowed;
      pair = pairs_built;
      allowed = 1;
      for (int i = 0; i < 256; i++) begin
        bit marker_ok;
        blocks[i] = next_block(marker_ok);
        allowed &= marker_ok;
      end

      slot0 = -1;
      slot1 = -1;
      if (allowed && pair - last_marker_pair >= 2) begin
        slot0 = marker_slot >= 0 ? marker_slot : random_range(0, 127);
        slot1 = slot0;
      end
      foreach (forced_markers[i])
        if (forced_markers[i].pair == pair) begin
          slot0 = forced_markers[i].slot0;
          slot1 = forced_markers[i].slot1;
        end
      if (slot0 >= 0 && blocks[2*slot0] == idle_block())
        blocks[2*slot0] = marker_block();
      if (slot1 >= 0 && blocks[2*slot1+1] == idle_block())
        blocks[2*slot1+1] = marker_block();
      if (slot0 >= 0 || slot1 >= 0) begin
        last_marker_pair = pair;
      end

      for (int lane = 0; lane < 2; lane++)
        build_frame(pair, lane, blocks);
      pairs_built++;
    endfunction

    function void flip(ref frame_t frame, input int bit_index, ref logic [3:0] touched);
      frame[bit_index] = ~frame[bit_index];
      touched[bit_index % 4] = 1'b1;
    endfunction

    function void build_frame(int pair, int lane, const ref block_t blocks[256]);
      frame_t frame;
      logic [3:0] touched;
      logic [3:0] broken;
      error_event_t kept[$];
      frame = '0;
      for (int m = 0; m < BLOCKS; m++) begin
        frame[65*m] = blocks[2*m+lane][0];
        frame[65*m+1 +: 64] = scramble(blocks[2*m+lane][65:2], history[lane]);
      end
      add_parity(frame);
      frame ^= pn_mask;

      touched = '0;
      broken = '0;
      foreach (events[i]) begin
        error_event_t event_item;
        event_item = events[i];
        if (event_item.pair != pair || event_item.lane != lane) begin
          kept.push_back(event_item);
          continue;
        end
        case (event_item.kind)
          CODEWORD_BURST:
            for (int n = 0; n < event_item.length; n++)
              if (event_item.pattern[n])
                flip(frame, 4 * (event_item.position + n) + event_item.codeword, touched);
          LINE_BURST: begin
            for (int n = 0; n < event_item.length; n++) begin
              int where;
              where = event_item.position + n;
              if (event_item.pattern[n] && where >= 0 && where < FRAME_BITS)
                flip(frame, where, touched);
            end
            if (event_item.position + event_item.length > FRAME_BITS) begin
              error_event_t spill;
              spill = event_item;
              spill.pair = pair + 1;
              spill.position = event_item.position - FRAME_BITS;
              kept.push_back(spill);
            end
          end
          UNCORRECTABLE: begin
            int first;
            int second;
            int bits[$];
            // two single-bit errors in the parity bits that no trap explains, so the data stays intact
            do begin
              first = random_range(CODEWORD_DATA, CODEWORD_BITS - 14);
              second = random_range(first + 12, CODEWORD_BITS - 1);
              bits = '{first, second};
            end while (!never_traps(error_syndrome(bits)));
            flip(frame, 4 * first + event_item.codeword, touched);
            flip(frame, 4 * second + event_item.codeword, touched);
            broken[event_item.codeword] = 1'b1;
          end
        endcase
      end
      events = kept;

      if (burst_every_codeword)
        for (int c = 0; c < 4; c++)
          if (!touched[c]) begin
            int length;
            int start;
            logic [10:0] pattern;
            length = random_range(1, 11);
            start = random_range(0, CODEWORD_BITS - length);
            pattern = 11'(random32());
            pattern[0] = 1'b1;
            pattern[length-1] = 1'b1;
            for (int n = 0; n < length; n++)
              if (pattern[n])
                flip(frame, 4 * (start + n) + c, touched);
          end

      corrected_codewords[lane][pair] = 0;
      for (int c = 0; c < 4; c++) begin
        if (touched[c] && !broken[c])
          corrected_codewords[lane][pair]++;
      end
      if (broken != 0) begin
        for (int m = 0; m < BLOCKS; m++)
          bad_block[256 * longint'(pair) + 2 * m + lane] = 1'b1;
        bad_block[256 * longint'(pair + 1) + lane] = 1'b1;
      end
      frames[lane][pair % 4] = frame;
    endfunction

    // error scheduling

    function void codeword_burst(int pair, int lane, int codeword, int start, int length, logic [10:0] pattern);
      events.push_back('{pair, lane, CODEWORD_BURST, codeword, start, length, 44'(pattern)});
    endfunction

    function void line_burst(int pair, int lane, int start, int length, logic [43:0] pattern);
      events.push_back('{pair, lane, LINE_BURST, 0, start, length, pattern});
    endfunction

    function void uncorrectable(int pair, int lane, int codeword);
      events.push_back('{pair, lane, UNCORRECTABLE, codeword, 0, 0, 44'h0});
    endfunction

    // a bit slip on the line: extra bits ahead of a frame
    function void insert_junk(int pair, int lane, int count);
      junk_bits[lane][pair] = count;
    endfunction

    // bits ahead of a lane's first frame, called before the lane starts; the hunt slips past them
    function void lead_bits(int lane, int count);
      junk_left[lane] = count;
      frame_start[lane][0] = count;
    endfunction

    // lane words

    function void refill(int lane);
      logic [63:0] chunk;
      while (fill[lane] <= 192) begin
        if (junk_left[lane] > 0) begin
          fill[lane]++;
          junk_left[lane]--;
          continue;
        end
        while (pairs_built <= frame_index[lane])
          build_pair();
        chunk = frames[lane][frame_index[lane] % 4][frame_offset[lane] +: 64];
        buffer[lane] |= {192'b0, chunk} << fill[lane];
        fill[lane] += 64;
        frame_offset[lane] += 64;
        if (frame_offset[lane] == FRAME_BITS) begin
          frame_offset[lane] = 0;
          frame_index[lane]++;
          if (junk_bits[lane].exists(frame_index[lane]))
            junk_left[lane] = junk_bits[lane][frame_index[lane]];
          frame_start[lane][frame_index[lane]] = frame_start[lane][frame_index[lane] - 1] + FRAME_BITS
                                                 + junk_left[lane];
        end
      end
    endfunction

    // the next word, and the core edge that samples it
    function logic [79:0] next_word(int lane, longint sample_edge);
      logic [79:0] word;
      refill(lane);
      word = buffer[lane][79:0];
      buffer[lane] = buffer[lane] >> 80;
      fill[lane] -= 80;
      position[lane] += 80;
      while (frame_start[lane].exists(reported_frames[lane]) &&
             frame_start[lane][reported_frames[lane]] + FRAME_BITS <= position[lane]) begin
        frame_end_edge[lane][reported_frames[lane]] = sample_edge;
        reported_frames[lane]++;
      end
      return word;
    endfunction

    // true when the next word of the lane starts with a frame
    function bit at_frame_start(int lane);
      refill(lane);
      for (int k = reported_frames[lane]; k <= frame_index[lane]; k++)
        if (frame_start[lane].exists(k) && frame_start[lane][k] == position[lane])
          return 1;
      return 0;
    endfunction

    // words until the lane's next word that starts a frame, assuming no further slips
    function int words_to_frame_start(int lane);
      longint start;
      refill(lane);
      start = frame_start[lane][reported_frames[lane]];
      for (int k = 0; k < 12; k++) begin
        if (start >= position[lane] && (start - position[lane]) % 80 == 0)
          return int'((start - position[lane]) / 80);
        start += FRAME_BITS;
      end
      return -1;
    endfunction

    function int current_pair(int lane);
      return int'(position[lane] / FRAME_BITS);
    endfunction

    function bit packet_bad(Packet packet);
      for (longint b = packet.first_block; b <= packet.last_block; b++)
        if (bad_block.exists(b))
          return 1;
      return 0;
    endfunction

  endclass

  class Scoreboard;
    Transmitter source;
    int head;
    int offset;
    bit abort_pending;
    bit ended_by_reset;
    int errors;
    int beats;
    int packets_ended;
    int error_packets_ended;
    int cuts;
    int skipped;
    int orphans;
    bit orphans_allowed;
    bit measure_latency;
    int latency_max;
    int latency_samples;
    longint barred_from;
    longint barred_until;

    function new(Transmitter source);
      this.source = source;
      head = 0;
      offset = 0;
      abort_pending = 1;
      errors = 0;
      beats = 0;
      packets_ended = 0;
      error_packets_ended = 0;
      cuts = 0;
      skipped = 0;
      orphans = 0;
      orphans_allowed = 0;
      measure_latency = 0;
      latency_max = -1;
      latency_samples = 0;
      barred_from = -1;
      barred_until = -1;
    endfunction

    // a core reset asks for the abort beat and clears the counters
    function void core_reset();
      abort_pending = 1;
      packets_ended = 0;
      error_packets_ended = 0;
    endfunction

    // every packet not yet complete and generated so far may be cut or lost
    function void risk_open_packets();
      for (int i = head; i < source.packets.size(); i++)
        source.packets[i].at_risk = 1;
    endfunction

    function automatic string beat_text(logic [255:0] data, logic [31:0] keep, bit last, bit user);
      return $sformatf("tuser %0d tlast %0d tkeep %08h tdata %064h", user, last, keep, data);
    endfunction

    function automatic logic [31:0] keep_of(int count);
      return count >= 32 ? '1 : (32'd1 << count) - 1;
    endfunction

    function bit bytes_match(Packet packet, int from, logic [255:0] data, int count);
      for (int i = 0; i < count; i++)
        if (from + i >= packet.bytes.size() || data[8*i +: 8] !== packet.bytes[from+i])
          return 0;
      return 1;
    endfunction

    // the beat that the packet would send from offset
    function void expected_beat(Packet packet, int from, output logic [31:0] keep, output bit last, output bit user);
      int count;
      count = packet.length - from;
      if (count > 32)
        count = 32;
      keep = keep_of(count);
      last = from + 32 >= packet.length;
      user = last && source.packet_bad(packet);
    endfunction

    function bit whole_match(Packet packet, int from, logic [255:0] data, logic [31:0] keep, bit last, bit user);
      logic [31:0] want_keep;
      bit want_last;
      bit want_user;
      expected_beat(packet, from, want_keep, want_last, want_user);
      return keep === want_keep && last === want_last && user === want_user &&
             bytes_match(packet, from, data, $countones(want_keep));
    endfunction

    function bit contiguous(logic [31:0] keep);
      return ((keep + 32'd1) & keep) == 0;
    endfunction

    function void take(Packet packet, logic [31:0] keep, bit last, bit user, longint sample_edge);
      int from;
      from = offset;
      if (from == 0)
        packet.first_beat_edge = sample_edge;
      if (from == 0 && packet.first_block >= barred_from && packet.first_block < barred_until)
        fail($sformatf("edge %0d: packet %0d starts in block %0d, in a pair that must be skipped", sample_edge,
                       packet.id, packet.first_block));
      if (measure_latency && !packet.at_risk)
        foreach (packet.marks[i])
          if (packet.marks[i] == from / 32)
            sample_latency(packet.mark_pairs[i], sample_edge);
      offset += 32;
      if (last) begin
        head++;
        offset = 0;
      end
    endfunction

    function void sample_latency(int pair, longint sample_edge);
      longint later;
      if (!source.frame_end_edge[0].exists(pair) || !source.frame_end_edge[1].exists(pair))
        return;
      later = source.frame_end_edge[0][pair];
      if (source.frame_end_edge[1][pair] > later)
        later = source.frame_end_edge[1][pair];
      latency_samples++;
      if (int'(sample_edge - later) > latency_max)
        latency_max = int'(sample_edge - later);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 10)
        $display("%s", text);
    endfunction

    // one accepted beat; returns 0 when it is wrong
    function bit beat(logic [255:0] data, logic [31:0] keep, bit last, bit user, longint sample_edge);
      Packet packet;
      beats++;
      if (last) begin
        packets_ended++;
        if (user)
          error_packets_ended++;
      end

      if (abort_pending) begin
        abort_pending = 0;
        if (!(data === '0 && keep === '0 && last === 1'b1 && user === 1'b1)) begin
          fail($sformatf("edge %0d: abort beat expected after core reset, got %s", sample_edge,
                         beat_text(data, keep, last, user)));
          return 0;
        end
        if (offset > 0) begin
          source.packets[head].at_risk = 1;
          head++;
          offset = 0;
          cuts++;
        end
        return 1;
      end

      if (head >= source.packets.size()) begin
        fail($sformatf("edge %0d: beat with no packet expected: %s", sample_edge, beat_text(data, keep, last, user)));
        return 0;
      end
      packet = source.packets[head];

      if (whole_match(packet, offset, data, keep, last, user)) begin
        take(packet, keep, last, user, sample_edge);
        return 1;
      end

      if (packet.at_risk) begin
        // the tail of a packet whose start was dropped ends in an empty error beat
        if (orphans_allowed && offset == 0 && keep === '0 && last === 1'b1 && user === 1'b1) begin
          orphans++;
          return 1;
        end
        // cut: pending bytes of this packet with tlast and tuser
        if (last === 1'b1 && user === 1'b1 && contiguous(keep) &&
            bytes_match(packet, offset, data, $countones(keep))) begin
          head++;
          offset = 0;
          cuts++;
          return 1;
        end
        // lost: a later packet starts here
        if (offset == 0)
          for (int i = head + 1; i < source.packets.size(); i++) begin
            if (whole_match(source.packets[i], 0, data, keep, last, user)) begin
              skipped += i - head;
              head = i;
              take(source.packets[i], keep, last, user, sample_edge);
              return 1;
            end
            if (!source.packets[i].at_risk)
              break;
          end
      end

      begin
        logic [31:0] want_keep;
        bit want_last;
        bit want_user;
        logic [255:0] want_data;
        expected_beat(packet, offset, want_keep, want_last, want_user);
        want_data = '0;
        for (int i = 0; i < 32 && offset + i < packet.length; i++)
          want_data[8*i +: 8] = packet.bytes[offset+i];
        fail($sformatf("edge %0d: packet %0d beat %0d of %0d%s\n  got      %s\n  expected %s", sample_edge, packet.id,
                       offset / 32, (packet.length + 31) / 32, packet.at_risk ? " (may be cut)" : "",
                       beat_text(data, keep, last, user), beat_text(want_data, want_keep, want_last, want_user)));
      end

      // find the stream again, so that one fault is reported once
      for (int i = head + 1; i < source.packets.size() && i < head + 400; i++)
        if (whole_match(source.packets[i], 0, data, keep, last, user)) begin
          skipped += i - head;
          head = i;
          offset = 0;
          take(source.packets[i], keep, last, user, sample_edge);
          return 0;
        end
      if (last) begin
        head++;
        offset = 0;
      end else begin
        offset += 32;
      end
      return 0;
    endfunction

    // packets that were due and never came
    function void finish();
      for (int i = head; i < source.packets.size(); i++)
        if (!source.packets[i].at_risk && source.packets[i].last_block >= 0) begin
          fail($sformatf("packet %0d (%0d bytes) never arrived", source.packets[i].id, source.packets[i].length));
          break;
        end
      if (abort_pending)
        fail("no abort beat after the last core reset");
    endfunction

  endclass

endpackage
