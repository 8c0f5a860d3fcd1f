// candidate store memory with data bit 17 stuck at 0, in place of the kit's model
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  reg [47:0] memory [0:255];
  reg [47:0] read_data;

  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [47:0] merged = (memory[address] & ~mask) | (data & mask);

  always @(posedge clock)
    if (enable && write) begin
      memory[address] <= merged & ~(48'd1 << 17);
      if (read)
        read_data <= merged & ~(48'd1 << 17);
    end else if (enable && read) begin
      read_data <= memory[address];
    end

  assign A_DOUT = read_data;

endmodule
