module splice_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       pair_valid,
  input  logic [1:0][65:0] lane0_blk,
  input  logic [1:0][65:0] lane1_blk,
  input  logic [1:0]       lane0_bad,
  input  logic [1:0]       lane1_bad,
  input  logic             cut,
  output logic             pair_ready,
  output logic             head_valid,
  output logic [3:0][63:0] head_payload,
  output logic [3:0]       head_data,
  output logic [3:0]       head_start,
  output logic [3:0]       head_term,
  output logic [3:0]       head_fill,
  output logic [3:0][2:0]  head_count,
  output logic [3:0]       head_bad,
  output logic             head_cut,
  input  logic             head_pop
);

  // Pairs can still arrive for LAG cycles after pair_ready falls. A freed entry is
  // offered again one cycle later and refilled LAG cycles after that, so one entry a
  // cycle needs LAG + 2 entries: the head and four in the store.
  localparam int LAG = 3;
  localparam int DEPTH = 5;
  localparam int SLOT_WIDTH = 72;

  logic [3:0]                   slot_valid;
  logic [3:0][65:0]             slot_block;
  logic [3:0]                   slot_bad;
  logic [3:0][SLOT_WIDTH-1:0]   incoming;
  logic [3:0][SLOT_WIDTH-1:0]   head_entry;
  logic [3:0][3:0][SLOT_WIDTH-1:0] store_entry;
  logic [3:0]                   store_cut;
  logic [3:0]                   store_clk;
  logic                         store_load;
  logic                         head_load;
  logic                         head_clk;
  logic [1:0]                   read_pointer;
  logic [1:0]                   write_pointer;
  logic [2:0]                   stored;
  logic [2:0]                   stored_left;
  logic                         pairs_in;
  logic                         cut_alone;
  logic                         take;
  logic                         from_store;
  logic                         head_kept;
  logic                         mark_store;
  logic                         mark_loaded;
  logic                         mark_head;
  logic                         cut_entry;
  logic                         arrival;
  logic                         to_head;
  logic                         to_store;
  logic [LAG-2:0]               ready_history;
  logic [1:0]                   pending;
  logic [3:0]                   total;
  logic                         ready_next;

  // a single pair lands in slots 2 and 3, so the newest block always ends slot 3
  assign slot_valid = {pair_valid[0], pair_valid[0], pair_valid[1], pair_valid[1]};
  assign slot_block[0] = lane0_blk[0];
  assign slot_block[1] = lane1_blk[0];
  assign slot_block[2] = pair_valid[1] ? lane0_blk[1] : lane0_blk[0];
  assign slot_block[3] = pair_valid[1] ? lane1_blk[1] : lane1_blk[0];
  assign slot_bad[0] = lane0_bad[0];
  assign slot_bad[1] = lane1_bad[0];
  assign slot_bad[2] = pair_valid[1] ? lane0_bad[1] : lane0_bad[0];
  assign slot_bad[3] = pair_valid[1] ? lane1_bad[1] : lane1_bad[0];

  for (genvar j = 0; j < 4; j++) begin : g_slot
    splice_block_decode u_decode (
      .valid      (slot_valid[j]),
      .block      (slot_block[j]),
      .bad        (slot_bad[j]),
      .payload    (incoming[j][63:0]),
      .is_data    (incoming[j][64]),
      .is_start   (incoming[j][65]),
      .is_term    (incoming[j][66]),
      .is_fill    (incoming[j][67]),
      .term_count (incoming[j][70:68]),
      .is_bad     (incoming[j][71])
    );

    assign head_payload[j] = head_entry[j][63:0];
    assign head_data[j] = head_entry[j][64];
    assign head_start[j] = head_entry[j][65];
    assign head_term[j] = head_entry[j][66];
    assign head_fill[j] = head_entry[j][67];
    assign head_count[j] = head_entry[j][70:68];
    assign head_bad[j] = head_entry[j][71];
  end

  // A cut without blocks belongs after the newest stored blocks, so it marks the
  // newest entry and takes an entry of its own only when nothing is left.
  assign pairs_in = |pair_valid;
  assign cut_alone = cut & ~pairs_in;
  assign take = ~head_valid | head_pop;
  assign from_store = take & (stored != 3'd0);
  assign stored_left = stored - {2'b00, from_store};
  assign head_kept = head_valid & ~head_pop;
  assign mark_store = cut_alone & (stored_left != 3'd0);
  assign mark_loaded = cut_alone & from_store & (stored_left == 3'd0);
  assign mark_head = cut_alone & head_kept & (stored == 3'd0);
  assign cut_entry = cut_alone & ~mark_store & ~mark_loaded & ~mark_head;
  assign arrival = pairs_in | cut_entry;
  assign to_head = take & (stored == 3'd0) & arrival;
  assign to_store = arrival & ~to_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (take) begin
        head_valid <= from_store | to_head;
      end
      stored <= stored_left + {2'b00, to_store};
      if (from_store) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (to_store) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  assign head_load = from_store | to_head;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= from_store ? store_entry[read_pointer] : incoming;
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head_cut <= store_cut[read_pointer] | mark_loaded;
    end else if (to_head) begin
      head_cut <= cut;
    end else if (mark_head) begin
      head_cut <= 1'b1;
    end
  end

  // An entry is clocked only for a pair that stays in the store. A pair that goes
  // straight to the head leaves the entry at the write pointer free, so skipping
  // its write is never seen.
  assign store_load = pairs_in & ~to_head;

  for (genvar e = 0; e < 4; e++) begin : g_store
    logic [3:0][SLOT_WIDTH-1:0] entry;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_load && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (store_clk[e])
    );

    always_ff @(posedge store_clk[e]) begin
      entry <= incoming;
    end

    assign store_entry[e] = entry;
  end

  // The cut flag is still written for every arriving pair, at the write pointer,
  // which the credits keep free or being read into the head, so that its enable
  // does not wait for the pass. Only the pointer follows to_store.
  always_ff @(posedge clk) begin
    if (pairs_in) begin
      store_cut[write_pointer] <= cut;
    end
    if (mark_store) begin
      store_cut[write_pointer - 2'd1] <= 1'b1;
    end
  end

  // entries held, arriving, and promised by the last LAG ready cycles
  assign pending = {1'b0, pair_ready} + {1'b0, ready_history[0]} + {1'b0, ready_history[1]};
  assign total = {3'b000, head_valid} + {1'b0, stored} + {3'b000, pairs_in} + {2'b00, pending};
  assign ready_next = head_pop ? (total <= 4'(DEPTH)) : (total <= 4'(DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      pair_ready <= ready_next;
      ready_history <= {ready_history[LAG-3:0], pair_ready};
    end
  end

endmodule
