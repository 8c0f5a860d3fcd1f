module prach_power (
  input  logic               clk,

  input  logic               quadrature,
  input  logic signed [16:0] result_i,
  input  logic signed [16:0] result_q,

  output logic [16:0]        power
);

  logic signed [16:0] operand;
  logic signed [8:0]  high;
  logic [7:0]         low;

  logic [14:0]        high_square;
  logic signed [16:0] cross_term;
  logic [15:0]        low_square;

  logic [30:0]        square_sum;
  logic [30:0]        square_i;
  logic [19:0]        scaled;

  // I and Q share one squarer on alternate cycles, and |I >>> 5| <= 44480 keeps h^2 below 2^15
  assign operand = quadrature ? result_q : result_i;
  assign high    = operand[16:8];
  assign low     = operand[7:0];

  // the signed high part needs no magnitude first, and the sum of the rows is never negative
  always_ff @(posedge clk) begin
    high_square <= 15'(high * high);
    cross_term  <= high * $signed({1'b0, low});
    low_square  <= low * low;
  end

  assign square_sum = {high_square, 16'b0} + 31'(cross_term <<< 9) + {15'b0, low_square};

  // the I square waits a cycle for the Q square
  always_ff @(posedge clk) begin
    if (quadrature) begin
      square_i <= square_sum;
    end
  end

  // scale to 17 bits and saturate, held for two cycles
  assign scaled = 20'(({1'b0, square_i} + {1'b0, square_sum}) >> 12);

  always_ff @(posedge clk) begin
    if (!quadrature) begin
      power <= (scaled[19:17] != 3'd0) ? 17'h1FFFF : scaled[16:0];
    end
  end

endmodule
