module prach_part
  import prach_part_pkg::*;
#(
  parameter int N_LANES = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [1:0]  smp_beam,
  input  logic        smp_first,
  output logic        smp_ready,
  output logic        smp_dropped,

  input  logic        cfg_valid,
  input  logic        cfg_bank,
  input  logic [1:0]  cfg_beam,
  input  logic [1:0]  cfg_word,
  input  logic [63:0] cfg_data,

  input  logic        occ_valid,
  input  logic [2:0]  occ_slot,
  input  logic [3:0]  occ_reps,
  input  logic [3:0]  occ_active,
  input  logic        occ_pending,
  input  logic        occ_full,
  input  logic [7:0]  occ_started,
  output logic [7:0]  occ_opened,
  output logic [7:0]  occ_freed,

  input  logic        cand_grant,
  output logic        cand_valid,
  output logic        cand_end,
  output logic [47:0] cand_data,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // the flow stitches the scan chains into the netlist
  assign scan_out = '0;

  logic reset_n;

  prach_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // memory bist pins
  logic bist_run;
  logic bist_done;
  logic bist_fail;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_run   <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_run   <= mbist_run;
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // sample window
  logic        head_valid;
  logic [1:0]  head_beam;
  logic        head_first;
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic        head_pop;
  logic        head_blocked;

  prach_part_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_beam     (smp_beam),
    .smp_first    (smp_first),
    .smp_ready    (smp_ready),
    .bist_run     (bist_run),
    .head_valid   (head_valid),
    .head_beam    (head_beam),
    .head_first   (head_first),
    .head_i       (head_i),
    .head_q       (head_q),
    .head_pop     (head_pop),
    .head_blocked (head_blocked)
  );

  // beam parameters
  logic [1:0][3:0][23:0] par_doppler;
  logic [1:0][3:0][15:0] par_doppler_rate;
  logic [1:0][3:0][7:0]  par_delay;
  logic [1:0][3:0][7:0]  par_cell;
  logic [1:0][3:0][7:0]  par_scale;
  logic [1:0][3:0][7:0]  par_zone;
  logic [1:0][3:0][7:0]  par_root0;
  logic [1:0][3:0][7:0]  par_root1;
  logic [1:0][3:0][5:0]  par_preamble0;
  logic [1:0][3:0][5:0]  par_preamble1;
  logic [1:0][3:0][7:0]  par_noise_scale;

  prach_param_bank u_param_bank (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_bank     (cfg_bank),
    .cfg_beam     (cfg_beam),
    .cfg_word     (cfg_word),
    .cfg_data     (cfg_data),
    .doppler      (par_doppler),
    .doppler_rate (par_doppler_rate),
    .delay        (par_delay),
    .cell_id      (par_cell),
    .scale        (par_scale),
    .zone         (par_zone),
    .root0        (par_root0),
    .root1        (par_root1),
    .preamble0    (par_preamble0),
    .preamble1    (par_preamble1),
    .noise_scale  (par_noise_scale)
  );

  // occasions
  logic [3:0]  ring_room;
  logic [3:0]  ring_alloc;
  logic [3:0]  ring_rewind;
  logic [6:0]  rewind_words;
  logic [3:0]  marker_popped;
  logic [3:0]  marker_popped_bank;
  logic        seq_valid;
  logic        seq_restart;
  logic [10:0] seq_count;
  logic [15:0] seq_i;
  logic [15:0] seq_q;
  write_cmd_t  seq_cmd;
  logic [3:0][1:0][1:0] bank_slot;
  logic [3:0][2:0]      slot_global;
  logic        load_valid;
  logic [1:0]  load_slot;
  logic        end_valid;
  logic [1:0]  end_slot;
  logic [3:0]  end_incomplete;
  logic        end_accept;

  prach_occasion_seq u_occasion_seq (
    .clk                (clk),
    .rst_n              (reset_n),
    .occ_valid          (occ_valid),
    .occ_slot           (occ_slot),
    .occ_reps           (occ_reps),
    .occ_active         (occ_active),
    .occ_pending        (occ_pending),
    .occ_full           (occ_full),
    .occ_started        (occ_started),
    .occ_opened         (occ_opened),
    .occ_freed          (occ_freed),
    .cfg_valid          (cfg_valid),
    .cfg_bank           (cfg_bank),
    .cfg_beam           (cfg_beam),
    .head_valid         (head_valid),
    .head_beam          (head_beam),
    .head_first         (head_first),
    .head_i             (head_i),
    .head_q             (head_q),
    .head_pop           (head_pop),
    .head_blocked       (head_blocked),
    .counting           (smp_ready),
    .smp_dropped        (smp_dropped),
    .ring_room          (ring_room),
    .ring_alloc         (ring_alloc),
    .ring_rewind        (ring_rewind),
    .rewind_words       (rewind_words),
    .marker_popped      (marker_popped),
    .marker_popped_bank (marker_popped_bank),
    .cmd_valid          (seq_valid),
    .cmd_restart        (seq_restart),
    .cmd_count          (seq_count),
    .cmd_i              (seq_i),
    .cmd_q              (seq_q),
    .cmd                (seq_cmd),
    .bank_slot          (bank_slot),
    .slot_global        (slot_global),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_incomplete     (end_incomplete),
    .end_accept         (end_accept)
  );

  // derotator
  logic        rot_valid;
  logic [23:0] rot_sample;
  write_cmd_t  rot_cmd;

  prach_derotator #(
    .TAG_WIDTH ($bits(write_cmd_t))
  ) u_derotator (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (seq_valid),
    .in_rotate    (seq_cmd.write),
    .in_restart   (seq_restart),
    .in_beam      (seq_cmd.beam),
    .in_bank      (seq_cmd.bank),
    .in_count     (seq_count),
    .in_i         (seq_i),
    .in_q         (seq_q),
    .in_tag       (seq_cmd),
    .doppler      (par_doppler),
    .doppler_rate (par_doppler_rate),
    .out_valid    (rot_valid),
    .out_sample   (rot_sample),
    .out_tag      (rot_cmd)
  );

  // symbol rings
  logic [3:0]       desc_valid;
  logic [3:0]       desc_close;
  logic [3:0]       desc_first;
  logic [3:0]       desc_bank;
  logic [3:0][7:0]  desc_start;
  logic [3:0]       desc_pop;
  logic [3:0]       ring_rd_en;
  logic [3:0][7:0]  ring_rd_addr;
  logic [3:0][31:0] ring_rd_data;

  logic             bist_en;
  logic [3:0]       ring_a_men;
  logic [3:0]       ring_a_we;
  logic [3:0][7:0]  ring_a_addr;
  logic [3:0][31:0] ring_a_din;
  logic [3:0]       ring_b_men;
  logic [3:0]       ring_b_we;
  logic [3:0][7:0]  ring_b_addr;
  logic [3:0][31:0] ring_b_din;

  prach_symbol_writer u_symbol_writer (
    .clk                (clk),
    .rst_n              (reset_n),
    .cmd_valid          (rot_valid),
    .cmd                (rot_cmd),
    .cmd_sample         (rot_sample),
    .ring_alloc         (ring_alloc),
    .ring_rewind        (ring_rewind),
    .rewind_words       (rewind_words),
    .ring_room          (ring_room),
    .marker_popped      (marker_popped),
    .marker_popped_bank (marker_popped_bank),
    .desc_valid         (desc_valid),
    .desc_close         (desc_close),
    .desc_first         (desc_first),
    .desc_bank          (desc_bank),
    .desc_start         (desc_start),
    .desc_pop           (desc_pop),
    .ring_rd_en         (ring_rd_en),
    .ring_rd_addr       (ring_rd_addr),
    .ring_rd_data       (ring_rd_data),
    .bist_en            (bist_en),
    .bist_a_men         (ring_a_men),
    .bist_a_we          (ring_a_we),
    .bist_a_addr        (ring_a_addr),
    .bist_a_din         (ring_a_din),
    .bist_b_men         (ring_b_men),
    .bist_b_we          (ring_b_we),
    .bist_b_addr        (ring_b_addr),
    .bist_b_din         (ring_b_din)
  );

  // correlation engine
  logic              corr_valid;
  logic              corr_ready;
  logic [45:0]       corr_data;
  logic [1:0]        prof_men;
  logic [1:0]        prof_we;
  logic [1:0][7:0]   prof_addr;
  logic [1:0][63:0]  prof_din;
  logic [1:0][63:0]  prof_dout;

  prach_correlator #(
    .N_LANES (N_LANES)
  ) u_correlator (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_close      (desc_close),
    .desc_first      (desc_first),
    .desc_bank       (desc_bank),
    .desc_start      (desc_start),
    .desc_pop        (desc_pop),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_rd_data),
    .par_root0       (par_root0),
    .par_root1       (par_root1),
    .par_delay       (par_delay),
    .par_cell        (par_cell),
    .par_scale       (par_scale),
    .par_zone        (par_zone),
    .par_preamble0   (par_preamble0),
    .par_preamble1   (par_preamble1),
    .par_noise_scale (par_noise_scale),
    .cand_valid      (corr_valid),
    .cand_ready      (corr_ready),
    .cand_data       (corr_data),
    .bist_en         (bist_en),
    .bist_men        (prof_men),
    .bist_we         (prof_we),
    .bist_addr       (prof_addr),
    .bist_din        (prof_din),
    .bist_dout       (prof_dout)
  );

  // candidate output
  prach_cand_queue u_cand_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (corr_valid),
    .in_ready       (corr_ready),
    .in_data        (corr_data),
    .bank_slot      (bank_slot),
    .slot_global    (slot_global),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .end_incomplete (end_incomplete),
    .end_accept     (end_accept),
    .cand_grant     (cand_grant),
    .cand_valid     (cand_valid),
    .cand_end       (cand_end),
    .cand_data      (cand_data)
  );

  // memory bist
  prach_part_mbist u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .run         (bist_run),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (bist_en),
    .ring_a_men  (ring_a_men),
    .ring_a_we   (ring_a_we),
    .ring_a_addr (ring_a_addr),
    .ring_a_din  (ring_a_din),
    .ring_b_men  (ring_b_men),
    .ring_b_we   (ring_b_we),
    .ring_b_addr (ring_b_addr),
    .ring_b_din  (ring_b_din),
    .ring_b_dout (ring_rd_data),
    .prof_men    (prof_men),
    .prof_we     (prof_we),
    .prof_addr   (prof_addr),
    .prof_din    (prof_din),
    .prof_dout   (prof_dout)
  );

endmodule
