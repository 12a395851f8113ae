module splice_emit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [255:0]     beat_group,
  input  logic [255:0]     beat_rotated,
  input  logic             beat_a_last,
  input  logic             beat_b_valid,
  input  logic [5:0]       beat_keep,
  input  logic             beat_error,
  input  logic [31:0]      beat_check,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [255:0]     out_data,
  output logic [31:0]      out_keep,
  output logic             out_last,
  output logic             out_user
);

  logic           held_valid;
  logic           held_second;
  logic           abort_pending;
  logic [255:8]   held_group;
  logic [223:0]   held_rotated;
  logic           held_a_last;
  logic           held_b_valid;
  logic [5:0]     held_keep;
  logic           held_error;
  logic [31:0]    held_check;
  logic           fire;
  logic           release_held;
  logic [5:0]     keep_count;
  logic [255:0]   data_raw;
  logic           held_load;
  logic           held_clk;

  // The group beat is the group shifted down one byte, because the start block
  // brings seven bytes. Its last byte is the first byte of the following block.
  // A second beat keeps at most 27 bytes, so only bytes 0 to 27 of the rotated
  // blocks are held.
  assign data_raw = held_second ? {40'h0, held_rotated[223:8]} : {held_rotated[7:0], held_group};

  assign out_valid = abort_pending | held_valid;
  assign fire = out_valid & out_ready;
  assign out_last = abort_pending | held_second | held_a_last;
  assign keep_count = abort_pending ? 6'd0 : (out_last ? held_keep : 6'd32);
  assign out_user = abort_pending | (out_last & (held_error | |held_check));

  for (genvar m = 0; m < 32; m++) begin : g_byte
    assign out_keep[m] = 6'(m) < keep_count;
    assign out_data[8*m +: 8] = data_raw[8*m +: 8] & {8{out_keep[m]}};
  end

  assign release_held = fire & ~abort_pending & (held_second | ~held_b_valid);
  assign beat_ready = ~held_valid | release_held;

  // the abort beat goes first after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
      held_valid <= 1'b0;
    end else begin
      if (out_ready) begin
        abort_pending <= 1'b0;
      end
      if (beat_ready) begin
        held_valid <= beat_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      held_second <= 1'b0;
    end else if (fire & ~abort_pending) begin
      held_second <= 1'b1;
    end
  end

  // The held beat is read only while held_valid is set, so the gate also waits
  // for beat_valid and the beat stays put while the emitter is empty.
  assign held_load = beat_ready & beat_valid;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_group <= beat_group[255:8];
    held_rotated <= beat_rotated[223:0];
    held_a_last <= beat_a_last;
    held_b_valid <= beat_b_valid;
    held_keep <= beat_keep;
    held_error <= beat_error;
    held_check <= beat_check;
  end

endmodule
