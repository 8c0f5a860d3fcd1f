module prach_lane_array #(
  parameter int N_LANES = 20
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               compute_enable,
  input  logic               acc_enable,
  input  logic               shadow_enable,
  input  logic               chain_enable,

  input  logic               feed_load,
  input  logic               lane_load,
  input  logic               fill_first,
  input  logic               acc_first,
  input  logic               chain_load,
  input  logic [7:0]         root,

  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [13:0] sample3_i,
  input  logic signed [13:0] sample3_q,

  input  logic [7:0]         init_theta,
  input  logic [7:0]         init_increment,

  output logic signed [16:0] result_i,
  output logic signed [16:0] result_q
);

  localparam int GROUP_SIZE = 5;
  localparam int GROUPS     = (N_LANES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [GROUPS-1:0] clk_compute;
  logic [GROUPS-1:0] clk_acc;
  logic [GROUPS-1:0] clk_shadow;
  logic [GROUPS-1:0] clk_chain;

  logic [7:0]               capture_theta;
  logic [7:0]               capture_increment;
  logic [7:0]               theta;
  logic [7:0]               increment;
  logic signed [2:0]        ref_cos;
  logic signed [2:0]        ref_sin;
  logic signed [2:0]        next_cos;
  logic signed [2:0]        next_sin;

  logic [5:0]               generated;
  logic [N_LANES:1][5:0]    shadow_reference;
  logic [N_LANES-1:0][5:0]  reference;
  logic [N_LANES:0][16:0]   chain_i;
  logic [N_LANES:0][16:0]   chain_q;

  function automatic logic [7:0] add139(input logic [7:0] augend, input logic [7:0] addend);
    logic [8:0] total;
    total = {1'b0, augend} + {1'b0, addend};
    add139 = (total >= 9'd139) ? 8'(total - 9'd139) : total[7:0];
  endfunction

  // sign and magnitude of a quantized reference value
  function automatic logic [2:0] sign_magnitude(input logic signed [2:0] value);
    sign_magnitude = {value[2], value[2] ? 2'(-value) : value[1:0]};
  endfunction

  // clock gates per group
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    prach_clock_gate u_gate_compute (
      .clk         (clk),
      .enable      (compute_enable),
      .test_enable (scan_en),
      .gclk        (clk_compute[g])
    );

    prach_clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (acc_enable),
      .test_enable (scan_en),
      .gclk        (clk_acc[g])
    );

    prach_clock_gate u_gate_shadow (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gclk        (clk_shadow[g])
    );

    prach_clock_gate u_gate_chain (
      .clk         (clk),
      .enable      (chain_enable),
      .test_enable (scan_en),
      .gclk        (clk_chain[g])
    );
  end

  // lane 0 runs the quadratic phase recursion from the first value of each fill
  always_ff @(posedge clk_shadow[0]) begin
    if (fill_first) begin
      capture_theta     <= init_theta;
      capture_increment <= init_increment;
    end
  end

  always_ff @(posedge clk_compute[0]) begin
    if (feed_load) begin
      theta     <= capture_theta;
      increment <= capture_increment;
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

  assign generated = {sign_magnitude(ref_cos), sign_magnitude(ref_sin)};

  // lanes 1 and up shadow the fill, whose first value (lane 0's) drops off at lane 1
  prach_zc_rom u_fill_rom (
    .theta   (init_theta),
    .ref_cos (next_cos),
    .ref_sin (next_sin)
  );

  assign shadow_reference[N_LANES] = {sign_magnitude(next_cos), sign_magnitude(next_sin)};

  assign chain_i[N_LANES] = '0;
  assign chain_q[N_LANES] = '0;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
    logic [5:0] reference_in;
    logic [5:0] lane_shadow;

    if (l == 0) begin : gen_first
      assign reference_in = generated;
      assign lane_shadow  = generated;
    end else begin : gen_next
      assign reference_in = reference[l - 1];
      assign lane_shadow  = shadow_reference[l];

      always_ff @(posedge clk_shadow[l / GROUP_SIZE]) begin
        shadow_reference[l] <= shadow_reference[l + 1];
      end
    end

    prach_lane u_lane (
      .clk_compute      (clk_compute[l / GROUP_SIZE]),
      .clk_acc          (clk_acc[l / GROUP_SIZE]),
      .clk_chain        (clk_chain[l / GROUP_SIZE]),
      .ref_load         (lane_load),
      .acc_first        (acc_first),
      .chain_load       (chain_load),
      .sample_i         (sample_i),
      .sample_q         (sample_q),
      .sample3_i        (sample3_i),
      .sample3_q        (sample3_q),
      .reference_in     (reference_in),
      .shadow_reference (lane_shadow),
      .reference        (reference[l]),
      .chain_i_in       (chain_i[l + 1]),
      .chain_q_in       (chain_q[l + 1]),
      .chain_i          (chain_i[l]),
      .chain_q          (chain_q[l])
    );
  end

  assign result_i = chain_i[0];
  assign result_q = chain_q[0];

endmodule
