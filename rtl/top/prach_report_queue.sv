module prach_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_first,
  output logic        write_ready,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  level;
  logic        read_now;
  logic        write_now;
  logic        read_pending;
  logic        word_waiting;
  logic        move;
  logic        memory_en;
  logic [7:0]  memory_addr;
  logic [63:0] memory_dout;
  logic [63:0] read_word;

  // A read is issued only when its word can go on to the output register.
  // Reads and writes share the single port, and reads win unless another
  // occasion waits for the resolver, whose reports then go in one a cycle.
  assign move = word_waiting & ~rpt_valid & ~hold;
  assign read_now = ~hold & (level != 9'd0) & ~read_pending & (~word_waiting | move)
                    & ~(write_first & write_valid & ~level[8]);
  assign write_ready = ~read_now & ~level[8];
  assign write_now = write_valid & write_ready;

  assign memory_en = read_now | write_now;
  assign memory_addr = write_now ? write_pointer : read_pointer;

  prach_sram_1p_256x64 u_queue_sram (
    .clk       (clk),
    .en        (memory_en),
    .we        (write_now),
    .addr      (memory_addr),
    .din       (write_data),
    .mask      ({64{1'b1}}),
    .dout      (memory_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      read_pending <= 1'b0;
      word_waiting <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write_now};
      read_pointer <= read_pointer + {7'd0, read_now};
      level <= level + {8'd0, write_now} - {8'd0, read_now};
      read_pending <= read_now;
      word_waiting <= read_pending | (word_waiting & ~move);
      // rpt_ready drives only this flop to keep the east port path short, and
      // rpt_valid stays low for a cycle after each transfer as a result. A
      // word already offered stays through the BIST hold, since move waits for
      // the hold to end
      rpt_valid <= move | (rpt_valid & ~rpt_ready);
    end
  end

  // the macro keeps its last read word on dout through later write cycles,
  // so a word may wait in read_word while reports are still being written
  always_ff @(posedge clk) begin
    read_word <= memory_dout;
    if (move) begin
      rpt_data <= read_word;
    end
  end

  assign bist_dout = read_word;

endmodule
