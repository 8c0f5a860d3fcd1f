module prach_detect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  output logic [3:0]       cand_grant,
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       cand_end,
  input  logic [3:0][47:0] cand_data,
  input  logic             launch_valid,
  input  logic [2:0]       launch_slot,
  input  logic [7:0]       launch_number,
  input  logic [15:0]      launch_active,
  output logic             release_valid,
  output logic [2:0]       release_slot,
  output logic [3:0]       part_ended,
  output logic             resolving,
  output logic             done_valid,
  output logic [7:0]       done_number,
  output logic             done_incomplete,
  output logic             done_overflow,
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [63:0]      rpt_data,
  input  logic             bist_en,
  input  logic [1:0]       cand_bist_men,
  input  logic [1:0]       cand_bist_we,
  input  logic [1:0][7:0]  cand_bist_addr,
  input  logic [1:0][47:0] cand_bist_din,
  output logic [1:0][47:0] cand_bist_dout,
  input  logic             queue_bist_men,
  input  logic             queue_bist_we,
  input  logic [7:0]       queue_bist_addr,
  input  logic [63:0]      queue_bist_din,
  output logic [63:0]      queue_bist_dout
);

  logic                    occasion_ready;
  logic                    occasion_queued;
  logic [7:0]              occasion_number;
  logic [15:0]             occasion_active;
  logic [15:0]             occasion_incomplete;
  logic [7:0]              occasion_overflow;
  logic [3:0][6:0]         occasion_count;
  logic                    occasion_done;
  logic                    read_next;
  logic                    read_en;
  logic [6:0]              read_addr;
  logic [1:0][46:0]        read_candidate;
  logic                    report_valid;
  logic [63:0]             report_data;
  logic                    report_ready;

  assign resolving = occasion_ready;

  prach_cand_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .cand_grant          (cand_grant),
    .cand_valid          (cand_valid),
    .cand_end            (cand_end),
    .cand_data           (cand_data),
    .launch_valid        (launch_valid),
    .launch_slot         (launch_slot),
    .launch_number       (launch_number),
    .launch_active       (launch_active),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .part_ended          (part_ended),
    .occasion_ready      (occasion_ready),
    .occasion_queued     (occasion_queued),
    .occasion_number     (occasion_number),
    .occasion_active     (occasion_active),
    .occasion_incomplete (occasion_incomplete),
    .occasion_overflow   (occasion_overflow),
    .occasion_count      (occasion_count),
    .occasion_done       (occasion_done),
    .read_next           (read_next),
    .read_en             (read_en),
    .read_addr           (read_addr),
    .read_data           (cand_bist_dout),
    .bist_en             (bist_en),
    .bist_men            (cand_bist_men),
    .bist_we             (cand_bist_we),
    .bist_addr           (cand_bist_addr),
    .bist_din            (cand_bist_din)
  );

  // bit 47 of a candidate word is stored as zero
  assign read_candidate[0] = cand_bist_dout[0][46:0];
  assign read_candidate[1] = cand_bist_dout[1][46:0];

  prach_resolver u_resolver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .occasion_ready      (occasion_ready),
    .occasion_number     (occasion_number),
    .occasion_active     (occasion_active),
    .occasion_incomplete (occasion_incomplete),
    .occasion_overflow   (occasion_overflow),
    .occasion_count      (occasion_count),
    .occasion_done       (occasion_done),
    .read_next           (read_next),
    .read_en             (read_en),
    .read_addr           (read_addr),
    .read_data           (read_candidate),
    .report_valid        (report_valid),
    .report_data         (report_data),
    .report_ready        (report_ready),
    .done_valid          (done_valid),
    .done_number         (done_number),
    .done_incomplete     (done_incomplete),
    .done_overflow       (done_overflow)
  );

  prach_report_queue u_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .write_valid         (report_valid),
    .write_data          (report_data),
    .write_first         (occasion_queued),
    .write_ready         (report_ready),
    .rpt_valid           (rpt_valid),
    .rpt_ready           (rpt_ready),
    .rpt_data            (rpt_data),
    .bist_en             (bist_en),
    .bist_men            (queue_bist_men),
    .bist_we             (queue_bist_we),
    .bist_addr           (queue_bist_addr),
    .bist_din            (queue_bist_din),
    .bist_dout           (queue_bist_dout)
  );

endmodule
