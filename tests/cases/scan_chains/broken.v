module prach_top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire high;
 wire first_q;
 wire second_q;
 wire third_q;
 wire stray;

 sg13g2_tiehi tie (.L_HI(high));

 // chain 0 is whole
 sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q));
 sg13g2_inv_1 flip (.A(first_q), .Y(stray));
 sg13g2_inv_1 flop (.A(stray), .Y(scan_out[0]));

 // chain 1 loses its way after the second register
 sg13g2_sdfrbpq_1 second (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(second_q));
 sg13g2_sdfrbpq_1 third (.CLK(clk), .D(second_q), .RESET_B(high), .SCD(1'b0), .SCE(scan_en), .Q(third_q));
 sg13g2_buf_1 drive (.A(third_q), .X(scan_out[1]));
endmodule
