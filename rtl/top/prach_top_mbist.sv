module prach_top_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  output logic             done,
  output logic             fail,
  output logic             bist_en,
  output logic             table_men,
  output logic             table_we,
  output logic [5:0]       table_addr,
  output logic [63:0]      table_din,
  input  logic [63:0]      table_dout,
  output logic [1:0]       cand_men,
  output logic [1:0]       cand_we,
  output logic [1:0][7:0]  cand_addr,
  output logic [1:0][47:0] cand_din,
  input  logic [1:0][47:0] cand_dout,
  output logic             queue_men,
  output logic             queue_we,
  output logic [7:0]       queue_addr,
  output logic [63:0]      queue_din,
  input  logic [63:0]      queue_dout
);

  logic       table_a_access;
  logic       table_b_access;
  logic       table_pattern;
  logic       cand_a_access;
  logic       cand_b_access;
  logic       cand_write;
  logic [7:0] cand_address;
  logic       cand_pattern;
  logic       queue_a_access;
  logic       queue_b_access;
  logic       queue_pattern;
  logic [2:0] march_done;
  logic [2:0] march_fail;

  // beam table
  prach_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .MEMORIES   (1)
  ) u_table_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (march_done[0]),
    .fail    (march_fail[0]),
    .a_men   (table_a_access),
    .b_men   (table_b_access),
    .we      (table_we),
    .addr    (table_addr),
    .pattern (table_pattern),
    .a_dout  (table_dout),
    .b_dout  (table_dout)
  );

  // single-port memories run the port B element on their only port
  assign table_men = table_a_access | table_b_access;
  assign table_din = {64{table_pattern}};

  // candidate memories
  prach_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (48),
    .MEMORIES   (2)
  ) u_cand_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (march_done[1]),
    .fail    (march_fail[1]),
    .a_men   (cand_a_access),
    .b_men   (cand_b_access),
    .we      (cand_write),
    .addr    (cand_address),
    .pattern (cand_pattern),
    .a_dout  (cand_dout),
    .b_dout  (cand_dout)
  );

  assign cand_men = {2{cand_a_access | cand_b_access}};
  assign cand_we = {2{cand_write}};
  assign cand_addr = {2{cand_address}};
  assign cand_din = {96{cand_pattern}};

  // report queue
  prach_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64),
    .MEMORIES   (1)
  ) u_queue_march (
    .clk     (clk),
    .rst_n   (rst_n),
    .run     (run),
    .done    (march_done[2]),
    .fail    (march_fail[2]),
    .a_men   (queue_a_access),
    .b_men   (queue_b_access),
    .we      (queue_we),
    .addr    (queue_addr),
    .pattern (queue_pattern),
    .a_dout  (queue_dout),
    .b_dout  (queue_dout)
  );

  assign queue_men = queue_a_access | queue_b_access;
  assign queue_din = {64{queue_pattern}};

  // group status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      bist_en <= run;
      done <= &march_done;
      fail <= |march_fail;
    end
  end

endmodule
