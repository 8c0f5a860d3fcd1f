module small (
  input  wire clk,
  input  wire rst_n,
  input  wire a,
  output wire y
);
  wire first;
  wire second;

  sg13g2_dfrbpq_1 first_reg (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(first));
  sg13g2_inv_1 invert (.A(first), .Y(second));
  sg13g2_dfrbpq_1 second_reg (.CLK(clk), .D(second), .RESET_B(rst_n), .Q(y));
endmodule
