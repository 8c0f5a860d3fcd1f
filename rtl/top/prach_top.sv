module prach_top (
  input  logic        smp0_valid,
  output logic        smp0_ready,
  input  logic [15:0] smp0_i,
  input  logic [15:0] smp0_q,
  input  logic [1:0]  smp0_beam,
  input  logic        smp0_first,
  input  logic        smp1_valid,
  output logic        smp1_ready,
  input  logic [15:0] smp1_i,
  input  logic [15:0] smp1_q,
  input  logic [1:0]  smp1_beam,
  input  logic        smp1_first,
  input  logic        smp2_valid,
  output logic        smp2_ready,
  input  logic [15:0] smp2_i,
  input  logic [15:0] smp2_q,
  input  logic [1:0]  smp2_beam,
  input  logic        smp2_first,
  input  logic        smp3_valid,
  output logic        smp3_ready,
  input  logic [15:0] smp3_i,
  input  logic [15:0] smp3_q,
  input  logic [1:0]  smp3_beam,
  input  logic        smp3_first,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        clk,
  input  logic        rst_n,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_rst_n;
  logic             host_rst_n;
  logic             host_up;
  logic             core_state_rst_n;
  logic             hold_seen;
  logic             core_up;
  logic             core_hold;
  logic             bist_hold;
  logic             irq_pending;

  logic [3:0]       smp_valid;
  logic [3:0]       smp_ready;
  logic [3:0][15:0] smp_i;
  logic [3:0][15:0] smp_q;
  logic [3:0][1:0]  smp_beam;
  logic [3:0]       smp_first;
  logic [3:0]       part_valid;
  logic [3:0][15:0] part_i;
  logic [3:0][15:0] part_q;
  logic [3:0][1:0]  part_beam;
  logic [3:0]       part_first;
  logic [3:0]       part_ready;
  logic [3:0]       part_dropped;

  logic [3:0]       cfg_valid;
  logic             cfg_bank;
  logic [1:0]       cfg_beam;
  logic [1:0]       cfg_word;
  logic [63:0]      cfg_data;
  logic             occ_valid;
  logic [2:0]       occ_slot;
  logic [7:0]       occ_number;
  logic [3:0]       occ_reps;
  logic [3:0][3:0]  occ_active;
  logic             occ_pending;
  logic             occ_full;
  logic [3:0][7:0]  occ_opened;
  logic [7:0]       occ_started;
  logic [3:0][7:0]  occ_freed;

  logic [3:0]       cand_grant;
  logic [3:0]       cand_valid;
  logic [3:0]       cand_end;
  logic [3:0][47:0] cand_data;
  logic             release_valid;
  logic             resolving;
  logic [2:0]       release_slot;
  logic [3:0]       part_ended;
  logic             done_valid;
  logic [7:0]       done_number;
  logic             done_incomplete;
  logic             done_overflow;

  logic [3:0]       mbist_run;
  logic [3:0]       mbist_done;
  logic [3:0]       mbist_fail;
  logic             bist_en;
  logic             table_men;
  logic             table_we;
  logic [5:0]       table_addr;
  logic [63:0]      table_din;
  logic [63:0]      table_dout;
  logic [1:0]       cand_men;
  logic [1:0]       cand_we;
  logic [1:0][7:0]  cand_addr;
  logic [1:0][47:0] cand_din;
  logic [1:0][47:0] cand_dout;
  logic             queue_men;
  logic             queue_we;
  logic [7:0]       queue_addr;
  logic [63:0]      queue_din;
  logic [63:0]      queue_dout;

  logic             cross_start;
  logic             cross_load;
  logic             cross_write;
  logic [8:0]       cross_addr;
  logic [31:0]      cross_wdata;
  logic             cross_idle;
  logic             cross_done;
  logic             cross_error;
  logic [31:0]      cross_rdata;
  logic             request_valid;
  logic             request_write;
  logic [8:0]       request_addr;
  logic [31:0]      request_wdata;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_rdata;

  logic             enable;
  logic             sched_push;
  logic [15:0]      sched_active;
  logic [3:0]       sched_reps;
  logic             sched_full;
  logic [2:0]       sched_level;
  logic [7:0]       next_number;
  logic             stage_write;
  logic [2:0]       stage_select;
  logic [31:0]      stage_wdata;
  logic [31:0]      stage_rdata;
  logic             commit_valid;
  logic [3:0]       commit_beam;
  logic             commit_done;
  logic             table_read_valid;
  logic [6:0]       table_read_select;
  logic             table_read_done;
  logic [31:0]      table_read_data;
  logic             push_request;
  logic [3:0]       push_beam;
  logic             push_grant;
  logic             push_busy;
  logic             push_valid;
  logic [5:0]       push_address;
  logic [63:0]      push_data;

  // resets
  prach_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  prach_reset_sync u_host_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // hresetn as a level in hclk, for the state that the crossing reads
  prach_sync u_host_state_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (host_up)
  );

  // core reset state in hclk
  // The reset synchronizer catches a pulse of any length. Its output asserts
  // asynchronously, so the slave and the crossing see the core's state only
  // through the pair behind it, which no reset clears
  prach_reset_sync u_core_state_reset (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_state_rst_n)
  );

  prach_sync u_core_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_state_rst_n),
    .q     (core_up)
  );

  prach_sync u_hold_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bist_hold),
    .q     (hold_seen)
  );

  // an edge behind core_up, so the rst_n that ends the hold never shows a
  // running core in between
  always_ff @(posedge hclk) begin
    core_hold <= hold_seen;
  end

  prach_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (host_rst_n),
    .d     (irq_pending),
    .q     (irq)
  );

  // host interface
  prach_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .rst_n       (host_rst_n),
    .host_up     (host_up),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .core_up     (core_up),
    .core_hold   (core_hold),
    .cross_load  (cross_load),
    .cross_start (cross_start),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_idle  (cross_idle),
    .cross_done  (cross_done),
    .cross_error (cross_error),
    .cross_rdata (cross_rdata)
  );

  prach_host_crossing u_host_crossing (
    .hclk             (hclk),
    .core_up          (core_up),
    .host_load        (cross_load),
    .host_start       (cross_start),
    .host_write       (cross_write),
    .host_addr        (cross_addr),
    .host_wdata       (cross_wdata),
    .host_idle        (cross_idle),
    .host_done        (cross_done),
    .host_error       (cross_error),
    .host_rdata       (cross_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  prach_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (bist_hold),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .enable            (enable),
    .irq_pending       (irq_pending),
    .sched_push        (sched_push),
    .sched_active      (sched_active),
    .sched_reps        (sched_reps),
    .sched_full        (sched_full),
    .sched_level       (sched_level),
    .next_number       (next_number),
    .stage_write       (stage_write),
    .stage_select      (stage_select),
    .stage_wdata       (stage_wdata),
    .stage_rdata       (stage_rdata),
    .commit_valid      (commit_valid),
    .commit_beam       (commit_beam),
    .commit_done       (commit_done),
    .table_read_valid  (table_read_valid),
    .table_read_select (table_read_select),
    .table_read_done   (table_read_done),
    .table_read_data   (table_read_data),
    .done_valid        (done_valid),
    .done_number       (done_number),
    .done_incomplete   (done_incomplete),
    .done_overflow     (done_overflow),
    .part_dropped      (part_dropped)
  );

  // beam table and schedule
  prach_beam_table u_beam_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stage_write  (stage_write),
    .stage_select (stage_select),
    .stage_wdata  (stage_wdata),
    .stage_rdata  (stage_rdata),
    .commit_valid (commit_valid),
    .commit_beam  (commit_beam),
    .commit_done  (commit_done),
    .read_valid   (table_read_valid),
    .read_select  (table_read_select),
    .read_done    (table_read_done),
    .read_data    (table_read_data),
    .push_request (push_request),
    .push_beam    (push_beam),
    .push_grant   (push_grant),
    .push_busy    (push_busy),
    .push_valid   (push_valid),
    .push_address (push_address),
    .push_data    (push_data),
    .bist_en      (bist_en),
    .bist_men     (table_men),
    .bist_we      (table_we),
    .bist_addr    (table_addr),
    .bist_din     (table_din),
    .dout         (table_dout)
  );

  prach_schedule u_schedule (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hold         (bist_hold),
    .enable       (enable),
    .sched_push   (sched_push),
    .sched_active (sched_active),
    .sched_reps   (sched_reps),
    .sched_full   (sched_full),
    .sched_level  (sched_level),
    .next_number  (next_number),
    .release_valid (release_valid),
    .release_slot (release_slot),
    .part_ended   (part_ended),
    .resolving    (resolving),
    .push_request (push_request),
    .push_beam    (push_beam),
    .push_grant   (push_grant),
    .push_busy    (push_busy),
    .push_valid   (push_valid),
    .push_address (push_address),
    .push_data    (push_data),
    .cfg_valid    (cfg_valid),
    .cfg_bank     (cfg_bank),
    .cfg_beam     (cfg_beam),
    .cfg_word     (cfg_word),
    .cfg_data     (cfg_data),
    .occ_valid    (occ_valid),
    .occ_slot     (occ_slot),
    .occ_number   (occ_number),
    .occ_reps     (occ_reps),
    .occ_active   (occ_active),
    .occ_pending  (occ_pending),
    .occ_full     (occ_full),
    .occ_opened   (occ_opened),
    .occ_started  (occ_started),
    .occ_freed    (occ_freed)
  );

  // samples
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_i     = {smp3_i, smp2_i, smp1_i, smp0_i};
  assign smp_q     = {smp3_q, smp2_q, smp1_q, smp0_q};
  assign smp_beam  = {smp3_beam, smp2_beam, smp1_beam, smp0_beam};
  assign smp_first = {smp3_first, smp2_first, smp1_first, smp0_first};
  assign {smp3_ready, smp2_ready, smp1_ready, smp0_ready} = smp_ready;

  prach_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hold       (bist_hold),
    .in_valid   (smp_valid),
    .in_ready   (smp_ready),
    .in_i       (smp_i),
    .in_q       (smp_q),
    .in_beam    (smp_beam),
    .in_first   (smp_first),
    .part_valid (part_valid),
    .part_i     (part_i),
    .part_q     (part_q),
    .part_beam  (part_beam),
    .part_first (part_first),
    .part_ready (part_ready)
  );

  // candidates and reports
  prach_detect u_detect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (bist_hold),
    .cand_grant      (cand_grant),
    .cand_valid      (cand_valid),
    .cand_end        (cand_end),
    .cand_data       (cand_data),
    .launch_valid    (occ_valid),
    .launch_slot     (occ_slot),
    .launch_number   (occ_number),
    .launch_active   (occ_active),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .part_ended      (part_ended),
    .resolving       (resolving),
    .done_valid      (done_valid),
    .done_number     (done_number),
    .done_incomplete (done_incomplete),
    .done_overflow   (done_overflow),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .bist_en         (bist_en),
    .cand_bist_men   (cand_men),
    .cand_bist_we    (cand_we),
    .cand_bist_addr  (cand_addr),
    .cand_bist_din   (cand_din),
    .cand_bist_dout  (cand_dout),
    .queue_bist_men  (queue_men),
    .queue_bist_we   (queue_we),
    .queue_bist_addr (queue_addr),
    .queue_bist_din  (queue_din),
    .queue_bist_dout (queue_dout)
  );

  // test access
  prach_test u_test (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_hold       (bist_hold),
    .part_mbist_run  (mbist_run),
    .part_mbist_done (mbist_done),
    .part_mbist_fail (mbist_fail),
    .bist_en         (bist_en),
    .table_men       (table_men),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_din       (table_din),
    .table_dout      (table_dout),
    .cand_men        (cand_men),
    .cand_we         (cand_we),
    .cand_addr       (cand_addr),
    .cand_din        (cand_din),
    .cand_dout       (cand_dout),
    .queue_men       (queue_men),
    .queue_we        (queue_we),
    .queue_addr      (queue_addr),
    .queue_din       (queue_din),
    .queue_dout      (queue_dout)
  );

  // partitions: NW, NE, SW, SE
  prach_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .smp_valid   (part_valid[0]),
    .smp_i       (part_i[0]),
    .smp_q       (part_q[0]),
    .smp_beam    (part_beam[0]),
    .smp_first   (part_first[0]),
    .smp_ready   (part_ready[0]),
    .smp_dropped (part_dropped[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_bank    (cfg_bank),
    .cfg_beam    (cfg_beam),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .occ_valid   (occ_valid),
    .occ_slot    (occ_slot),
    .occ_reps    (occ_reps),
    .occ_active  (occ_active[0]),
    .occ_pending (occ_pending),
    .occ_full    (occ_full),
    .occ_started (occ_started),
    .occ_opened  (occ_opened[0]),
    .occ_freed   (occ_freed[0]),
    .cand_grant  (cand_grant[0]),
    .cand_valid  (cand_valid[0]),
    .cand_end    (cand_end[0]),
    .cand_data   (cand_data[0]),
    .mbist_run   (mbist_run[0]),
    .mbist_done  (mbist_done[0]),
    .mbist_fail  (mbist_fail[0])
  );

  prach_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .smp_valid   (part_valid[1]),
    .smp_i       (part_i[1]),
    .smp_q       (part_q[1]),
    .smp_beam    (part_beam[1]),
    .smp_first   (part_first[1]),
    .smp_ready   (part_ready[1]),
    .smp_dropped (part_dropped[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_bank    (cfg_bank),
    .cfg_beam    (cfg_beam),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .occ_valid   (occ_valid),
    .occ_slot    (occ_slot),
    .occ_reps    (occ_reps),
    .occ_active  (occ_active[1]),
    .occ_pending (occ_pending),
    .occ_full    (occ_full),
    .occ_started (occ_started),
    .occ_opened  (occ_opened[1]),
    .occ_freed   (occ_freed[1]),
    .cand_grant  (cand_grant[1]),
    .cand_valid  (cand_valid[1]),
    .cand_end    (cand_end[1]),
    .cand_data   (cand_data[1]),
    .mbist_run   (mbist_run[1]),
    .mbist_done  (mbist_done[1]),
    .mbist_fail  (mbist_fail[1])
  );

  prach_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .smp_valid   (part_valid[2]),
    .smp_i       (part_i[2]),
    .smp_q       (part_q[2]),
    .smp_beam    (part_beam[2]),
    .smp_first   (part_first[2]),
    .smp_ready   (part_ready[2]),
    .smp_dropped (part_dropped[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_bank    (cfg_bank),
    .cfg_beam    (cfg_beam),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .occ_valid   (occ_valid),
    .occ_slot    (occ_slot),
    .occ_reps    (occ_reps),
    .occ_active  (occ_active[2]),
    .occ_pending (occ_pending),
    .occ_full    (occ_full),
    .occ_started (occ_started),
    .occ_opened  (occ_opened[2]),
    .occ_freed   (occ_freed[2]),
    .cand_grant  (cand_grant[2]),
    .cand_valid  (cand_valid[2]),
    .cand_end    (cand_end[2]),
    .cand_data   (cand_data[2]),
    .mbist_run   (mbist_run[2]),
    .mbist_done  (mbist_done[2]),
    .mbist_fail  (mbist_fail[2])
  );

  prach_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .smp_valid   (part_valid[3]),
    .smp_i       (part_i[3]),
    .smp_q       (part_q[3]),
    .smp_beam    (part_beam[3]),
    .smp_first   (part_first[3]),
    .smp_ready   (part_ready[3]),
    .smp_dropped (part_dropped[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_bank    (cfg_bank),
    .cfg_beam    (cfg_beam),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .occ_valid   (occ_valid),
    .occ_slot    (occ_slot),
    .occ_reps    (occ_reps),
    .occ_active  (occ_active[3]),
    .occ_pending (occ_pending),
    .occ_full    (occ_full),
    .occ_started (occ_started),
    .occ_opened  (occ_opened[3]),
    .occ_freed   (occ_freed[3]),
    .cand_grant  (cand_grant[3]),
    .cand_valid  (cand_valid[3]),
    .cand_end    (cand_end[3]),
    .cand_data   (cand_data[3]),
    .mbist_run   (mbist_run[3]),
    .mbist_done  (mbist_done[3]),
    .mbist_fail  (mbist_fail[3])
  );

  // the top's own chains are stitched in layout
  assign scan_out[19:16] = 4'd0;

endmodule
