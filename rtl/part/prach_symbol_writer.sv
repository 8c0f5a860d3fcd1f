module prach_symbol_writer
  import prach_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cmd_valid,
  input  write_cmd_t            cmd,
  input  logic [23:0]           cmd_sample,

  input  logic [3:0]            ring_alloc,
  input  logic [3:0]            ring_rewind,
  input  logic [6:0]            rewind_words,
  output logic [3:0]            ring_room,
  output logic [3:0]            marker_popped,
  output logic [3:0]            marker_popped_bank,

  output logic [3:0]            desc_valid,
  output logic [3:0]            desc_close,
  output logic [3:0]            desc_first,
  output logic [3:0]            desc_bank,
  output logic [3:0][7:0]       desc_start,
  input  logic [3:0]            desc_pop,

  input  logic [3:0]            ring_rd_en,
  input  logic [3:0][7:0]       ring_rd_addr,
  output logic [3:0][31:0]      ring_rd_data,

  input  logic                  bist_en,
  input  logic [3:0]            bist_a_men,
  input  logic [3:0]            bist_a_we,
  input  logic [3:0][7:0]       bist_a_addr,
  input  logic [3:0][31:0]      bist_a_din,
  input  logic [3:0]            bist_b_men,
  input  logic [3:0]            bist_b_we,
  input  logic [3:0][7:0]       bist_b_addr,
  input  logic [3:0][31:0]      bist_b_din
);

  // The derotator holds the sample and its command for one more cycle, in
  // which the second word of a straddling sample is written.
  logic second_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= cmd_valid && cmd.write && (cmd.phase == 2'd1 || cmd.phase == 2'd2);
    end
  end

  // sample placement over two words, with one enable per byte
  logic [4:0]  offset;
  logic [63:0] placed;
  logic [7:0]  placed_bytes;

  always_comb begin
    unique case (cmd.phase)
      2'd0: offset = 5'd0;
      2'd1: offset = 5'd24;
      2'd2: offset = 5'd16;
      default: offset = 5'd8;
    endcase
  end

  assign placed       = {40'd0, cmd_sample} << offset;
  assign placed_bytes = 8'b0000_0111 << offset[4:3];

  // port A, shared by the four rings and driven straight from the derotator's
  // output flops
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_data;
  logic [3:0]  port_bytes;
  logic [31:0] port_mask;

  assign port_write = second_valid || (cmd_valid && cmd.write);
  assign port_addr  = second_valid ? cmd.addr + 8'd1 : cmd.addr;
  assign port_data  = second_valid ? placed[63:32] : placed[31:0];
  assign port_bytes = second_valid ? placed_bytes[7:4] : placed_bytes[3:0];

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_mask
    assign port_mask[8*byte_index +: 8] = {8{port_bytes[byte_index]}};
  end

  // A symbol is queued at the edge of its last write, so the ring holds every
  // word of it before the correlator can see the descriptor. Close markers
  // take the same path to stay in order behind their symbols.
  logic       push;
  logic       push_close;
  logic [3:0] push_beam;
  logic [3:0] write_beam;

  assign push       = second_valid ? cmd.symbol_end : cmd_valid && cmd.marker;
  assign push_close = !second_valid;
  assign push_beam  = {3'b000, push} << cmd.beam;
  assign write_beam = {3'b000, port_write} << cmd.beam;

  // per-beam descriptor queue, free words and ring
  logic [3:0] pop_r;
  logic [3:0] pop_close_r;
  logic [3:0] pop_bank_r;

  // Space is counted one cycle late. A late allocation is harmless because
  // the sequencer issues at most one sample every eight cycles, and late
  // releases only make the count more cautious.
  logic [3:0] alloc_r;
  logic [3:0] rewind_r;
  logic [6:0] rewind_words_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_r  <= '0;
      rewind_r <= '0;
    end else begin
      alloc_r  <= ring_alloc;
      rewind_r <= ring_rewind;
    end
  end

  always_ff @(posedge clk) begin
    rewind_words_r <= rewind_words;
  end

  assign marker_popped      = pop_r & pop_close_r;
  assign marker_popped_bank = pop_bank_r;

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam

    logic [3:0][2:0] queue;
    logic [1:0]      queue_write;
    logic [1:0]      queue_read;
    logic [2:0]      queue_count;
    logic [7:0]      read_start;
    logic [8:0]      held;

    always_ff @(posedge clk) begin
      if (push_beam[beam]) begin
        queue[queue_write] <= {push_close, cmd.symbol_first, cmd.bank};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write       <= '0;
        queue_read        <= '0;
        queue_count       <= '0;
        read_start        <= '0;
        held              <= '0;
        pop_r[beam]       <= 1'b0;
        pop_close_r[beam] <= 1'b0;
        pop_bank_r[beam]  <= 1'b0;
      end else begin
        if (push_beam[beam]) begin
          queue_write <= queue_write + 2'd1;
        end
        if (desc_pop[beam]) begin
          queue_read <= queue_read + 2'd1;
        end
        if (desc_pop[beam] && !desc_close[beam]) begin
          read_start <= read_start + 8'(SYMBOL_WORDS);
        end
        queue_count       <= queue_count + 3'(push_beam[beam]) - 3'(desc_pop[beam]);
        pop_r[beam]       <= desc_pop[beam];
        pop_close_r[beam] <= desc_close[beam];
        pop_bank_r[beam]  <= desc_bank[beam];
        held              <= held + 9'(alloc_r[beam])
                             - (rewind_r[beam] ? 9'(rewind_words_r) : 9'd0)
                             - (pop_r[beam] && !pop_close_r[beam] ? 9'(SYMBOL_WORDS) : 9'd0);
      end
    end

    assign desc_valid[beam] = queue_count != 3'd0;
    assign {desc_close[beam], desc_first[beam], desc_bank[beam]} = queue[queue_read];
    assign desc_start[beam] = read_start;
    assign ring_room[beam]  = held != 9'd256;

    logic [31:0] dout_b;

    prach_sram_2p_256x32 u_ring (
      .clk         (clk),
      .a_en        (write_beam[beam]),
      .a_we        (1'b1),
      .a_addr      (port_addr),
      .a_din       (port_data),
      .a_mask      (port_mask),
      .a_dout      (),
      .b_en        (ring_rd_en[beam]),
      .b_we        (1'b0),
      .b_addr      (ring_rd_addr[beam]),
      .b_din       (32'd0),
      .b_mask      (32'd0),
      .b_dout      (dout_b),
      .bist_en     (bist_en),
      .bist_a_men  (bist_a_men[beam]),
      .bist_a_we   (bist_a_we[beam]),
      .bist_a_addr (bist_a_addr[beam]),
      .bist_a_din  (bist_a_din[beam]),
      .bist_b_men  (bist_b_men[beam]),
      .bist_b_we   (bist_b_we[beam]),
      .bist_b_addr (bist_b_addr[beam]),
      .bist_b_din  (bist_b_din[beam])
    );

    always_ff @(posedge clk) begin
      ring_rd_data[beam] <= dout_b;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(push_beam[beam] && queue_count == 3'd4));
    assert property (@(posedge clk) disable iff (!rst_n) !(write_beam[beam] && ring_rd_en[beam] && port_addr == ring_rd_addr[beam]));

  end

  assert property (@(posedge clk) disable iff (!rst_n) !(second_valid && cmd_valid));

endmodule
