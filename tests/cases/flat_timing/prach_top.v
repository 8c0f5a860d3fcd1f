module prach_top (clk, in, out);
 input clk;
 input in;
 output out;

 wire high;
 wire launch_q;
 wire [3:0] part_q;
 wire [12:0] late_clk;

 sg13g2_tiehi tie (.L_HI(high));

 // the launching register's clock passes twelve buffers, far more than the partitions' own
 assign late_clk[0] = clk;
 sg13g2_buf_1 delay0 (.A(late_clk[0]), .X(late_clk[1]));
 sg13g2_buf_1 delay1 (.A(late_clk[1]), .X(late_clk[2]));
 sg13g2_buf_1 delay2 (.A(late_clk[2]), .X(late_clk[3]));
 sg13g2_buf_1 delay3 (.A(late_clk[3]), .X(late_clk[4]));
 sg13g2_buf_1 delay4 (.A(late_clk[4]), .X(late_clk[5]));
 sg13g2_buf_1 delay5 (.A(late_clk[5]), .X(late_clk[6]));
 sg13g2_buf_1 delay6 (.A(late_clk[6]), .X(late_clk[7]));
 sg13g2_buf_1 delay7 (.A(late_clk[7]), .X(late_clk[8]));
 sg13g2_buf_1 delay8 (.A(late_clk[8]), .X(late_clk[9]));
 sg13g2_buf_1 delay9 (.A(late_clk[9]), .X(late_clk[10]));
 sg13g2_buf_1 delay10 (.A(late_clk[10]), .X(late_clk[11]));
 sg13g2_buf_1 delay11 (.A(late_clk[11]), .X(late_clk[12]));
 sg13g2_dfrbpq_1 launch (.CLK(late_clk[12]), .D(in), .RESET_B(high), .Q(launch_q));

 prach_part u_part0 (.clk(clk), .d(launch_q), .q(part_q[0]));
 prach_part u_part1 (.clk(clk), .d(part_q[0]), .q(part_q[1]));
 prach_part u_part2 (.clk(clk), .d(part_q[1]), .q(part_q[2]));
 prach_part u_part3 (.clk(clk), .d(part_q[2]), .q(part_q[3]));
 sg13g2_buf_1 drive (.A(part_q[3]), .X(out));
endmodule
