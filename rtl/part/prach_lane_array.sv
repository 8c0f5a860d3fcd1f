module prach_lane_array #(
  parameter int N_LANES = 20
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               compute_enable,
  input  logic               acc_enable,
  input  logic               shadow_enable,
  input  logic               chain_enable,

  input  logic               lane_load,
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

  logic [N_LANES:0][7:0]    shadow_theta;
  logic [N_LANES:0][7:0]    shadow_increment;
  logic [N_LANES:0][16:0]   chain_i;
  logic [N_LANES:0][16:0]   chain_q;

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

  // the generator feeds the far end, results leave at lane 0
  assign shadow_theta[N_LANES]     = init_theta;
  assign shadow_increment[N_LANES] = init_increment;
  assign chain_i[N_LANES]          = '0;
  assign chain_q[N_LANES]          = '0;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
    always_ff @(posedge clk_shadow[l / GROUP_SIZE]) begin
      shadow_theta[l]     <= shadow_theta[l + 1];
      shadow_increment[l] <= shadow_increment[l + 1];
    end

    prach_lane u_lane (
      .clk_compute         (clk_compute[l / GROUP_SIZE]),
      .clk_acc             (clk_acc[l / GROUP_SIZE]),
      .clk_chain           (clk_chain[l / GROUP_SIZE]),
      .lane_load           (lane_load),
      .acc_first           (acc_first),
      .chain_load          (chain_load),
      .root                (root),
      .sample_i            (sample_i),
      .sample_q            (sample_q),
      .sample3_i           (sample3_i),
      .sample3_q           (sample3_q),
      .shadow_theta        (shadow_theta[l]),
      .shadow_increment    (shadow_increment[l]),
      .chain_i_in          (chain_i[l + 1]),
      .chain_q_in          (chain_q[l + 1]),
      .chain_i             (chain_i[l]),
      .chain_q             (chain_q[l])
    );
  end

  assign result_i = chain_i[0];
  assign result_q = chain_q[0];

endmodule
