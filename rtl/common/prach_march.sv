module prach_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter int MEMORIES = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 run,
  output logic                                 done,
  output logic                                 fail,
  output logic                                 a_men,
  output logic                                 b_men,
  output logic                                 we,
  output logic [ADDR_WIDTH-1:0]                addr,
  output logic                                 pattern,
  input  logic [MEMORIES-1:0][DATA_WIDTH-1:0]  a_dout,
  input  logic [MEMORIES-1:0][DATA_WIDTH-1:0]  b_dout
);

  localparam logic [ADDR_WIDTH-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = '1;

  logic                  started;
  logic [2:0]            element;
  logic                  ascending;
  logic [ADDR_WIDTH-1:0] step;
  logic                  word_end;
  logic                  element_end;
  logic [1:0]            a_check;
  logic [1:0]            b_check;
  logic [1:0]            expected;
  logic [1:0]            last_read;
  logic                  finished;
  logic                  a_mismatch;
  logic                  b_mismatch;

  // elements 0 to 2 ascend, 3 to 5 descend
  assign ascending = element < 3'd3;
  assign step = ascending ? ADDR_WIDTH'(1) : LAST_ADDRESS;
  assign word_end = we | b_men;
  assign element_end = word_end & (addr == (ascending ? LAST_ADDRESS : FIRST_ADDRESS));

  // odd elements write ones and expect zeros, even elements the reverse
  assign pattern = element[0];

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      element <= 3'd0;
      a_men <= 1'b0;
      b_men <= 1'b0;
      we <= 1'b0;
      addr <= FIRST_ADDRESS;
    end else if (!run) begin
      started <= 1'b0;
      element <= 3'd0;
      a_men <= 1'b0;
      b_men <= 1'b0;
      we <= 1'b0;
      addr <= FIRST_ADDRESS;
    end else if (!started) begin
      started <= 1'b1;
      a_men <= 1'b1;
      we <= 1'b1;
    end else if (a_men | b_men) begin
      if (!word_end) begin
        we <= 1'b1;
      end else if (!element_end) begin
        addr <= addr + step;
        we <= element == 3'd0;
      end else if (element == 3'd5) begin
        b_men <= 1'b0;
      end else begin
        element <= element + 3'd1;
        we <= 1'b0;
        if (element != 3'd2) begin
          addr <= addr + step;
        end
        // the last element reads back through port B
        if (element == 3'd4) begin
          a_men <= 1'b0;
          b_men <= 1'b1;
        end
      end
    end
  end

  // port B reads only in the last element, which expects zeros
  always_comb begin
    a_mismatch = 1'b0;
    b_mismatch = 1'b0;
    for (int m = 0; m < MEMORIES; m++) begin
      a_mismatch = a_mismatch | (expected[1] ? ~&a_dout[m] : |a_dout[m]);
      b_mismatch = b_mismatch | (|b_dout[m]);
    end
  end

  // check flags trail each read by two cycles to meet its data in the flop after DOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check <= 2'b00;
      b_check <= 2'b00;
      expected <= 2'b00;
      last_read <= 2'b00;
      finished <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else if (!run) begin
      a_check <= 2'b00;
      b_check <= 2'b00;
      expected <= 2'b00;
      last_read <= 2'b00;
      finished <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      a_check <= {a_check[0], a_men & ~we};
      b_check <= {b_check[0], b_men};
      expected <= {expected[0], ~element[0]};
      last_read <= {last_read[0], b_men & element_end};
      finished <= last_read[1];
      if ((a_check[1] & a_mismatch) | (b_check[1] & b_mismatch)) begin
        fail <= 1'b1;
      end
      // done rises one cycle after the last compare to let fail settle before both cross to tck
      if (finished) begin
        done <= 1'b1;
      end
    end
  end

endmodule
