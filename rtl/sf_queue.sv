module sf_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              desc_valid,
  input  logic [7:0]        desc_start_row,
  input  logic [11:0]       desc_time,
  input  logic              desc_dropped,
  input  logic              desc_void,
  input  logic [1:0]        desc_seq,
  input  logic              desc_locked,

  input  logic              loc_done,
  input  logic [3:0]        loc_correctable,
  input  logic [3:0]        loc_nonzero,
  input  logic [3:0][11:0]  loc_pos,
  input  logic [3:0][10:0]  loc_pattern,

  input  logic              pop,

  output logic              head_valid,
  output logic              head_dropped,
  output logic              head_void,
  output logic              head_open,
  output logic              holds_drop,
  output logic              head_bad,
  output logic [11:0]       head_time,
  output logic [1:0]        head_seq,
  output logic [7:0]        head_start,
  output logic [3:0]        head_fix,
  output logic [3:0][6:0]   head_row,
  output logic [3:0][4:0]   head_shift,
  output logic [3:0][10:0]  head_pattern,

  output logic              ahead_valid,
  output logic [7:0]        ahead_start,

  output logic [2:0]        ev_corrected,
  output logic [2:0]        ev_uncorrectable
);

  localparam int DEPTH = 4;

  // row and shift place the burst for the readout: codeword bit 2111 - k is bit 31 - k[4:0]
  // of codeword row 65 - k[11:5]
  typedef struct packed {
    logic [7:0]        start;
    logic [11:0]       end_time;
    logic [1:0]        seq;
    logic              voided;
    logic              bad;
    logic [3:0]        fix;
    logic [3:0][6:0]   row;
    logic [3:0][4:0]   shift;
    logic [3:0][10:0]  pattern;
  } entry_t;

  logic                   pending_valid;
  logic [7:0]             pending_start;
  logic [11:0]            pending_time;
  logic                   pending_dropped;
  logic                   pending_void;
  logic [1:0]             pending_seq;
  logic                   pending_locked;
  logic                   pending_clk;

  logic                   arrival;
  logic                   arrival_kept;
  logic                   arrival_dropped;
  entry_t                 arriving;

  entry_t [DEPTH-1:0]     entry;
  logic [DEPTH-1:0][7:0]  drops_before;
  logic [DEPTH-1:0]       wrapped_before;
  logic [DEPTH-1:0]       entry_clk;
  logic [7:0]             tail_drops;
  logic                   tail_wrapped;
  logic                   tail_present;
  logic [7:0]             tail_after_pop;
  logic                   tail_wrapped_after_pop;
  logic                   tail_clk;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             count;
  logic                   stored;
  logic                   head_drop_count;
  logic                   pop_entry;
  logic                   pop_tail;

  function automatic logic [2:0] ones(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // descriptor waiting for its locator result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (desc_valid) begin
      pending_valid <= 1'b1;
    end else if (loc_done) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_start <= desc_start_row;
    pending_time <= desc_time;
    pending_dropped <= desc_dropped;
    pending_void <= desc_void;
    pending_seq <= desc_seq;
    pending_locked <= desc_locked;
  end

  // located superframe
  assign arrival = loc_done && pending_valid && pending_locked;
  assign arrival_kept = arrival && !pending_dropped;
  assign arrival_dropped = arrival && pending_dropped;

  always_comb begin
    arriving.start = pending_start;
    arriving.end_time = pending_time;
    arriving.seq = pending_seq;
    arriving.voided = pending_void;
    arriving.bad = !(&loc_correctable);
    arriving.fix = loc_correctable & loc_nonzero;
    for (int c = 0; c < 4; c++) begin
      arriving.row[c] = 7'd65 - loc_pos[c][11:5];
      arriving.shift[c] = ~loc_pos[c][4:0];
      arriving.pattern[c] = loc_pattern[c];
    end
  end

  // head
  // dropped superframes hold no rows, so a run of them is kept as a count in front of the next
  // kept superframe (or at the tail) and the four entries only hold superframes with rows. A run
  // has no length limit, so the count wraps, and a flag set on the wrap keeps a long run from
  // reading as empty until the count is taken down through zero.
  assign stored = count != 3'd0;
  assign head_drop_count = drops_before[read_pointer] != 8'd0 || wrapped_before[read_pointer];
  assign tail_present = tail_drops != 8'd0 || tail_wrapped;

  always_comb begin
    if (stored) begin
      head_valid = 1'b1;
      head_dropped = head_drop_count;
      head_bad = entry[read_pointer].bad;
      head_time = entry[read_pointer].end_time;
      head_seq = entry[read_pointer].seq;
      head_void = entry[read_pointer].voided;
      head_start = entry[read_pointer].start;
      head_fix = entry[read_pointer].fix;
      head_row = entry[read_pointer].row;
      head_shift = entry[read_pointer].shift;
      head_pattern = entry[read_pointer].pattern;
    end else begin
      head_valid = tail_present || arrival;
      head_dropped = tail_present || arrival_dropped;
      head_bad = arriving.bad;
      head_time = arriving.end_time;
      head_seq = arriving.seq;
      head_void = arriving.voided;
      head_start = arriving.start;
      head_fix = arriving.fix;
      head_row = arriving.row;
      head_shift = arriving.shift;
      head_pattern = arriving.pattern;
    end
  end

  assign head_open = !stored;

  // a dropped superframe anywhere in the queue or on its way in. Entries that have left hold a
  // count of zero, so every entry can be looked at.
  always_comb begin
    holds_drop = tail_present || (pending_valid && pending_locked && pending_dropped)
                 || (desc_valid && desc_locked && desc_dropped);
    for (int e = 0; e < DEPTH; e++) begin
      holds_drop = holds_drop || drops_before[e] != 8'd0 || wrapped_before[e];
    end
  end

  assign ahead_valid = stored || (pending_valid && pending_locked && !pending_dropped);
  assign ahead_start = stored ? entry[read_pointer].start : pending_start;

  // pop and push
  assign pop_entry = pop && stored && !head_drop_count;
  assign pop_tail = pop && !stored && tail_present;
  assign tail_after_pop = tail_drops - 8'(pop_tail);
  assign tail_wrapped_after_pop = tail_wrapped && !(pop_tail && tail_drops == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop_entry) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (arrival_kept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count + 3'(arrival_kept) - 3'(pop_entry);
    end
  end

  // the tail count changes only on an arrival or on a pop from the tail
  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (arrival || pop_tail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_drops <= 8'd0;
      tail_wrapped <= 1'b0;
    end else if (arrival_kept) begin
      tail_drops <= 8'd0;
      tail_wrapped <= 1'b0;
    end else if (arrival_dropped) begin
      tail_drops <= tail_after_pop + 8'd1;
      tail_wrapped <= tail_wrapped_after_pop || tail_after_pop == 8'hFF;
    end else begin
      tail_drops <= tail_after_pop;
      tail_wrapped <= tail_wrapped_after_pop;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    entry_t     stored_entry;
    logic       push_entry;
    logic       drop_taken;
    logic [7:0] drops;
    logic       wrapped;
    logic       drops_clk;

    assign push_entry = arrival_kept && write_pointer == 2'(e);
    assign drop_taken = pop && stored && head_drop_count && read_pointer == 2'(e);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_entry <= arriving;
    end

    clock_gate u_drops_gate (
      .clk         (clk),
      .enable      (push_entry || drop_taken || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (drops_clk)
    );

    always_ff @(posedge drops_clk or negedge rst_n) begin
      if (!rst_n) begin
        drops <= 8'd0;
        wrapped <= 1'b0;
      end else if (push_entry) begin
        drops <= tail_after_pop;
        wrapped <= tail_wrapped_after_pop;
      end else begin
        drops <= drops - 8'd1;
        wrapped <= wrapped && drops != 8'd0;
      end
    end

    assign entry[e] = stored_entry;
    assign drops_before[e] = drops;
    assign wrapped_before[e] = wrapped;
  end

  // codeword events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corrected <= 3'd0;
      ev_uncorrectable <= 3'd0;
    end else begin
      ev_corrected <= 3'd0;
      ev_uncorrectable <= 3'd0;
      if (arrival) begin
        ev_corrected <= ones(loc_correctable & loc_nonzero);
        ev_uncorrectable <= ones(~loc_correctable);
      end
    end
  end

  // the buffer holds at most three superframes, so a kept superframe always finds an entry
  always_ff @(posedge clk) begin
    if (rst_n && arrival_kept) begin
      assert (count != 3'(DEPTH) || pop_entry);
    end
  end

endmodule
