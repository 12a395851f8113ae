module lane_readout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              locked,

  input  logic              head_dropped,
  input  logic              head_bad,
  input  logic [7:0]        head_start,
  input  logic [3:0]        head_fix,
  input  logic [3:0][6:0]   head_row,
  input  logic [3:0][4:0]   head_shift,
  input  logic [3:0][10:0]  head_pattern,

  input  logic              ahead_valid,
  input  logic [7:0]        ahead_start,
  output logic              ahead_full,

  input  logic              sf_start,
  input  logic              sf_deliver,
  input  logic              sf_skip,
  output logic              read_busy,
  output logic              read_done,
  output logic              next_first_bad,
  output logic              marker_seen,
  output logic [6:0]        marker_slot,

  output logic              rd_valid,
  output logic [7:0]        rd_row,
  input  logic              rd_data_valid,
  input  logic [127:0]      rd_data,
  output logic [8:0]        rd_free_row,

  output logic [1:0]        blk_valid,
  output logic [1:0][65:0]  blk_data,
  output logic [1:0]        blk_bad,
  input  logic              blk_ready
);

  // five row entries give one row a cycle: a read decided in cycle t returns in t+5 into the
  // entry that the row five places earlier left in cycle t at the latest
  localparam int ENTRIES = 5;
  localparam logic [2:0] AHEAD_ROWS = 3'd4;
  localparam logic [6:0] LAST_ROW = 7'd64;
  localparam logic [6:0] ROWS_DONE = 7'd65;
  localparam logic [8:0] SUPERFRAME_ROWS = 9'd66;

  logic                     busy;
  logic                     deliver;
  logic                     superframe_bad;
  logic                     first_bad;
  logic                     discontinuity;
  logic [3:0]               fix;
  logic [3:0][6:0]          burst_row;
  logic [3:0][4:0]          burst_shift;
  logic [3:0][10:0]         burst_pattern;
  logic                     track_clk;

  logic                     advance;
  logic                     room;
  logic                     issue_main;
  logic                     issue_ahead;
  logic                     issue_any;
  logic [6:0]               issue_row;
  logic [7:0]               issue_address;
  logic                     address_follow;
  logic [7:0]               ahead_address;
  logic                     ahead_conflict;
  logic                     ahead_cancel;
  logic [2:0]               ahead_count;
  logic                     ahead_pending;

  logic [4:0]               tag_valid;
  logic [4:0]               tag_ahead;
  logic [4:0][2:0]          tag_entry;
  logic                     return_valid;
  logic [2:0]               return_entry;

  logic [ENTRIES-1:0]       entry_full;
  logic [ENTRIES-1:0]       entry_ahead;
  logic [ENTRIES-1:0]       entry_store;
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0]       entry_clk;
  logic [2:0]               write_pointer;
  logic [2:0]               rewound_pointer;
  logic [2:0]               read_pointer;
  logic [7:0]               full_by_pointer;
  logic [127:0]             entry_selected;
  logic [2:0]               entry_count;
  logic [2:0]               cancelled_count;

  logic [6:0]               next_row;
  logic [6:0]               row_after;
  logic                     row_present;
  logic                     main_load;
  logic                     row_load;
  logic [127:0]             row_raw;
  logic [127:0]             row_fixed;
  logic [3:0][10:0]         pattern_reversed;
  logic [3:0][63:0]         burst_window;
  logic [3:0]               upper_hit;
  logic [3:0]               lower_hit;
  logic [127:0]             row_mask;

  logic [127:0]             window_low;
  logic [127:0]             window_high;
  logic [5:0]               window_pair;
  logic                     window_last;
  logic                     window_fresh;
  logic                     window_clk;

  logic [255:0]             window_bits;
  logic [129:0]             pair_bits;
  logic [127:0]             scrambled;
  logic [185:0]             history;
  logic [127:0]             clear;
  logic [57:0]              scrambler_state;
  logic                     out_load;
  logic                     out_valid;
  logic [5:0]               out_pair;
  logic                     out_last;
  logic                     out_leave;
  logic                     finish;
  logic                     out_clk;

  logic [1:0]               marker_hit;
  logic                     marker_found;

  logic [1:0]               released_rows;
  logic                     skip_kept;
  logic                     skip_release;
  logic [2:0]               skip_waiting;
  logic                     free_clk;

  function automatic logic [2:0] next_entry(logic [2:0] entry);
    return (entry == 3'(ENTRIES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  function automatic logic [2:0] back_entry(logic [2:0] entry, logic [2:0] count);
    return (entry >= count) ? entry - count : entry + 3'(ENTRIES) - count;
  endfunction

  // current superframe
  // the burst fields follow the queue head while idle, so they hold the started superframe's
  // values in the cycle of sf_start without a load on the start path
  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (!busy),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    superframe_bad <= head_bad;
    fix <= head_fix;
    burst_row <= head_row;
    burst_shift <= head_shift;
    burst_pattern <= head_pattern;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      deliver <= 1'b0;
      discontinuity <= 1'b1;
      read_done <= 1'b0;
    end else begin
      if (sf_start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (!enable) begin
        deliver <= 1'b0;
      end else if (sf_start) begin
        deliver <= sf_deliver;
      end
      if (!locked || sf_skip) begin
        discontinuity <= 1'b1;
      end else if (sf_start) begin
        discontinuity <= head_bad;
      end
      read_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_start) begin
      first_bad <= discontinuity;
    end
  end

  assign read_busy = busy;
  assign next_first_bad = discontinuity;

  // read issue
  assign advance = blk_ready || !deliver;
  assign room = entry_count != 3'(ENTRIES) || row_load;
  assign issue_main = (busy || sf_start) && issue_row != ROWS_DONE && room;

  assign ahead_address = ahead_start + 8'(ahead_count);
  assign ahead_conflict = rd_valid && rd_row[1:0] == ahead_address[1:0];
  assign ahead_cancel = (sf_skip && !head_dropped) || !ahead_valid;
  assign issue_ahead = !issue_main && ahead_valid && !sf_start && !sf_skip && (!busy || issue_row == ROWS_DONE)
                       && ahead_count != AHEAD_ROWS && room && !ahead_conflict;
  assign issue_any = issue_main || issue_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= 7'd4;
      ahead_count <= 3'd0;
    end else begin
      if (!busy && !sf_start) begin
        issue_row <= 7'd4;
      end else if (issue_main) begin
        issue_row <= issue_row + 7'd1;
      end
      if (sf_start || ahead_cancel) begin
        ahead_count <= 3'd0;
      end else if (issue_ahead) begin
        ahead_count <= ahead_count + 3'd1;
      end
    end
  end

  // the address follows the queue head while idle
  assign address_follow = !busy && !sf_start;

  // loads in most cycles at the functional peak (duty 0.94), so it stays ungated
  always_ff @(posedge clk) begin
    if (address_follow) begin
      issue_address <= head_start + 8'd4;
    end else if (issue_main) begin
      issue_address <= issue_address + 8'd1;
    end
  end

  assign ahead_pending = |(entry_ahead & ~entry_full);
  assign ahead_full = ahead_valid && ahead_count == AHEAD_ROWS && !ahead_pending;

  // read tags
  // stage 0 is the read on the bus and stage 4 lines up with rd_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= issue_any;
      for (int stage = 1; stage < 5; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1] && !(ahead_cancel && tag_ahead[stage-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= issue_main ? issue_address : ahead_address;
    tag_ahead[0] <= issue_ahead;
    tag_entry[0] <= write_pointer;
    for (int stage = 1; stage < 5; stage++) begin
      tag_ahead[stage] <= tag_ahead[stage-1];
      tag_entry[stage] <= tag_entry[stage-1];
    end
  end

  assign rd_valid = tag_valid[0];
  assign return_valid = tag_valid[4] && rd_data_valid && !(ahead_cancel && tag_ahead[4]);
  assign return_entry = tag_entry[4];

  // row entries; pointer values past the last entry never occur, and read as empty
  assign full_by_pointer = 8'(entry_full);
  assign row_present = full_by_pointer[read_pointer] || (return_valid && return_entry == read_pointer);
  assign main_load = busy && next_row != ROWS_DONE && advance && row_present;
  assign row_load = sf_start || main_load;
  assign cancelled_count = ahead_cancel ? ahead_count : 3'd0;
  assign rewound_pointer = back_entry(write_pointer, cancelled_count);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         allocate;
    logic         release_entry;
    logic         arrive;
    logic [127:0] data;

    assign allocate = issue_any && write_pointer == 3'(e);
    assign release_entry = row_load && read_pointer == 3'(e);
    assign arrive = return_valid && return_entry == 3'(e);
    assign entry_store[e] = arrive && !release_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_full[e] <= 1'b0;
        entry_ahead[e] <= 1'b0;
      end else begin
        if (ahead_cancel && entry_ahead[e]) begin
          entry_full[e] <= 1'b0;
        end else if (entry_store[e]) begin
          entry_full[e] <= 1'b1;
        end else if (release_entry) begin
          entry_full[e] <= 1'b0;
        end
        if (sf_start || ahead_cancel) begin
          entry_ahead[e] <= 1'b0;
        end else if (allocate) begin
          entry_ahead[e] <= issue_ahead;
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_store[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= rd_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      entry_count <= 3'd0;
    end else begin
      write_pointer <= issue_any ? next_entry(rewound_pointer) : rewound_pointer;
      if (row_load) begin
        read_pointer <= next_entry(read_pointer);
      end
      entry_count <= entry_count - cancelled_count + 3'(issue_any) - 3'(row_load);
    end
  end

  // burst masks
  // pattern bit i flips codeword bit 32 * row + shift - i, which is bit 32 + shift - i of the
  // window over rows row - 1 and row
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 11; i++) begin
        pattern_reversed[c][10-i] = burst_pattern[c][i];
      end
      burst_window[c] = {31'd0, pattern_reversed[c], 22'd0} << burst_shift[c];
      upper_hit[c] = fix[c] && burst_row[c] == next_row;
      lower_hit[c] = fix[c] && burst_row[c] == row_after;
    end
    for (int m = 0; m < 32; m++) begin
      for (int c = 0; c < 4; c++) begin
        row_mask[4*m+c] = (upper_hit[c] && burst_window[c][32+m]) || (lower_hit[c] && burst_window[c][m]);
      end
    end
  end

  assign row_after = next_row + 7'd1;

  // correction into the window
  always_comb begin
    entry_selected = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (read_pointer == 3'(e))
        entry_selected = entry_data[e];
  end

  assign row_raw = full_by_pointer[read_pointer] ? entry_selected : rd_data;
  assign row_fixed = row_raw ^ row_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= 7'd0;
      window_fresh <= 1'b0;
    end else begin
      if (!busy && !sf_start) begin
        next_row <= 7'd0;
      end else if (row_load) begin
        next_row <= next_row + 7'd1;
      end
      window_fresh <= (row_load && next_row != 7'd0) || (window_fresh && !advance);
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low <= window_high;
    window_high <= row_fixed;
    window_pair <= next_row[5:0] - 6'd1;
    window_last <= next_row == LAST_ROW;
  end

  // block cut and descrambler
  // block pair p starts at superframe bit 130p, which is bit 2p of row p
  assign window_bits = {window_high, window_low};
  assign pair_bits = 130'(window_bits >> {window_pair, 1'b0});
  assign scrambled = {pair_bits[129:66], pair_bits[64:1]};
  assign history = {scrambled, scrambler_state};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      clear[i] = history[i+58] ^ history[i+19] ^ history[i];
    end
  end

  assign out_load = advance && window_fresh;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    blk_data[0] <= {clear[63:0], !pair_bits[0], pair_bits[0]};
    blk_data[1] <= {clear[127:64], !pair_bits[65], pair_bits[65]};
    blk_bad[0] <= superframe_bad || (window_pair == 6'd0 && first_bad);
    blk_bad[1] <= superframe_bad;
    scrambler_state <= scrambled[127:70];
    out_pair <= window_pair;
    out_last <= window_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= window_fresh;
    end
  end

  assign out_leave = out_valid && advance;
  assign finish = out_leave && out_last;

  // delivery stops in the cycle the lane enable falls and stays off for the rest of the
  // superframe, because the memory BIST takes the banks then and later reads return no data
  assign blk_valid = {2{out_valid && deliver && enable && blk_ready}};

  // lane marker
  for (genvar b = 0; b < 2; b++) begin : g_marker
    assign marker_hit[b] = !blk_bad[b] && blk_data[b][1:0] == 2'b01 && blk_data[b][9:2] == 8'h4B
                           && blk_data[b][17:10] == 8'h5A;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_found <= 1'b0;
    end else if (sf_start) begin
      marker_found <= 1'b0;
    end else if (out_leave && |marker_hit) begin
      marker_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_leave && |marker_hit && !marker_found) begin
      marker_slot <= {out_pair, !marker_hit[0]};
    end
  end

  assign marker_seen = marker_found && !superframe_bad;

  // released rows
  // a skipped superframe's rows are counted only once the rows of the one being read are all
  // counted, because the front end takes the count as the oldest rows
  assign released_rows = !row_load ? 2'd0 : (next_row == LAST_ROW) ? 2'd2 : 2'd1;
  assign skip_kept = sf_skip && !head_dropped;
  assign skip_release = skip_waiting != 3'd0 && (!busy || next_row == ROWS_DONE);

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (row_load || skip_release || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_free_row <= 9'd0;
    end else begin
      rd_free_row <= rd_free_row + 9'(released_rows) + (skip_release ? SUPERFRAME_ROWS : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_waiting <= 3'd0;
    end else begin
      skip_waiting <= skip_waiting + 3'(skip_kept) - 3'(skip_release);
    end
  end

endmodule
