module ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,

  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic [7:0] read_data
);

  logic       stage1_valid;
  logic [7:0] stage1_data;
  logic [1:0] stage1_position;
  logic       stage2_valid;
  logic [7:0] stage2_data;
  logic [1:0] stage2_position;
  logic       hop_zero;
  logic       target;
  logic       write;
  logic [7:0] address;
  logic       command_byte;
  logic       decrement_hop;
  logic       respond;
  logic [7:0] forward_data;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       address_clk;
  logic       out_clk;

  // input stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;

  // a gap ends the frame, so the next byte is a hop byte
  always_ff @(posedge clk) begin
    stage1_position <= (stage1_valid && stage1_position != 2'd3) ? stage1_position + 2'd1 : 2'd0;
  end

  // the data bytes are read only beside their valid bits, so they load only with them
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // second stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;

  always_ff @(posedge clk) begin
    stage2_position <= stage1_position;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  // frame fields
  always_ff @(posedge clk)
    if (stage1_valid && stage1_position == 2'd0)
      hop_zero <= stage1_data == 8'd0;

  always_ff @(posedge clk)
    if (command_byte) begin
      target <= hop_zero && !stage1_data[7];
      write <= stage1_data[0];
    end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (stage1_valid && stage1_position == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    address <= stage1_data;

  assign command_byte = stage1_valid && stage1_position == 2'd1;

  // register access as the data byte passes
  assign access_write = stage1_valid && stage1_position == 2'd3 && target && write;
  assign access_address = address;
  assign access_data = stage1_data;

  // a byte leaves before its frame ends, so the valid pin tells whether the frame goes on: the hop changes
  // only if the address byte follows, and the response bit is set only if the data byte follows
  assign decrement_hop = command_byte && !stage1_data[7] && stage2_data != 8'd0 && in_valid;
  assign respond = target && stage1_valid && in_valid;

  always_comb
    case (stage2_position)
      2'd0:    forward_data = decrement_hop ? stage2_data - 8'd1 : stage2_data;
      2'd1:    forward_data = {stage2_data[7] | respond, stage2_data[6:0]};
      2'd3:    forward_data = target ? read_data : stage2_data;
      default: forward_data = stage2_data;
    endcase

  // output stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage2_valid;

  // open in reset too, because a simulation that starts with rst_n already low sees no reset edge
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n)
    if (!rst_n)
      out_data <= 8'd0;
    else
      out_data <= forward_data;

endmodule
