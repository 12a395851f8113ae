module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [15:0] fail_map,
  output logic        bist_enable,
  output logic [1:0]  bist_bank,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [5:0]  bist_addr,
  output logic [1:0]  bist_background,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [7:0]  lane0_bist_fail,
  input  logic [7:0]  lane1_bist_fail
);

  // A_BIST_EN follows bist_enable three edges later and the macros must be idle at the edges around
  // its change, so the bus stays idle for four cycles after the rise and before the fall
  localparam logic [3:0] LEAD_IN_LAST = 4'd3;
  localparam logic [3:0] ENABLE_HOLD = 4'd4;

  // a read on the bus reaches fail_in seven edges later (frame buffer input register, channel input
  // register, macro, capture flop, sticky fail bit, frame buffer output register, fail_in), so the
  // last read is in fail_in at wait_count 7 of FINISH and the map is taken two cycles after that
  localparam logic [3:0] FAIL_WAIT = 4'd9;

  typedef enum logic [1:0] {
    IDLE,
    LEAD_IN,
    MARCH,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic [1:0]  bank;
  logic [1:0]  background;
  logic [2:0]  element;
  logic [5:0]  address;
  logic        second;
  logic [15:0] fail_in;
  logic        single;
  logic        write_step;
  logic        polarity;
  logic        descending;
  logic        element_end;
  logic        march_end;
  logic        run_end;
  logic        sequence_clk;
  logic        result_clk;

  // March C- elements
  // 0 up w0, 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up r0
  assign single = element == 3'd0 || element == 3'd5;
  assign write_step = element == 3'd0 || (element != 3'd5 && second);
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = address == 6'd63 && (single || second);
  assign march_end = element_end && element == 3'd5 && background == 2'd3 && bank == 2'd3;

  always_comb begin
    if (write_step) begin
      polarity = element == 3'd1 || element == 3'd3;
    end else begin
      polarity = element == 3'd2 || element == 3'd4;
    end
  end

  // sequencer clock
  // The gate is opened by start and busy rather than by bist_enable or the state, which sit behind
  // the gate. A gate held only by its own flops misses the start pulse and closes before the run ends.
  // Both gates also stay open in reset, because a simulation that starts with rst_n already low sees
  // no reset edge and resets these flops only at the clock.
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // sequence
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
    end else if (start) begin
      state <= LEAD_IN;
      wait_count <= 4'd0;
    end else begin
      case (state)
        LEAD_IN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == LEAD_IN_LAST) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          wait_count <= 4'd0;
          if (march_end) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == FAIL_WAIT) begin
            state <= IDLE;
          end
        end
        default: begin
          wait_count <= 4'd0;
        end
      endcase
    end
  end

  // address and element counters
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 2'd0;
      background <= 2'd0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
    end else if (state != MARCH) begin
      bank <= 2'd0;
      background <= 2'd0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
    end else begin
      if (single || second) begin
        address <= address + 6'd1;
      end
      if (!single) begin
        second <= !second;
      end
      if (element_end && element == 3'd5) begin
        element <= 3'd0;
        background <= background + 2'd1;
      end else if (element_end) begin
        element <= element + 3'd1;
      end
      if (element_end && element == 3'd5 && background == 2'd3) begin
        bank <= bank + 2'd1;
      end
    end
  end

  // bus output register
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_men <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= state == LEAD_IN || state == MARCH || (state == FINISH && wait_count < ENABLE_HOLD);
      bist_men <= state == MARCH && !start;
      bist_compare <= state == MARCH && !start && !write_step;
      bist_clear <= state == LEAD_IN && wait_count == LEAD_IN_LAST && !start;
    end
  end

  always_ff @(posedge sequence_clk) begin
    bist_bank <= bank;
    bist_wen <= write_step;
    bist_ren <= !write_step;
    bist_background <= background ^ {2{polarity}};
    if (descending) begin
      bist_addr <= ~address;
    end else begin
      bist_addr <= address;
    end
  end

  // results
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_in <= 16'h0000;
    end else begin
      fail_in <= {lane1_bist_fail, lane0_bist_fail};
    end
  end

  assign run_end = state == FINISH && wait_count == FAIL_WAIT;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start || run_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= 16'h0000;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= 16'h0000;
    end else begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= |fail_in;
      fail_map <= fail_in;
    end
  end

endmodule
