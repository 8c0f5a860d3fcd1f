module prach_part (clk, d, q);
 input clk;
 input d;
 output q;

 wire high;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 capture (.CLK(clk), .D(d), .RESET_B(high), .Q(q));
endmodule
