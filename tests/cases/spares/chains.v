module spares (scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock;
 wire reset_n;
 wire chain0_link;
 wire chain0_last;
 wire chain1_link;
 wire chain1_last;
 wire spare_001_low_0;

 sg13g2_tiehi keep_reset (.L_HI(reset_n));
 sg13g2_tielo keep_clock (.L_LO(clock));
 sg13g2_sdfrbpq_1 \chain0_first  (.Q(chain0_link),
    .CLK(clock),
    .RESET_B(reset_n),
    .SCD(scan_in[0]),
    .D(chain1_last),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_second  (.Q(chain0_last),
    .CLK(clock),
    .RESET_B(reset_n),
    .SCD(chain0_link),
    .D(chain0_link),
    .SCE(scan_en));
 sg13g2_and2_1 chain0_gate (.A(chain0_last),
    .B(scan_mode),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \chain1_first  (.Q(chain1_link),
    .CLK(clock),
    .RESET_B(reset_n),
    .SCD(scan_in[1]),
    .D(chain0_last),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_second  (.Q(chain1_last),
    .CLK(clock),
    .RESET_B(reset_n),
    .SCD(chain1_link),
    .D(chain1_link),
    .SCE(scan_en));
 sg13g2_and2_1 chain1_gate (.A(chain1_last),
    .B(scan_mode),
    .X(scan_out[1]));
 sg13g2_tielo spare_001_tie_0 (.L_LO(spare_001_low_0));
 sg13g2_sdfrbpq_1 spare_001_flop (.Q(),
    .CLK(spare_001_low_0),
    .RESET_B(spare_001_low_0),
    .SCD(spare_001_low_0),
    .D(spare_001_low_0),
    .SCE(spare_001_low_0));
 sg13g2_nand2_1 spare_001_nand (.A(spare_001_low_0),
    .B(spare_001_low_0),
    .Y());
endmodule
