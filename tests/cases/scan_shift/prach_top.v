module prach_top (smp0_valid, smp0_ready, smp0_i, smp0_q, smp0_beam, smp0_first,
    smp1_valid, smp1_ready, smp1_i, smp1_q, smp1_beam, smp1_first,
    smp2_valid, smp2_ready, smp2_i, smp2_q, smp2_beam, smp2_first,
    smp3_valid, smp3_ready, smp3_i, smp3_q, smp3_beam, smp3_first,
    rpt_valid, rpt_ready, rpt_data, clk, rst_n,
    hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready,
    hreadyout, hrdata, hresp, irq, tck, tms, tdi, tdo, trst_n,
    scan_en, test_mode, scan_in, scan_out);
 input smp0_valid, smp1_valid, smp2_valid, smp3_valid;
 output smp0_ready, smp1_ready, smp2_ready, smp3_ready;
 input [15:0] smp0_i, smp1_i, smp2_i, smp3_i;
 input [15:0] smp0_q, smp1_q, smp2_q, smp3_q;
 input [1:0] smp0_beam, smp1_beam, smp2_beam, smp3_beam;
 input smp0_first, smp1_first, smp2_first, smp3_first;
 output rpt_valid;
 input rpt_ready;
 output [63:0] rpt_data;
 input clk, rst_n, hclk, hresetn, hsel;
 input [15:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output [31:0] hrdata;
 output hresp, irq;
 input tck, tms, tdi;
 output tdo;
 input trst_n, scan_en, test_mode;
 input [19:0] scan_in;
 output [19:0] scan_out;

 wire high;

 sg13g2_tiehi tie (.L_HI(high));

 // one register a chain; chain 7's register is held in reset, as if test_mode did not bypass it
 sg13g2_sdfrbpq_1 chain0 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 chain4 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 chain5 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 chain6 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 chain7 (.CLK(clk), .D(1'b0), .RESET_B(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
 sg13g2_sdfrbpq_1 chain8 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[8]), .SCE(scan_en), .Q(scan_out[8]));
 sg13g2_sdfrbpq_1 chain9 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[9]), .SCE(scan_en), .Q(scan_out[9]));
 sg13g2_sdfrbpq_1 chain10 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[10]), .SCE(scan_en), .Q(scan_out[10]));
 sg13g2_sdfrbpq_1 chain11 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[11]), .SCE(scan_en), .Q(scan_out[11]));
 sg13g2_sdfrbpq_1 chain12 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[12]), .SCE(scan_en), .Q(scan_out[12]));
 sg13g2_sdfrbpq_1 chain13 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[13]), .SCE(scan_en), .Q(scan_out[13]));
 sg13g2_sdfrbpq_1 chain14 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[14]), .SCE(scan_en), .Q(scan_out[14]));
 sg13g2_sdfrbpq_1 chain15 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[15]), .SCE(scan_en), .Q(scan_out[15]));
 sg13g2_sdfrbpq_1 chain16 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[16]), .SCE(scan_en), .Q(scan_out[16]));
 sg13g2_sdfrbpq_1 chain17 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[17]), .SCE(scan_en), .Q(scan_out[17]));
 sg13g2_sdfrbpq_1 chain18 (.CLK(clk), .D(1'b0), .RESET_B(high), .SCD(scan_in[18]), .SCE(scan_en), .Q(scan_out[18]));
 sg13g2_sdfrbpq_1 chain19 (.CLK(hclk), .D(1'b0), .RESET_B(high), .SCD(scan_in[19]), .SCE(scan_en), .Q(scan_out[19]));
endmodule
