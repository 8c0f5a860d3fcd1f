module prach_correlator #(
  parameter int N_LANES = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             desc_valid,
  input  logic [3:0]             desc_close,
  input  logic [3:0]             desc_first,
  input  logic [3:0]             desc_bank,
  input  logic [3:0][7:0]        desc_start,
  output logic [3:0]             desc_pop,

  output logic [3:0]             ring_rd_en,
  output logic [3:0][7:0]        ring_rd_addr,
  input  logic [3:0][31:0]       ring_rd_data,

  input  logic [1:0][3:0][7:0]   par_root0,
  input  logic [1:0][3:0][7:0]   par_root1,
  input  logic [1:0][3:0][7:0]   par_delay,
  input  logic [1:0][3:0][7:0]   par_cell,
  input  logic [1:0][3:0][7:0]   par_scale,
  input  logic [1:0][3:0][7:0]   par_zone,
  input  logic [1:0][3:0][5:0]   par_preamble0,
  input  logic [1:0][3:0][5:0]   par_preamble1,
  input  logic [1:0][3:0][7:0]   par_noise_scale,

  output logic                   cand_valid,
  input  logic                   cand_ready,
  output logic [45:0]            cand_data,

  input  logic                   bist_en,
  input  logic [1:0]             bist_men,
  input  logic [1:0]             bist_we,
  input  logic [1:0][7:0]        bist_addr,
  input  logic [1:0][63:0]       bist_din,
  output logic [1:0][63:0]       bist_dout
);

  logic [3:0]         symbol_pop;
  logic [3:0]         search_pop;
  logic [3:0]         inflight;

  logic               reader_start;
  logic [1:0]         reader_beam;
  logic [7:0]         reader_addr;
  logic               reader_active;
  logic [1:0]         reader_current_beam;
  logic               reader_last;
  logic [7:0]         ring_addr;
  logic               fetch_first;
  logic               unpack_valid;
  logic               unpack_first;
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [13:0] sample3_i;
  logic signed [13:0] sample3_q;

  logic               init;
  logic [7:0]         init_root;
  logic               shadow_enable;
  logic               fill_first;
  logic [7:0]         root;
  logic [7:0]         init_theta;
  logic [7:0]         init_increment;

  logic               compute_enable;
  logic               acc_valid;
  logic               lane_load;
  logic               acc_last;
  logic [7:0]         lane_root;
  logic               chain_shift;
  logic signed [16:0] result_i;
  logic signed [16:0] result_q;

  logic               drain_start;
  logic [1:0]         drain_beam;
  logic               drain_slot;
  logic               drain_first_pass;
  logic               drain_last_pass;
  logic               drain_first_symbol;
  logic               drain_busy;
  logic [1:0]         drain_busy_beam;
  logic               quadrature;
  logic [16:0]        power;

  logic [1:0]         search_req;
  logic [1:0][7:0]    search_addr;
  logic [1:0]         search_grant;
  logic [1:0]         search_valid;
  logic [1:0][62:0]   search_data;

  logic               engine_start;
  logic [7:0]         base_addr;
  logic [5:0]         start_word;
  logic [1:0]         start_field;
  logic [7:0]         zone_last;
  logic [7:0]         noise_scale;
  logic [7:0]         scale;
  logic [1:0][5:0]    preamble;
  logic [1:0]         engine_busy;
  logic [1:0]         engine_cand_valid;
  logic [1:0][5:0]    engine_cand_preamble;
  logic [1:0][7:0]    engine_cand_timing;
  logic [1:0][20:0]   engine_cand_power;
  logic [1:0]         engine_cand_accept;

  assign desc_pop = symbol_pop | search_pop;

  prach_corr_control #(
    .N_LANES (N_LANES)
  ) u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .desc_valid          (desc_valid),
    .desc_close          (desc_close),
    .desc_first          (desc_first),
    .desc_bank           (desc_bank),
    .desc_start          (desc_start),
    .symbol_pop          (symbol_pop),
    .par_root0           (par_root0),
    .par_root1           (par_root1),
    .reader_start        (reader_start),
    .reader_beam         (reader_beam),
    .reader_addr         (reader_addr),
    .reader_active       (reader_active),
    .reader_current_beam (reader_current_beam),
    .reader_last         (reader_last),
    .fetch_first         (fetch_first),
    .unpack_valid        (unpack_valid),
    .unpack_first        (unpack_first),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .init                (init),
    .init_root           (init_root),
    .shadow_enable       (shadow_enable),
    .fill_first          (fill_first),
    .root                (root),
    .compute_enable      (compute_enable),
    .acc_valid           (acc_valid),
    .lane_load           (lane_load),
    .acc_last            (acc_last),
    .lane_root           (lane_root),
    .drain_start         (drain_start),
    .drain_beam          (drain_beam),
    .drain_slot          (drain_slot),
    .drain_first_pass    (drain_first_pass),
    .drain_last_pass     (drain_last_pass),
    .drain_first_symbol  (drain_first_symbol),
    .drain_busy          (drain_busy),
    .drain_busy_beam     (drain_busy_beam),
    .inflight            (inflight)
  );

  prach_symbol_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (reader_start),
    .start_beam   (reader_beam),
    .start_addr   (reader_addr),
    .active       (reader_active),
    .beam         (reader_current_beam),
    .last         (reader_last),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_addr),
    .ring_rd_data (ring_rd_data),
    .fetch_first  (fetch_first),
    .unpack_valid (unpack_valid),
    .unpack_first (unpack_first),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample3_i    (sample3_i),
    .sample3_q    (sample3_q)
  );

  // one address flop serves the four ring ports, the enables pick the beam
  assign ring_rd_addr = {4{ring_addr}};

  prach_ref_init u_ref_init (
    .clk       (clk),
    .init      (init),
    .init_root (init_root),
    .step      (shadow_enable),
    .root      (root),
    .theta     (init_theta),
    .increment (init_increment)
  );

  prach_lane_array #(
    .N_LANES (N_LANES)
  ) u_lanes (
    .clk            (clk),
    .scan_en        (scan_en),
    .compute_enable (compute_enable),
    .acc_enable     (acc_valid),
    .shadow_enable  (shadow_enable),
    .chain_enable   (acc_last || chain_shift),
    .feed_load      (fetch_first),
    .lane_load      (lane_load),
    .fill_first     (fill_first),
    .acc_first      (sample_first),
    .chain_load     (acc_last),
    .root           (lane_root),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample3_i      (sample3_i),
    .sample3_q      (sample3_q),
    .init_theta     (init_theta),
    .init_increment (init_increment),
    .result_i       (result_i),
    .result_q       (result_q)
  );

  prach_power u_power (
    .clk        (clk),
    .quadrature (quadrature),
    .result_i   (result_i),
    .result_q   (result_q),
    .power      (power)
  );

  prach_profile #(
    .N_LANES (N_LANES)
  ) u_profile (
    .clk                (clk),
    .rst_n              (rst_n),
    .drain_start        (drain_start),
    .start_beam         (drain_beam),
    .start_slot         (drain_slot),
    .start_first_pass   (drain_first_pass),
    .start_last_pass    (drain_last_pass),
    .start_first_symbol (drain_first_symbol),
    .busy               (drain_busy),
    .beam               (drain_busy_beam),
    .chain_shift        (chain_shift),
    .quadrature         (quadrature),
    .power              (power),
    .search_req         (search_req),
    .search_addr        (search_addr),
    .search_grant       (search_grant),
    .search_valid       (search_valid),
    .search_data        (search_data),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_dout          (bist_dout)
  );

  prach_search_control u_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .desc_valid           (desc_valid),
    .desc_close           (desc_close),
    .desc_bank            (desc_bank),
    .inflight             (inflight),
    .search_pop           (search_pop),
    .par_delay            (par_delay),
    .par_cell             (par_cell),
    .par_scale            (par_scale),
    .par_zone             (par_zone),
    .par_preamble0        (par_preamble0),
    .par_preamble1        (par_preamble1),
    .par_noise_scale      (par_noise_scale),
    .engine_start         (engine_start),
    .base_addr            (base_addr),
    .start_word           (start_word),
    .start_field          (start_field),
    .zone_last            (zone_last),
    .noise_scale          (noise_scale),
    .scale                (scale),
    .preamble             (preamble),
    .engine_busy          (engine_busy),
    .engine_cand_valid    (engine_cand_valid),
    .engine_cand_preamble (engine_cand_preamble),
    .engine_cand_timing   (engine_cand_timing),
    .engine_cand_power    (engine_cand_power),
    .engine_cand_accept   (engine_cand_accept),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_data            (cand_data)
  );

  for (genvar s = 0; s < 2; s++) begin : gen_search
    prach_peak_search u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (engine_start),
      .base_addr     (base_addr),
      .start_word    (start_word),
      .start_field   (start_field),
      .zone_last     (zone_last),
      .noise_scale   (noise_scale),
      .scale         (scale),
      .preamble      (preamble[s]),
      .busy          (engine_busy[s]),
      .read_req      (search_req[s]),
      .read_addr     (search_addr[s]),
      .read_grant    (search_grant[s]),
      .read_valid    (search_valid[s]),
      .read_data     (search_data[s]),
      .cand_valid    (engine_cand_valid[s]),
      .cand_preamble (engine_cand_preamble[s]),
      .cand_timing   (engine_cand_timing[s]),
      .cand_power    (engine_cand_power[s]),
      .cand_accept   (engine_cand_accept[s])
    );
  end

endmodule
