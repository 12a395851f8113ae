module splice_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [3:0][63:0] head_payload,
  input  logic [3:0]       head_data,
  input  logic [3:0]       head_start,
  input  logic [3:0]       head_term,
  input  logic [3:0]       head_fill,
  input  logic [3:0][2:0]  head_count,
  input  logic [3:0]       head_bad,
  input  logic             head_cut,
  output logic             head_pop,
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [3:0][63:0] beat_group,
  output logic [3:0][63:0] beat_rotated,
  output logic             beat_a_last,
  output logic             beat_b_valid,
  output logic [5:0]       beat_keep,
  output logic             beat_error,
  output logic [31:0]      beat_check
);

  // seeds and residues relative to the end of slot 3
  function automatic logic [3:0][31:0] seed_table();
    logic [3:0][31:0] table_value;
    for (int j = 0; j < 4; j++) begin
      table_value[j] = crc32_pkg::start_seed(j);
    end
    return table_value;
  endfunction

  function automatic logic [3:0][7:0][31:0] residue_table();
    logic [3:0][7:0][31:0] table_value;
    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < 8; n++) begin
        table_value[j][n] = crc32_pkg::end_residue(j, n);
      end
    end
    return table_value;
  endfunction

  localparam logic [3:0][31:0] START_SEED = seed_table();
  localparam logic [3:0][7:0][31:0] END_RESIDUE = residue_table();

  // open packet
  logic             packet_open;
  logic             packet_orphan;
  logic             packet_long;
  logic             packet_bad;
  logic [1:0]       packet_index;
  logic [3:0][63:0] group;
  logic [31:0]      crc_state;

  // position in the head entry
  logic             fresh;
  logic [2:0]       resume_slot;

  logic [3:0]       slot_valid;
  logic [2:0]       first_slot;
  logic [2:0]       low;
  logic [3:0]       in_range;
  logic [4:0]       open_before;
  logic [3:0]       close_before;
  logic [3:0]       close_at;
  logic [3:0]       closes;
  logic [4:0]       seen;
  logic [3:0]       second;
  logic [3:0]       stopped;
  logic [2:0]       high;
  logic             cut_close;
  logic             cut_first;
  logic             cut_later;
  logic             pass_close;
  logic             pass_done;
  logic [3:0]       member1;
  logic [3:0]       member2;
  logic [3:0]       lead1;
  logic [3:0]       lead2;
  logic [1:0]       lead1_slot;
  logic [1:0]       lead2_slot;
  logic [2:0]       count1;
  logic [2:0]       count2;
  logic             orphan1;
  logic             active1;
  logic             long1;
  logic             bad1;
  logic [1:0]       next_index1;
  logic [1:0]       base1;
  logic [3:0]       keep_old;
  logic [3:0]       boundary;
  logic             completion;
  logic [3:0]       term_first;
  logic             first_is_term;
  logic             first_is_before;
  logic [2:0]       close_count;
  logic [1:0]       close_index;
  logic [4:0]       keep_less_one;
  logic             short_tail;
  logic             beat_any;
  logic             proceed;
  logic             pass_clk;

  logic [3:0][31:0] terms;
  logic [31:0]      advanced_full;
  logic [31:0]      advanced_half;
  logic [31:0]      carried;
  logic [31:0]      sum1;
  logic [31:0]      sum2;
  logic [31:0]      seed1;
  logic [31:0]      seed2;
  logic [31:0]      residue;
  logic [31:0]      crc1;
  logic [31:0]      crc2;

  logic [3:0][63:0] rotated;
  logic [3:0][63:0] merged;
  logic [3:0][63:0] rotated2;

  // pass extent
  assign slot_valid = head_data | head_start | head_term | head_fill;
  assign first_slot = slot_valid[0] ? 3'd0 : (slot_valid[2] ? 3'd2 : 3'd4);
  assign low = fresh ? first_slot : resume_slot;

  assign open_before[0] = packet_open;

  for (genvar j = 0; j < 4; j++) begin : g_scan
    assign in_range[j] = slot_valid[j] & (3'(j) >= low);
    assign open_before[j + 1] = in_range[j] ? (head_start[j] | head_data[j]) : open_before[j];
    assign close_before[j] = in_range[j] & open_before[j] & (head_start[j] | head_fill[j]);
    assign close_at[j] = in_range[j] & head_term[j];
  end

  // A pass takes one packet end and the start of the next packet. The block that
  // would end a second packet waits for the next pass on the same entry.
  assign closes = close_before | close_at;

  assign seen[0] = 1'b0;
  assign second = closes & seen[3:0];
  assign stopped[0] = second[0];

  for (genvar j = 0; j < 4; j++) begin : g_close
    assign seen[j + 1] = seen[j] | closes[j];
    if (j > 0) begin : g_stop
      assign stopped[j] = stopped[j - 1] | second[j];
    end
  end

  always_comb begin
    high = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (second[j]) begin
        high = 3'(j);
      end
    end
  end

  assign cut_close = head_cut & open_before[4];
  assign cut_first = cut_close & ~seen[4];
  assign cut_later = cut_close & seen[4];
  assign pass_close = seen[4] | cut_first;
  assign pass_done = ~|second & ~cut_later;

  // the ending packet and the packet that starts after it
  assign member1 = in_range & ~seen[3:0] & ~close_before & ~head_fill;
  assign member2 = in_range & ~stopped & (seen[3:0] | close_before) & ~head_fill;

  always_comb begin
    lead1 = '0;
    lead2 = '0;
    lead1_slot = 2'd0;
    lead2_slot = 2'd0;
    count1 = 3'd0;
    count2 = 3'd0;
    for (int j = 3; j >= 0; j--) begin
      if (member1[j]) begin
        lead1 = 4'b0001 << j;
        lead1_slot = 2'(j);
      end
      if (member2[j]) begin
        lead2 = 4'b0001 << j;
        lead2_slot = 2'(j);
      end
    end
    for (int j = 0; j < 4; j++) begin
      count1 = count1 + {2'b00, member1[j]};
      count2 = count2 + {2'b00, member2[j]};
    end
  end

  assign orphan1 = packet_open ? packet_orphan : ~|(lead1 & head_start);
  assign active1 = packet_open | |member1;
  assign long1 = (packet_open & packet_long) | |(member1 & head_data);
  assign bad1 = (packet_open & packet_bad) | |(member1 & head_bad);
  assign next_index1 = (packet_open ? packet_index : 2'd0) + count1[1:0];
  assign base1 = packet_open ? packet_index - low[1:0] : 2'd0 - lead1_slot;

  // group fill and the block that completes the group
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      keep_old[p] = packet_open & ~packet_orphan & ((packet_index == 2'd0) | (2'(p) < packet_index));
    end
  end

  assign boundary = {1'b0, low} + {2'b00, 2'd0 - packet_index};
  assign completion = packet_open & ~packet_orphan & |(member1 & (4'b0001 << boundary));

  // the packet end and its last beat
  assign term_first = close_at & ~seen[3:0];
  assign first_is_term = |term_first;
  assign first_is_before = |(close_before & ~seen[3:0]);

  always_comb begin
    close_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      close_count = close_count | (term_first[j] ? head_count[j] : 3'd0);
    end
  end

  // A packet whose terminate of n bytes has block index K keeps 8K - 5 + n bytes, so
  // its last beat keeps ((8K + n - 6) mod 32) + 1. A packet that ends any other way
  // counts as a terminate of no bytes at the next index.
  assign close_index = first_is_term ? next_index1 - 2'd1 : next_index1;
  assign keep_less_one = {close_index, 3'b000} + {2'b00, close_count} - 5'd6;
  // only a terminate that completes the group itself can leave nothing for a second beat
  assign short_tail = first_is_term & (close_index == 2'd0) & (close_count <= 3'd5);

  assign beat_any = pass_close | completion;
  assign beat_b_valid = pass_close & completion & ~short_tail;
  assign beat_a_last = pass_close & ~beat_b_valid;
  assign beat_keep = orphan1 ? 6'd0 : {1'b0, keep_less_one} + 6'd1;
  assign beat_error = bad1 | orphan1 | first_is_before | cut_first | (first_is_term & ~long1);
  assign beat_valid = head_valid & beat_any;

  assign proceed = head_valid & (~beat_any | beat_ready);
  assign head_pop = proceed & pass_done;

  // crc terms of the slots, relative to the end of slot 3
  for (genvar j = 0; j < 4; j++) begin : g_term
    crc32_block_term #(
      .TRAILING_BITS (64 * (3 - j))
    ) u_term (
      .data (head_payload[j]),
      .term (terms[j])
    );
  end

  crc32_advance #(
    .BITS (256)
  ) u_advance_full (
    .state    (crc_state),
    .advanced (advanced_full)
  );

  crc32_advance #(
    .BITS (128)
  ) u_advance_half (
    .state    (crc_state),
    .advanced (advanced_half)
  );

  always_comb begin
    sum1 = '0;
    sum2 = '0;
    seed1 = '0;
    seed2 = '0;
    residue = '0;
    for (int j = 0; j < 4; j++) begin
      sum1 = sum1 ^ (member1[j] ? terms[j] : 32'h0);
      sum2 = sum2 ^ (member2[j] ? terms[j] : 32'h0);
      seed1 = seed1 ^ (lead1[j] ? START_SEED[j] : 32'h0);
      seed2 = seed2 ^ (lead2[j] ? START_SEED[j] : 32'h0);
      residue = residue ^ (term_first[j] ? END_RESIDUE[j][head_count[j]] : 32'h0);
    end
  end

  // a new entry moves the state over the blocks that it adds
  assign carried = ~fresh ? crc_state : (slot_valid[0] ? advanced_full : (slot_valid[2] ? advanced_half : crc_state));
  assign crc1 = sum1 ^ (packet_open ? carried : seed1);
  assign crc2 = sum2 ^ seed2;
  assign beat_check = crc1 ^ residue;

  // block placement in the group
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rotated[p] = head_payload[2'(p) - base1];
      merged[p] = keep_old[p] ? group[p] : rotated[p];
      rotated2[p] = head_payload[2'(p) + lead2_slot];
    end
  end

  assign beat_group = merged;
  assign beat_rotated = rotated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      fresh <= 1'b1;
    end else begin
      if (!head_valid) begin
        fresh <= 1'b1;
      end else if (proceed) begin
        fresh <= pass_done;
      end
      if (proceed) begin
        packet_open <= pass_close ? |member2 : active1;
      end
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (proceed),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    resume_slot <= high;
    if (pass_close) begin
      packet_orphan <= ~|(lead2 & head_start);
      packet_long <= |(member2 & head_data);
      packet_bad <= |(member2 & head_bad);
      packet_index <= count2[1:0];
      crc_state <= crc2;
      group <= rotated2;
    end else begin
      packet_orphan <= orphan1;
      packet_long <= long1;
      packet_bad <= bad1;
      packet_index <= next_index1;
      crc_state <= crc1;
      group <= completion ? rotated : merged;
    end
  end

endmodule
