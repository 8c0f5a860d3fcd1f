module prach_lane (
  input  logic               clk_compute,
  input  logic               clk_acc,
  input  logic               clk_chain,

  input  logic               ref_load,
  input  logic               acc_first,
  input  logic               chain_load,

  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [13:0] sample3_i,
  input  logic signed [13:0] sample3_q,

  input  logic [5:0]         reference_in,
  input  logic [5:0]         shadow_reference,
  output logic [5:0]         reference,

  input  logic signed [16:0] chain_i_in,
  input  logic signed [16:0] chain_q_in,
  output logic signed [16:0] chain_i,
  output logic signed [16:0] chain_q
);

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

  // one-hot select of 1, 2 or 3 times the sample
  function automatic logic signed [14:0] scaled(input logic signed [11:0] value,
                                                input logic signed [13:0] triple,
                                                input logic [2:0] select);
    scaled = ({15{select[0]}} & 15'(value))
           | ({15{select[1]}} & (15'(value) <<< 1))
           | ({15{select[2]}} & 15'(triple));
  endfunction

  function automatic logic [2:0] one_hot(input logic [1:0] magnitude);
    case (magnitude)
      2'd1:    one_hot = 3'b001;
      2'd2:    one_hot = 3'b010;
      2'd3:    one_hot = 3'b100;
      default: one_hot = 3'b000;
    endcase
  endfunction

  // the reference moves one lane per sample, and the shadow starts each pass
  always_ff @(posedge clk_compute) begin
    reference <= ref_load ? shadow_reference : reference_in;
  end

  assign cos_negative = reference[5];
  assign cos_select   = one_hot(reference[4:3]);
  assign sin_negative = reference[2];
  assign sin_select   = one_hot(reference[1:0]);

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
