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
  input  logic [10:0]           in_count,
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
  // cycles and then the beam's frequency offset. The samples must hold for
  // four cycles from in_valid and the rest of the inputs for eight, the next
  // sample may follow eight cycles later, and the result leaves six cycles
  // after in_valid with in_tag beside it.
  logic [6:1] stage;
  logic       gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], in_valid};
    end
  end

  assign out_valid = stage[6];

  prach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || (|stage[6:1])),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The phase step of sample n of an occasion is doppler + n * rate, so only
  // the phase is kept per beam. The multiplier forms n * rate after the four
  // sample products, and the phase moves on once all four coefficients have
  // been looked up from the old one.
  logic [3:0][23:0] phase;
  logic [23:0]      base;
  logic [9:0]       angle;
  logic [23:0]      offset;

  assign base  = in_restart ? 24'd0 : phase[in_beam];
  assign angle = base[23:14];

  always_ff @(posedge gclk) begin
    if (stage[6] && in_rotate) begin
      phase[in_beam] <= base + doppler[in_bank][in_beam] + offset;
    end
  end

  // one table serves both coefficients: C in cycles 0 and 2, S in 1 and 3
  logic               cosine;
  logic               odd_quadrant;
  logic               negate;
  logic [10:0]        magnitude;
  logic signed [11:0] coefficient;

  assign cosine       = in_valid || stage[2];
  assign odd_quadrant = angle[8];
  assign negate       = cosine ? (angle[9] ^ angle[8]) : angle[9];

  prach_sine_rom u_sine (
    .index (angle[7:0] ^ {8{cosine ^ odd_quadrant}}),
    .value (magnitude)
  );

  assign coefficient = negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // operands in the order x_i C, x_q S, x_q C, x_i S, rate n, registered so
  // that the multiplier runs from flop to flop
  logic signed [15:0] factor_x;
  logic signed [11:0] factor_c;

  always_ff @(posedge gclk) begin
    if (stage[4]) begin
      factor_x <= doppler_rate[in_bank][in_beam];
      factor_c <= {1'b0, in_count};
    end else begin
      factor_x <= (in_valid || stage[3]) ? in_i : in_q;
      factor_c <= coefficient;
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
    if (stage[2] || stage[4]) begin
      held <= product;
    end
  end

  assign product = 28'(product_low) + {product_high, 8'd0};
  assign offset  = product[23:0];

  // round and saturate to 12 bits, y_i after the second product and y_q after the fourth
  logic signed [13:0] wide;
  logic [11:0]        narrow;

  assign wide = stage[3] ? 14'((29'(held) + 29'(product) + 29'sd16384) >>> 15)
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

  // The output holds in the cycle of out_valid and the next one, until the
  // next sample's y_i, because the symbol writer reads it again for the second
  // word of a straddling sample.
  always_ff @(posedge gclk) begin
    if (stage[3]) begin
      out_sample[11:0] <= narrow;
    end
    if (stage[5]) begin
      out_sample[23:12] <= narrow;
    end
  end

  assign out_tag = in_tag;

endmodule
