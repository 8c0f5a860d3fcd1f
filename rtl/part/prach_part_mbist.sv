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
  input  logic [3:0][31:0]      ring_a_dout,
  input  logic [3:0][31:0]      ring_b_dout,
  output logic [1:0]            prof_men,
  output logic [1:0]            prof_we,
  output logic [1:0][7:0]       prof_addr,
  output logic [1:0][63:0]      prof_din,
  input  logic [1:0][63:0]      prof_dout
);

  logic       ring_a_access;
  logic       ring_b_access;
  logic       ring_write;
  logic [7:0] ring_address;
  logic       ring_pattern;
  logic       ring_done;
  logic       ring_fail;
  logic       prof_a_access;
  logic       prof_b_access;
  logic       prof_write;
  logic [7:0] prof_address;
  logic       prof_pattern;
  logic       prof_done;
  logic       prof_fail;

  // symbol buffer rings
  prach_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .MEMORIES   (4)
  ) u_ring_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (ring_done),
    .fail    (ring_fail),
    .a_men   (ring_a_access),
    .b_men   (ring_b_access),
    .we      (ring_write),
    .addr    (ring_address),
    .pattern (ring_pattern),
    .a_dout  (ring_a_dout),
    .b_dout  (ring_b_dout)
  );

  assign ring_a_men = {4{ring_a_access}};
  assign ring_a_we = {4{ring_write}};
  assign ring_a_addr = {4{ring_address}};
  assign ring_a_din = {128{ring_pattern}};
  assign ring_b_men = {4{ring_b_access}};
  assign ring_b_we = 4'b0000;
  assign ring_b_addr = {4{ring_address}};
  assign ring_b_din = '0;

  // profile memories
  prach_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64),
    .MEMORIES   (2)
  ) u_prof_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (prof_done),
    .fail    (prof_fail),
    .a_men   (prof_a_access),
    .b_men   (prof_b_access),
    .we      (prof_write),
    .addr    (prof_address),
    .pattern (prof_pattern),
    .a_dout  (prof_dout),
    .b_dout  (prof_dout)
  );

  // single-port memories run the port B element on their only port
  assign prof_men = {2{prof_a_access | prof_b_access}};
  assign prof_we = {2{prof_write}};
  assign prof_addr = {2{prof_address}};
  assign prof_din = {128{prof_pattern}};

  // group status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      bist_en <= run;
      done <= ring_done & prof_done;
      fail <= ring_fail | prof_fail;
    end
  end

endmodule
