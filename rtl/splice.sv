module splice (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       pair_valid,
  input  logic [1:0][65:0] lane0_blk,
  input  logic [1:0][65:0] lane1_blk,
  input  logic [1:0]       lane0_bad,
  input  logic [1:0]       lane1_bad,
  output logic             pair_ready,
  input  logic             cut,
  output logic [255:0]     m_axis_tdata,
  output logic [31:0]      m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             ev_packet,
  output logic             ev_error_packet
);

  logic             head_valid;
  logic [3:0][63:0] head_payload;
  logic [3:0]       head_data;
  logic [3:0]       head_start;
  logic [3:0]       head_term;
  logic [3:0]       head_fill;
  logic [3:0][2:0]  head_count;
  logic [3:0]       head_bad;
  logic             head_cut;
  logic             head_pop;

  logic             beat_valid;
  logic             beat_ready;
  logic [3:0][63:0] beat_group;
  logic [3:0][63:0] beat_rotated;
  logic             beat_a_last;
  logic             beat_b_valid;
  logic [5:0]       beat_keep;
  logic             beat_error;
  logic [31:0]      beat_check;

  logic             emit_valid;
  logic             emit_ready;
  logic [255:0]     emit_data;
  logic [31:0]      emit_keep;
  logic             emit_last;
  logic             emit_user;

  splice_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .lane0_blk    (lane0_blk),
    .lane1_blk    (lane1_blk),
    .lane0_bad    (lane0_bad),
    .lane1_bad    (lane1_bad),
    .cut          (cut),
    .pair_ready   (pair_ready),
    .head_valid   (head_valid),
    .head_payload (head_payload),
    .head_data    (head_data),
    .head_start   (head_start),
    .head_term    (head_term),
    .head_fill    (head_fill),
    .head_count   (head_count),
    .head_bad     (head_bad),
    .head_cut     (head_cut),
    .head_pop     (head_pop)
  );

  splice_pack u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_payload (head_payload),
    .head_data    (head_data),
    .head_start   (head_start),
    .head_term    (head_term),
    .head_fill    (head_fill),
    .head_count   (head_count),
    .head_bad     (head_bad),
    .head_cut     (head_cut),
    .head_pop     (head_pop),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_group   (beat_group),
    .beat_rotated (beat_rotated),
    .beat_a_last  (beat_a_last),
    .beat_b_valid (beat_b_valid),
    .beat_keep    (beat_keep),
    .beat_error   (beat_error),
    .beat_check   (beat_check)
  );

  splice_emit u_emit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_group   (beat_group),
    .beat_rotated (beat_rotated),
    .beat_a_last  (beat_a_last),
    .beat_b_valid (beat_b_valid),
    .beat_keep    (beat_keep),
    .beat_error   (beat_error),
    .beat_check   (beat_check),
    .out_valid    (emit_valid),
    .out_ready    (emit_ready),
    .out_data     (emit_data),
    .out_keep     (emit_keep),
    .out_last     (emit_last),
    .out_user     (emit_user)
  );

  skid_buffer #(
    .WIDTH (290)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (emit_valid),
    .in_ready  (emit_ready),
    .in_data   ({emit_user, emit_last, emit_keep, emit_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata})
  );

  // packet events, one cycle after the last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet <= 1'b0;
      ev_error_packet <= 1'b0;
    end else begin
      ev_packet <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      ev_error_packet <= m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser;
    end
  end

endmodule
