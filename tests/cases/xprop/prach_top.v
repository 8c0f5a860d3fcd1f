`timescale 1ns/1ps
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

 // every output settles after reset but hresp, whose register has no reset
 reg hresp_q;
 always @(posedge hclk)
   if (hsel)
     hresp_q <= 1'b1;

 assign {smp0_ready, smp1_ready, smp2_ready, smp3_ready} = 4'b0;
 assign rpt_valid = 1'b0;
 assign rpt_data = 64'b0;
 assign hreadyout = 1'b1;
 assign hrdata = 32'b0;
 assign hresp = hresp_q;
 assign irq = 1'b0;
 assign tdo = 1'b0;
 assign scan_out = 20'b0;

 prach_part u_part0 ();
 prach_part u_part1 ();
 prach_part u_part2 ();
 prach_part u_part3 ();
endmodule

module prach_part (cand_valid, cand_end, cand_data, smp_ready, smp_dropped, occ_opened, occ_freed, mbist_done,
    mbist_fail);
 output cand_valid, cand_end;
 output [47:0] cand_data;
 output smp_ready, smp_dropped;
 output [7:0] occ_opened;
 output [7:0] occ_freed;
 output mbist_done, mbist_fail;

 assign {cand_valid, cand_end, cand_data, smp_ready, smp_dropped, occ_opened, occ_freed, mbist_done, mbist_fail} = '0;
endmodule
