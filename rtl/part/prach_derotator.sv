module prach_derotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_rotate,
  input  logic                  in_restart,
  input  logic [1:0]            in_beam,
  input  logic                  in_bank,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  input  logic [1:0][3:0][23:0] doppler,
  input  logic [1:0][3:0][15:0] doppler_rate,

  output logic                  out_valid,
  output logic [23:0]           out_sample,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  // One multiplier serves the four products of a sample on consecutive
  // cycles. The inputs must hold for four cycles after in_valid, the next
  // sample may follow four cycles later, and the result leaves seven cycles
  // after in_valid.
  logic [7:1] stage;
  logic       gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], in_valid};
    end
  end

  assign out_valid = stage[7];

  prach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || (|stage[6:1])),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // phase accumulators, updated on the cycle after the sample from the
  // registered parameters of its bank
  logic [3:0][23:0] phase;
  logic [3:0][23:0] step;
  logic [23:0]      start_step;
  logic [15:0]      rate;
  logic [9:0]       angle;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      angle      <= in_restart ? 10'd0 : phase[in_beam][23:14];
      start_step <= doppler[in_bank][in_beam];
      rate       <= doppler_rate[in_bank][in_beam];
    end
    if (stage[1] && in_rotate) begin
      phase[in_beam] <= in_restart ? start_step : phase[in_beam] + step[in_beam];
      step[in_beam]  <= (in_restart ? start_step : step[in_beam]) + {{8{rate[15]}}, rate};
    end
  end

  // one table serves both coefficients: C on the first cycle, S on the next
  logic               odd_quadrant;
  logic               negate;
  logic [10:0]        magnitude;
  logic signed [11:0] coefficient;

  assign odd_quadrant = angle[8];
  assign negate       = stage[1] ? (angle[9] ^ angle[8]) : angle[9];

  prach_sine_rom u_sine (
    .index (angle[7:0] ^ {8{stage[1] ^ odd_quadrant}}),
    .value (magnitude)
  );

  assign coefficient = negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // operands are registered so that the multiplier runs from flop to flop
  logic signed [11:0]   c1;
  logic signed [11:0]   s1;
  logic signed [15:0]   x_i;
  logic signed [15:0]   factor_x;
  logic signed [11:0]   factor_c;
  logic [TAG_WIDTH-1:0] tag;

  always_ff @(posedge gclk) begin
    if (stage[1]) begin
      c1  <= coefficient;
      x_i <= in_i;
    end
    if (stage[2]) begin
      s1 <= coefficient;
    end
    if (stage[3]) begin
      tag <= in_tag;
    end
  end

  // products in the order x_i C, x_q S, x_q C, x_i S
  always_ff @(posedge gclk) begin
    if (stage[1]) begin
      factor_x <= in_i;
      factor_c <= coefficient;
    end else if (stage[2]) begin
      factor_x <= in_q;
      factor_c <= coefficient;
    end else if (stage[3]) begin
      factor_x <= in_q;
      factor_c <= c1;
    end else begin
      factor_x <= x_i;
      factor_c <= s1;
    end
  end

  // the product is kept as two partial products and summed where it is used
  logic signed [20:0] product_low;
  logic signed [19:0] product_high;
  logic signed [27:0] product;
  logic signed [27:0] held;

  always_ff @(posedge gclk) begin
    product_low  <= $signed({1'b0, factor_x[7:0]}) * factor_c;
    product_high <= $signed(factor_x[15:8]) * factor_c;
    if (stage[3] || stage[5]) begin
      held <= product;
    end
  end

  assign product = 28'(product_low) + {product_high, 8'd0};

  // round and saturate to 12 bits, y_i after the second product and y_q after the fourth
  logic signed [13:0] wide;
  logic [11:0]        narrow;
  logic [11:0]        y_i;

  assign wide = stage[4] ? 14'((29'(held) + 29'(product) + 29'sd16384) >>> 15)
                         : 14'((29'(held) - 29'(product) + 29'sd16384) >>> 15);

  always_comb begin
    if (wide > 14'sd2047) begin
      narrow = 12'h7ff;
    end else if (wide < -14'sd2048) begin
      narrow = 12'h800;
    end else begin
      narrow = wide[11:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (stage[4]) begin
      y_i <= narrow;
    end
    if (stage[6]) begin
      out_sample <= {narrow, y_i};
    end
  end

  assign out_tag = tag;

endmodule
