// The testbench names one instance and one read-data bit to hold stuck. Every other instance, and this one
// while target is empty, is the kit's behavioural memory as it stands.
package prach_sram_fault;
  string       target = "";
  bit          port_b = 1'b1;
  int unsigned bit_index = 0;
  bit          stuck_value = 1'b1;
  int unsigned revision = 0;
  int unsigned hits = 0;
endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] a_data;
  wire [31:0] b_data;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (a_data),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (b_data),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // stuck bit
  string       name;
  int unsigned seen;
  reg   [31:0] a_mask;
  reg   [31:0] b_mask;
  reg   [31:0] stuck;

  // A netlist escapes the flattened instance name, so backslashes and spaces are dropped before comparing.
  function automatic string plain(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++)
      if (text[index] != "\\" && text[index] != " ")
        result = {result, string'(text[index])};
    return result;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit holds(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The target is the partition's instance and the path inside it. A flattened netlist gives an instance name
  // a prefix of its own and may join the inner path into one name, so the partition and the inner path are
  // each matched from their first underscore on.
  function automatic bit chosen();
    string target;
    int    split;
    target = plain(prach_sram_fault::target);
    split = -1;
    for (int index = target.len() - 1; index >= 0; index--)
      if (target[index] == ".")
        split = index;
    if (split < 0)
      return ends_with(name, target);
    for (int first = 0; first < split; first++)
      if (target[first] == "_")
        for (int index = split + 1; index < target.len(); index++)
          if (target[index] == "_")
            return holds(name, target.substr(first, split))
                   && ends_with(name, target.substr(index, target.len() - 1));
    return 1'b0;
  endfunction

  initial begin
    name = plain($sformatf("%m"));
    seen = 0;
    a_mask = 32'h0;
    b_mask = 32'h0;
    stuck = 32'h0;
  end

  always @(posedge A_CLK)
    if (seen != prach_sram_fault::revision) begin
      seen = prach_sram_fault::revision;
      a_mask = 32'h0;
      b_mask = 32'h0;
      stuck = {32{prach_sram_fault::stuck_value}};
      if (chosen()) begin
        prach_sram_fault::hits++;
        if (prach_sram_fault::port_b)
          b_mask = 32'd1 << prach_sram_fault::bit_index;
        else
          a_mask = 32'd1 << prach_sram_fault::bit_index;
      end
    end

  assign A_DOUT = (a_data & ~a_mask) | (stuck & a_mask);
  assign B_DOUT = (b_data & ~b_mask) | (stuck & b_mask);

endmodule
