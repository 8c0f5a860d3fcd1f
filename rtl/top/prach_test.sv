module prach_test (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  input  logic             clk,
  input  logic             rst_n,
  output logic             bist_hold,
  output logic [3:0]       part_mbist_run,
  input  logic [3:0]       part_mbist_done,
  input  logic [3:0]       part_mbist_fail,
  output logic             bist_en,
  output logic             table_men,
  output logic             table_we,
  output logic [5:0]       table_addr,
  output logic [63:0]      table_din,
  input  logic [63:0]      table_dout,
  output logic [1:0]       cand_men,
  output logic [1:0]       cand_we,
  output logic [1:0][7:0]  cand_addr,
  output logic [1:0][47:0] cand_din,
  input  logic [1:0][47:0] cand_dout,
  output logic             queue_men,
  output logic             queue_we,
  output logic [7:0]       queue_addr,
  output logic [63:0]      queue_din,
  input  logic [63:0]      queue_dout
);

  logic       tap_rst_n;
  logic       test_logic_reset;
  logic       ijtag_select;
  logic       capture_dr;
  logic       shift_dr;
  logic       update_dr;
  logic       ijtag_tdo;
  logic [4:0] run_tck;
  logic [4:0] run;
  logic [3:0] part_done;
  logic [3:0] part_fail;
  logic       top_done;
  logic       top_fail;

  // tck domain, kept out of the scan chains
  prach_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tap_rst_n        (tap_rst_n),
    .test_logic_reset (test_logic_reset),
    .ijtag_select     (ijtag_select),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .ijtag_tdo        (ijtag_tdo)
  );

  prach_ijtag u_ijtag (
    .tck              (tck),
    .rst_n            (tap_rst_n),
    .test_logic_reset (test_logic_reset),
    .select           (ijtag_select),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .tdi              (tdi),
    .tdo              (ijtag_tdo),
    .run              (run_tck),
    .group_done       ({top_done, part_done}),
    .group_fail       ({top_fail, part_fail})
  );

  // run bits into clk
  prach_sync #(
    .WIDTH (5)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_tck),
    .q     (run)
  );

  // hold and partition spine flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      part_mbist_run <= 4'b0000;
      part_done <= 4'b0000;
      part_fail <= 4'b0000;
    end else begin
      if (|run) begin
        bist_hold <= 1'b1;
      end
      part_mbist_run <= run[3:0];
      part_done <= part_mbist_done;
      part_fail <= part_mbist_fail;
    end
  end

  // top memories
  prach_top_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run[4]),
    .done       (top_done),
    .fail       (top_fail),
    .bist_en    (bist_en),
    .table_men  (table_men),
    .table_we   (table_we),
    .table_addr (table_addr),
    .table_din  (table_din),
    .table_dout (table_dout),
    .cand_men   (cand_men),
    .cand_we    (cand_we),
    .cand_addr  (cand_addr),
    .cand_din   (cand_din),
    .cand_dout  (cand_dout),
    .queue_men  (queue_men),
    .queue_we   (queue_we),
    .queue_addr (queue_addr),
    .queue_din  (queue_din),
    .queue_dout (queue_dout)
  );

endmodule
