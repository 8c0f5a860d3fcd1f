module prach_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_bytes,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_we,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_we,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic [31:0] write_mask;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{write_bytes[byte_index]}};
  end

  // The macro keeps its last read word through a write with REN low, so the
  // flop after DOUT may load on every cycle.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (read ? read_addr : write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men | bist_b_men),
    .A_BIST_WEN  (bist_a_men & bist_a_we),
    .A_BIST_REN  (bist_b_men),
    .A_BIST_ADDR (bist_a_men ? bist_a_addr : bist_b_addr),
    .A_BIST_DIN  (bist_a_men ? bist_a_din : bist_b_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // one access per cycle on the single port
  assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_a_men && bist_b_men));
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_b_men && bist_b_we));

endmodule
