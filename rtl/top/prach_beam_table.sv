module prach_beam_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage_write,
  input  logic [2:0]  stage_select,
  input  logic [31:0] stage_wdata,
  output logic [31:0] stage_rdata,
  input  logic        commit_valid,
  input  logic [3:0]  commit_beam,
  output logic        commit_done,
  input  logic        read_valid,
  input  logic [6:0]  read_select,
  output logic        read_done,
  output logic [31:0] read_data,

  input  logic        push_request,
  input  logic [3:0]  push_beam,
  output logic        push_grant,
  output logic        push_busy,
  output logic        push_valid,
  output logic [5:0]  push_address,
  output logic [63:0] push_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout
);

  logic [3:0][63:0] stage;
  logic             stage_stale;
  logic             running;

  logic             commit_pending;
  logic [3:0]       commit_target;
  logic             read_pending;
  logic [6:0]       read_target;

  logic             burst;
  logic             start_commit;
  logic             start_read;
  logic             start_push;
  logic             memory_enable;
  logic             memory_write;
  logic             memory_push;
  logic             memory_half;
  logic [5:0]       memory_addr;
  logic [63:0]      memory_dout;

  logic [1:0]       read_stage_valid;
  logic [1:0]       read_stage_push;
  logic [1:0]       read_stage_half;
  logic [1:0][5:0]  read_stage_addr;

  // core reset state as a level in clk
  prach_sync u_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (running)
  );

  // The table keeps its contents over rst_n, so nothing that drives the macro
  // or that a burst copies is reset asynchronously. A commit that has started
  // writes all four words before the reset acts on the staging words, and no
  // burst starts once running is low

  // staging words
  // the clear waits for a commit that is writing, even past a short reset
  always_ff @(posedge clk) begin
    if (!running) begin
      stage_stale <= 1'b1;
    end else if (!memory_write) begin
      stage_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_stale && !memory_write) begin
      stage <= '0;
    end else if (stage_write) begin
      if (stage_select[0]) begin
        stage[stage_select[2:1]][63:32] <= stage_wdata;
      end else begin
        stage[stage_select[2:1]][31:0] <= stage_wdata;
      end
    end
  end

  assign stage_rdata = stage_select[0] ? stage[stage_select[2:1]][63:32] : stage[stage_select[2:1]][31:0];

  // host requests wait here for the port
  // a target loads while nothing waits, so it is whole when its flag rises
  always_ff @(posedge clk) begin
    if (!running) begin
      commit_pending <= 1'b0;
      read_pending   <= 1'b0;
    end else begin
      if (commit_valid) begin
        commit_pending <= 1'b1;
      end else if (start_commit) begin
        commit_pending <= 1'b0;
      end
      if (read_valid) begin
        read_pending <= 1'b1;
      end else if (start_read) begin
        read_pending <= 1'b0;
      end
    end
    if (!commit_pending) begin
      commit_target <= commit_beam;
    end
    if (!read_pending) begin
      read_target <= read_select;
    end
  end

  // port sequencer
  // a commit and a push each hold the port for the four words of one beam,
  // so a push reads a beam entirely before or entirely after a commit to it
  assign start_commit = running & ~burst & commit_pending;
  assign start_read   = running & ~burst & ~commit_pending & read_pending;
  assign start_push   = running & ~burst & ~commit_pending & ~read_pending & push_request;
  assign push_grant   = start_push;

  always_ff @(posedge clk) begin
    if (burst) begin
      burst            <= (memory_addr[1:0] != 2'd2);
      memory_addr[1:0] <= memory_addr[1:0] + 2'd1;
    end else begin
      burst         <= start_commit | start_push;
      memory_enable <= start_commit | start_read | start_push;
      memory_write  <= start_commit;
      memory_push   <= start_push;
      memory_half   <= read_target[0];
      if (start_commit) begin
        memory_addr <= {commit_target, 2'd0};
      end else if (start_read) begin
        memory_addr <= read_target[6:1];
      end else begin
        memory_addr <= {push_beam, 2'd0};
      end
    end
  end

  assign commit_done = memory_enable & memory_write & (memory_addr[1:0] == 2'd3);

  prach_sram_1p_64x64 u_sram (
    .clk       (clk),
    .en        (memory_enable),
    .we        (memory_write),
    .addr      (memory_addr),
    .din       (stage[memory_addr[1:0]]),
    .mask      ({64{1'b1}}),
    .dout      (memory_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // read data flop, shared with the memory test
  always_ff @(posedge clk) begin
    dout <= memory_dout;
  end

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 2'd0;
      read_stage_push  <= 2'd0;
      read_stage_half  <= 2'd0;
      read_stage_addr  <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[0], memory_enable & ~memory_write};
      read_stage_push  <= {read_stage_push[0], memory_enable & memory_push};
      read_stage_half  <= {read_stage_half[0], memory_half};
      read_stage_addr  <= {read_stage_addr[0], memory_addr};
    end
  end

  assign push_busy    = (memory_enable & memory_push) | (|read_stage_push);
  assign push_valid   = read_stage_push[1];
  assign push_address = read_stage_addr[1];
  assign push_data    = dout;
  assign read_done    = read_stage_valid[1] & ~read_stage_push[1];
  assign read_data    = read_stage_half[1] ? dout[63:32] : dout[31:0];

  // a push reads its four words back to back, with no commit in between
  assert property (@(posedge clk) disable iff (!rst_n)
    memory_enable && memory_push && memory_addr[1:0] != 2'd0
      |-> $past(memory_enable && memory_push && !memory_write) && memory_addr[5:2] == $past(memory_addr[5:2]));

endmodule
