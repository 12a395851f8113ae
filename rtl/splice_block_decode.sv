module splice_block_decode (
  input  logic        valid,
  input  logic [65:0] block,
  input  logic        bad,
  output logic [63:0] payload,
  output logic        is_data,
  output logic        is_start,
  output logic        is_term,
  output logic        is_fill,
  output logic [2:0]  term_count,
  output logic        is_bad
);

  logic       data_header;
  logic       control_header;
  logic [7:0] block_type;
  logic       term_type;

  assign data_header = block[1:0] == 2'b10;
  assign control_header = block[1:0] == 2'b01;
  assign block_type = block[9:2];

  // terminate types by byte count
  always_comb begin
    term_type = 1'b1;
    term_count = 3'd0;
    case (block_type)
      8'h87: term_count = 3'd0;
      8'h99: term_count = 3'd1;
      8'hAA: term_count = 3'd2;
      8'hB4: term_count = 3'd3;
      8'hCC: term_count = 3'd4;
      8'hD2: term_count = 3'd5;
      8'hE1: term_count = 3'd6;
      8'hFF: term_count = 3'd7;
      default: term_type = 1'b0;
    endcase
  end

  // idle, lane marker, other control and a broken sync header all count as fill
  assign is_data = valid & data_header;
  assign is_start = valid & control_header & (block_type == 8'h78);
  assign is_term = valid & control_header & term_type;
  assign is_fill = valid & ~data_header & ~is_start & ~is_term;
  assign is_bad = valid & (bad | ~(data_header | control_header));

  // Terminate bytes move down one lane and the start type byte is cleared, so that
  // every packet block fills an aligned 8-byte slot for both packing and the CRC.
  assign payload = is_term ? {8'h00, block[65:10]} : {block[65:10], is_start ? 8'h00 : block_type};

endmodule
