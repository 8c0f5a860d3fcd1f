module tiny_part (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire first_q;
  wire enable_out;

  sg13g2_dfrbpq_1 first (.CLK(clk), .D(scan_in), .RESET_B(enable_out), .Q(first_q));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(first_q), .RESET_B(enable_out), .Q(scan_out));
  sg13g2_buf_1 enable (.A(clk), .X(enable_out));
endmodule
