module prach_part_mbist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_en,
  output logic [3:0]            ring_a_men,
  output logic [3:0]            ring_a_we,
  output logic [3:0][7:0]       ring_a_addr,
  output logic [3:0][31:0]      ring_a_din,
  output logic [3:0]            ring_b_men,
  output logic [3:0]            ring_b_we,
  output logic [3:0][7:0]       ring_b_addr,
  output logic [3:0][31:0]      ring_b_din,
  input  logic [3:0][31:0]      ring_b_dout,
  output logic [1:0]            prof_men,
  output logic [1:0]            prof_we,
  output logic [1:0][7:0]       prof_addr,
  output logic [1:0][63:0]      prof_din,
  input  logic [1:0][63:0]      prof_dout
);

  // The rings and the profile memories run the same sequence, so one
  // controller drives both and checks their read data as 32-bit words.
  logic       a_access;
  logic       b_access;
  logic       write;
  logic [7:0] address;
  logic       pattern;
  logic       march_done;
  logic       march_fail;

  prach_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .MEMORIES   (8)
  ) u_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (march_done),
    .fail    (march_fail),
    .a_men   (a_access),
    .b_men   (b_access),
    .we      (write),
    .addr    (address),
    .pattern (pattern),
    .a_dout  ({prof_dout, ring_b_dout}),
    .b_dout  ({prof_dout, ring_b_dout})
  );

  // Port A of a ring only writes in function, so it has no read data flops
  // and the rings are read through port B in every element.
  assign ring_a_men = {4{a_access & write}};
  assign ring_a_we = {4{write}};
  assign ring_a_addr = {4{address}};
  assign ring_a_din = {128{pattern}};
  assign ring_b_men = {4{b_access | (a_access & ~write)}};
  assign ring_b_we = 4'b0000;
  assign ring_b_addr = {4{address}};
  assign ring_b_din = '0;

  // single-port memories run the port B element on their only port
  assign prof_men = {2{a_access | b_access}};
  assign prof_we = {2{write}};
  assign prof_addr = {2{address}};
  assign prof_din = {128{pattern}};

  // group status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      bist_en <= run;
      done <= march_done;
      fail <= march_fail;
    end
  end

endmodule
