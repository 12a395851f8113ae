module lane_front_end
  import fec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [79:0]      lane_data,
  input  logic             lane_valid,
  input  logic             enable,
  input  logic [11:0]      now,
  output logic             locked,
  output logic             syn_valid,
  output logic [3:0][31:0] syn,
  input  logic             loc_done,
  input  logic [3:0]       loc_correctable,
  output logic             desc_valid,
  output logic [7:0]       desc_start_row,
  output logic [11:0]      desc_time,
  output logic             desc_dropped,
  output logic             desc_void,
  output logic [1:0]       desc_seq,
  output logic             desc_locked,
  output logic             end_now,
  output logic             end_fits,
  output logic [1:0]       end_seq,
  input  logic             follow,
  input  logic             follow_keep,
  output logic             wr_valid,
  output logic [7:0]       wr_row,
  output logic [127:0]     wr_data,
  input  logic             wr_ready,
  input  logic             rd_valid,
  input  logic [1:0]       rd_bank,
  input  logic [8:0]       rd_free_row,
  output logic             ev_lock_loss,
  output logic             ev_dropped
);

  localparam gf2_matrix_t ROW_SHIFT = row_shift_matrix();
  localparam logic [6:0] LAST_ROW = 7'(SUPERFRAME_ROWS - 1);

  logic [79:0] word;
  logic        word_valid;

  logic [127:0] hold;
  logic [6:0]   fill;
  logic [6:0]   row_count;
  logic         slip_pending;
  logic         slip_request;
  logic         broken;

  logic         slip_now;
  logic         slip_breaks;
  logic [79:0]  word_bits;
  logic [7:0]   total;
  logic [207:0] placed;
  logic [127:0] merged;
  logic         row_done;

  logic [127:0] row;
  logic         row_valid;
  logic [6:0]   row_index;
  logic         row_first;
  logic         row_last;
  logic         row_broken;
  logic         row_clk;

  logic [57:0]  pn_state;
  logic [57:0]  pn_start;
  logic [31:0]  pn;
  logic [31:0]  pn_reversed;
  logic [127:0] clean_row;
  logic [3:0][31:0] row_part;
  logic             syndrome_clk;

  logic [8:0] committed;
  logic [8:0] rows_ahead;
  logic       row_free;
  logic       fits;
  logic       row_fits;
  logic       write_row;
  logic       superframe_end;
  logic       keep;
  logic       commit;
  logic       commit_clk;
  logic       descriptor_clk;

  logic       expect_result;
  logic       judge;
  logic       all_correctable;
  logic [1:0] streak;
  logic       lose_lock;

  logic [1:0]        buffer_count;
  logic [1:0][7:0]   buffer_row;
  logic [1:0][127:0] buffer_data;
  logic [7:0]        older_row;
  logic [127:0]      older_data;
  logic [7:0]        newer_row;
  logic [127:0]      newer_data;
  logic              push;
  logic              pop;
  logic              push_slot;
  logic              older_blocked;
  logic              take_newer;
  logic              older_waited;
  logic              older_load;
  logic              older_clk;
  logic              newer_load;
  logic              newer_clk;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    word <= lane_data;
  end

  // gearbox
  // a slip drops bit 0 of the next word, which moves the superframe boundary one bit later.
  // hold bits at and above fill are zero, except after a restart, which leaves fill at 0.
  assign slip_now = word_valid && slip_pending;
  assign slip_breaks = slip_now && (fill != '0 || row_count != '0);
  assign word_bits = slip_now ? {1'b0, word[79:1]} : word;
  assign total = {1'b0, fill} + (slip_now ? 8'd79 : 8'd80);
  assign placed = {128'd0, word_bits} << fill;
  assign merged = (fill == '0 ? 128'd0 : hold) | placed[127:0];
  assign row_done = word_valid && enable && total[7];

  // loads with nearly every lane word at the functional peak (duty 0.98), so it stays ungated
  always_ff @(posedge clk) begin
    if (word_valid) begin
      hold <= row_done ? {48'd0, placed[207:128]} : merged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      row_count <= '0;
      slip_pending <= 1'b0;
      broken <= 1'b0;
    end else if (!enable) begin
      fill <= '0;
      row_count <= '0;
      slip_pending <= 1'b0;
      broken <= 1'b0;
    end else begin
      if (word_valid) begin
        fill <= total[6:0];
      end
      if (row_done) begin
        row_count <= row_count == LAST_ROW ? 7'd0 : row_count + 7'd1;
      end
      slip_pending <= slip_request || (slip_pending && !word_valid);
      if (row_done && row_count == LAST_ROW) begin
        broken <= 1'b0;
      end else if (slip_breaks) begin
        broken <= 1'b1;
      end
    end
  end

  // row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_done;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= merged;
    row_index <= row_count;
    row_first <= row_count == '0;
    row_last <= row_count == LAST_ROW;
    row_broken <= broken || slip_breaks;
  end

  // pn-2112 removal
  // each row takes the next 32 bits of the sequence, and with taps at 58 and 39 all of them
  // come from the current state
  assign pn_start = row_first ? '1 : pn_state;

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      pn[m] = pn_start[57-m] ^ pn_start[38-m];
      pn_reversed[31-m] = pn[m];
    end
  end

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    pn_state <= {pn_start[25:0], pn_reversed};
  end

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      for (int c = 0; c < 4; c++) begin
        clean_row[4*m+c] = row[4*m+c] ^ pn[m];
        row_part[c][31-m] = clean_row[4*m+c];
      end
    end
  end

  // syndromes
  always_ff @(posedge syndrome_clk) begin
    for (int c = 0; c < 4; c++) begin
      syn[c] <= (row_first ? 32'd0 : multiply(ROW_SHIFT, syn[c])) ^ row_part[c];
    end
  end

  // room in the frame buffer, row by row
  // a row may only be written over a released row, so a superframe stops being written at its
  // first row that lies 256 rows or more ahead of the released count, and is dropped
  assign rows_ahead = committed + 9'(row_index) - rd_free_row;
  assign row_free = rows_ahead < 9'd256;
  assign row_fits = row_free && (row_first || fits);
  assign write_row = row_valid && row_fits;
  assign superframe_end = row_valid && row_last && !row_broken && enable;

  always_ff @(posedge syndrome_clk) begin
    fits <= row_fits;
  end

  // a lane that ends a superframe after its partner takes the partner's decision, so both lanes
  // keep and drop the same superframes while paired. A superframe that the partner kept is kept
  // here even if its rows did not all fit, and marked void so that it is skipped with its rows.
  assign end_now = superframe_end && locked;
  assign end_fits = row_fits;
  assign keep = follow ? follow_keep : row_fits;
  assign commit = end_now && keep;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + 9'(SUPERFRAME_ROWS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      syn_valid <= superframe_end;
      ev_dropped <= end_now && !keep;
    end
  end

  // descriptor
  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (superframe_end),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_start_row <= committed[7:0];
    desc_time <= now;
    desc_dropped <= !keep;
    desc_void <= !row_fits;
    desc_seq <= end_seq;
    desc_locked <= locked;
  end

  // superframe count for the partner decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seq <= 2'd0;
    end else if (end_now) begin
      end_seq <= end_seq + 2'd1;
    end
  end

  assign desc_valid = syn_valid;

  // hunt and lock
  assign judge = loc_done && expect_result;
  assign all_correctable = loc_correctable == '1;
  assign lose_lock = judge && locked && !all_correctable && streak == 2'd3;
  assign slip_request = (judge && !locked && !all_correctable) || lose_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_result <= 1'b0;
      locked <= 1'b0;
      streak <= '0;
      ev_lock_loss <= 1'b0;
    end else begin
      ev_lock_loss <= locked && (!enable || lose_lock);
      if (!enable) begin
        expect_result <= 1'b0;
        locked <= 1'b0;
        streak <= '0;
      end else begin
        if (superframe_end) begin
          expect_result <= 1'b1;
        end else if (loc_done) begin
          expect_result <= 1'b0;
        end
        // a superframe that agrees with the state clears the streak
        if (judge) begin
          if (locked == all_correctable) begin
            streak <= '0;
          end else if (streak == 2'd3) begin
            locked <= !locked;
            streak <= '0;
          end else begin
            streak <= streak + 2'd1;
          end
        end
      end
    end
  end

  // write buffer
  // the newer row is written while the older one waits for its bank, because a reader that reads
  // every other cycle could otherwise meet the older row at each read and hold the writes to half
  // a row a cycle
  assign older_blocked = rd_valid && rd_bank == buffer_row[0][1:0];
  assign take_newer = buffer_count == 2'd2 && older_blocked;
  assign pop = wr_valid && wr_ready;
  assign push = write_row;
  assign push_slot = buffer_count[1] || (buffer_count[0] && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
    end
  end

  // the older slot takes a pushed row, or the newer row when the older one leaves. With one row
  // buffered, a pop leaves the older slot as it is, because an empty slot is never read.
  assign older_load = (push && !push_slot) || (pop && !take_newer && buffer_count[1]);
  assign newer_load = push && push_slot;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    if (push && !push_slot) begin
      older_row <= committed[7:0] + 8'(row_index);
      older_data <= clean_row;
    end else begin
      older_row <= newer_row;
      older_data <= newer_data;
    end
  end

  clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (newer_load),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_row <= committed[7:0] + 8'(row_index);
    newer_data <= clean_row;
  end

  assign buffer_row = {newer_row, older_row};
  assign buffer_data = {newer_data, older_data};

  assign wr_valid = buffer_count != '0;
  assign wr_row = take_newer ? buffer_row[1] : buffer_row[0];
  assign wr_data = take_newer ? buffer_data[1] : buffer_data[0];

  // no row waits two cycles, because the reader never takes a bank two cycles running
  always_ff @(posedge clk) begin
    older_waited <= wr_valid && older_blocked;
  end

  always_ff @(posedge clk) begin
    if (rst_n && push && !pop) begin
      assert (buffer_count != 2'd2);
    end
    if (rst_n && older_waited) begin
      assert (!older_blocked);
    end
  end

endmodule
