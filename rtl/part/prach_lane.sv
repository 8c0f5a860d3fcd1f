module prach_lane (
  input  logic               clk_compute,
  input  logic               clk_acc,
  input  logic               clk_chain,

  input  logic               lane_load,
  input  logic               acc_first,
  input  logic               chain_load,
  input  logic [7:0]         root,

  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [13:0] sample3_i,
  input  logic signed [13:0] sample3_q,

  input  logic [7:0]         shadow_theta,
  input  logic [7:0]         shadow_increment,

  input  logic signed [16:0] chain_i_in,
  input  logic signed [16:0] chain_q_in,
  output logic signed [16:0] chain_i,
  output logic signed [16:0] chain_q
);

  logic [7:0]         theta;
  logic [7:0]         increment;
  logic signed [2:0]  ref_cos;
  logic signed [2:0]  ref_sin;
  logic               cos_negative;
  logic               sin_negative;
  logic [2:0]         cos_select;
  logic [2:0]         sin_select;

  logic signed [14:0] i_cos;
  logic signed [14:0] q_sin;
  logic signed [14:0] i_sin;
  logic signed [14:0] q_cos;
  logic signed [14:0] term_i;
  logic signed [14:0] term_q;
  logic               carry_i;
  logic               carry_q;

  // 22 bits hold 139 x 2048 x 5, the largest |RC| + |RS| being 5
  logic signed [21:0] acc_i;
  logic signed [21:0] acc_q;
  logic signed [21:0] base_i;
  logic signed [21:0] base_q;

  function automatic logic [7:0] add139(input logic [7:0] augend, input logic [7:0] addend);
    logic [8:0] total;
    total = {1'b0, augend} + {1'b0, addend};
    add139 = (total >= 9'd139) ? 8'(total - 9'd139) : total[7:0];
  endfunction

  // one-hot select of 1, 2 or 3 times the sample
  function automatic logic signed [14:0] scaled(input logic signed [11:0] value,
                                                input logic signed [13:0] triple,
                                                input logic [2:0] select);
    scaled = ({15{select[0]}} & 15'(value))
           | ({15{select[1]}} & (15'(value) <<< 1))
           | ({15{select[2]}} & 15'(triple));
  endfunction

  function automatic logic [2:0] one_hot(input logic signed [2:0] reference);
    case (reference)
      3'sd1, -3'sd1: one_hot = 3'b001;
      3'sd2, -3'sd2: one_hot = 3'b010;
      3'sd3, -3'sd3: one_hot = 3'b100;
      default:       one_hot = 3'b000;
    endcase
  endfunction

  // quadratic phase recursion
  always_ff @(posedge clk_compute) begin
    if (lane_load) begin
      theta     <= shadow_theta;
      increment <= shadow_increment;
    end else begin
      theta     <= add139(theta, increment);
      increment <= add139(increment, root);
    end
  end

  prach_zc_rom u_rom (
    .theta   (theta),
    .ref_cos (ref_cos),
    .ref_sin (ref_sin)
  );

  // reference as sign and magnitude, one cycle ahead of its sample
  always_ff @(posedge clk_compute) begin
    cos_negative <= ref_cos[2];
    sin_negative <= ref_sin[2];
    cos_select   <= one_hot(ref_cos);
    sin_select   <= one_hot(ref_sin);
  end

  assign i_cos = scaled(sample_i, sample3_i, cos_select);
  assign q_sin = scaled(sample_q, sample3_q, sin_select);
  assign i_sin = scaled(sample_i, sample3_i, sin_select);
  assign q_cos = scaled(sample_q, sample3_q, cos_select);

  // multiply, each negation being an inversion plus one with the second carry left to the accumulator
  assign term_i  = (i_cos ^ {15{cos_negative}}) + (q_sin ^ {15{~sin_negative}}) + 15'(cos_negative);
  assign term_q  = (i_sin ^ {15{sin_negative}}) + (q_cos ^ {15{cos_negative}}) + 15'(sin_negative);
  assign carry_i = ~sin_negative;
  assign carry_q = cos_negative;

  // accumulate, the first sample of a pass loading
  assign base_i = acc_first ? '0 : acc_i;
  assign base_q = acc_first ? '0 : acc_q;

  always_ff @(posedge clk_acc) begin
    acc_i <= base_i + 22'(term_i) + 22'(carry_i);
    acc_q <= base_q + 22'(term_q) + 22'(carry_q);
  end

  // results leave toward lane 0 in the cycle after the last sample
  always_ff @(posedge clk_chain) begin
    chain_i <= chain_load ? acc_i[21:5] : chain_i_in;
    chain_q <= chain_load ? acc_q[21:5] : chain_q_in;
  end

endmodule
