// The single-port symbol buffer, with the testbench's stuck read-data bit on its only port. A fault that the
// testbench places on port A of a two-port ring, which only writes, has no counterpart here: the instance is
// matched and counted, and nothing is held. A stuck write-data bit of the single port is chosen on the command
// line instead (+write_fault=PATH +write_fault_bit=N +write_fault_value=V), for the memory test's own check.
package prach_sram_fault;
  string       target = "";
  bit          port_b = 1'b1;
  int unsigned bit_index = 0;
  bit          stuck_value = 1'b1;
  int unsigned revision = 0;
  int unsigned hits = 0;
endpackage

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input  [31:0] A_BIST_BM
);

  wire [31:0] data;

  // stuck write bit
  string       write_target;
  int unsigned write_bit;
  int unsigned write_value;
  reg   [31:0] write_mask;
  reg   [31:0] write_stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       ((A_DIN & ~write_mask) | (write_stuck & write_mask)),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (data),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  ((A_BIST_DIN & ~write_mask) | (write_stuck & write_mask)),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // stuck bit
  string       name;
  int unsigned seen;
  reg   [31:0] mask;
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
  function automatic bit chosen(input string path);
    string target;
    int    split;
    target = plain(path);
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
    mask = 32'h0;
    stuck = 32'h0;
    write_mask = 32'h0;
    write_stuck = 32'h0;
    if ($value$plusargs("write_fault=%s", write_target) && chosen(write_target)) begin
      if (!$value$plusargs("write_fault_bit=%d", write_bit))
        write_bit = 0;
      if (!$value$plusargs("write_fault_value=%d", write_value))
        write_value = 0;
      write_mask = 32'd1 << write_bit;
      write_stuck = {32{write_value[0]}};
      $display("write-data bit %0d of %s stuck at %0d", write_bit, name, write_value[0]);
    end
  end

  always @(posedge A_CLK)
    if (seen != prach_sram_fault::revision) begin
      seen = prach_sram_fault::revision;
      mask = 32'h0;
      stuck = {32{prach_sram_fault::stuck_value}};
      if (chosen(prach_sram_fault::target)) begin
        prach_sram_fault::hits++;
        if (prach_sram_fault::port_b)
          mask = 32'd1 << prach_sram_fault::bit_index;
      end
    end

  assign A_DOUT = (data & ~mask) | (stuck & mask);

endmodule
