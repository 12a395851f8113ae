module register_file
  import demmin_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       access_write,
  input  logic [7:0] access_address,
  input  logic [7:0] access_data,
  output logic [7:0] read_data,

  output config_t    ring_config,
  input  logic       core_ready,
  input  status_t    status
);

  logic [7:0] status_byte;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_config.lane_enable <= CONFIG_DEFAULT.lane_enable;
    else if (access_write && access_address == 8'h01)
      ring_config.lane_enable <= access_data[1:0];

  // BIST_CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_config.bist_run <= CONFIG_DEFAULT.bist_run;
    else if (access_write && access_address == 8'h02)
      ring_config.bist_run <= access_data[0];

  assign status_byte = {1'b0, status.bist_fail, status.bist_done, status.bist_busy, core_ready, status.paired, status.locked};

  // read back
  always_comb
    case (access_address)
      8'h00:   read_data = RING_ID;
      8'h01:   read_data = {6'd0, ring_config.lane_enable};
      8'h02:   read_data = {7'd0, ring_config.bist_run};
      8'h03:   read_data = status_byte;
      8'h04:   read_data = status.bist_fail_map[7:0];
      8'h05:   read_data = status.bist_fail_map[15:8];
      8'h08:   read_data = status.counters[0];
      8'h09:   read_data = status.counters[1];
      8'h0A:   read_data = status.counters[2];
      8'h0B:   read_data = status.counters[3];
      8'h0C:   read_data = status.counters[4];
      8'h0D:   read_data = status.counters[5];
      8'h0E:   read_data = status.counters[6];
      8'h0F:   read_data = status.counters[7];
      8'h10:   read_data = status.counters[8];
      8'h11:   read_data = status.counters[9];
      default: read_data = 8'd0;
    endcase

endmodule
