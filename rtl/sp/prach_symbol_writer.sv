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

  localparam int BUFFER_DEPTH = 4;
  localparam int INDEX_WIDTH  = $clog2(BUFFER_DEPTH);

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

  // incoming word
  logic        word_write;
  logic [7:0]  word_addr;
  logic [31:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_push;
  logic        word_close;

  assign word_write = second_valid || (cmd_valid && cmd.write);
  assign word_addr  = second_valid ? cmd.addr + 8'd1 : cmd.addr;
  assign word_data  = second_valid ? placed[63:32] : placed[31:0];
  assign word_bytes = second_valid ? placed_bytes[7:4] : placed_bytes[3:0];
  assign word_push  = second_valid ? cmd.symbol_end : cmd_valid && cmd.marker;
  assign word_close = !second_valid;

  // write buffer shared by the rings
  // A word waits here when its ring is read in that cycle or still has older
  // words buffered. It is written in order in a later cycle in which its ring
  // is not read, so the read never waits.
  logic [BUFFER_DEPTH-1:0]        entry_valid;
  logic [BUFFER_DEPTH-1:0][1:0]   entry_ring;
  logic [BUFFER_DEPTH-1:0][7:0]   entry_addr;
  logic [BUFFER_DEPTH-1:0][31:0]  entry_data;
  logic [BUFFER_DEPTH-1:0][3:0]   entry_bytes;
  logic [BUFFER_DEPTH-1:0]        entry_push;
  logic [BUFFER_DEPTH-1:0]        entry_close;
  logic [BUFFER_DEPTH-1:0]        entry_first;
  logic [BUFFER_DEPTH-1:0]        entry_bank;
  logic [INDEX_WIDTH-1:0]         head;
  logic [INDEX_WIDTH-1:0]         tail;
  logic [3:0][INDEX_WIDTH:0]      pending;
  logic [3:0]                     ring_pending;

  logic       word_held;
  logic       enter;
  logic       direct_write;
  logic       direct_push;
  logic [1:0] head_ring;
  logic       drain;

  for (genvar ring = 0; ring < 4; ring++) begin : g_pending
    assign ring_pending[ring] = pending[ring] != '0;
  end

  assign word_held    = ring_pending[cmd.beam] || (word_write && ring_rd_en[cmd.beam]);
  assign enter        = (word_write || word_push) && word_held;
  assign direct_write = word_write && !word_held;
  assign direct_push  = word_push && !word_held;

  assign head_ring = entry_ring[head];
  assign drain     = entry_valid[head] && !ring_rd_en[head_ring];

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_ring[tail]  <= cmd.beam;
      entry_addr[tail]  <= word_addr;
      entry_data[tail]  <= word_data;
      entry_bytes[tail] <= word_write ? word_bytes : 4'b0000;
      entry_push[tail]  <= word_push;
      entry_close[tail] <= word_close;
      entry_first[tail] <= cmd.symbol_first;
      entry_bank[tail]  <= cmd.bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      pending     <= '0;
    end else begin
      if (enter) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + INDEX_WIDTH'(1);
      end
      if (drain) begin
        entry_valid[head] <= 1'b0;
        head              <= head + INDEX_WIDTH'(1);
      end
      for (int ring = 0; ring < 4; ring++) begin
        pending[ring] <= pending[ring]
                         + (INDEX_WIDTH+1)'(enter && cmd.beam == 2'(ring))
                         - (INDEX_WIDTH+1)'(drain && head_ring == 2'(ring));
      end
    end
  end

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

    // A ring with words buffered takes only the head of the buffer. A symbol
    // or close marker is queued in the cycle its last word reaches the ring,
    // so the correlator never reads a word that is still buffered.
    logic        ring_write;
    logic [7:0]  ring_write_addr;
    logic [31:0] ring_write_data;
    logic [3:0]  ring_write_bytes;
    logic        push;
    logic [2:0]  push_descriptor;

    always_comb begin
      if (ring_pending[beam]) begin
        ring_write       = drain && head_ring == 2'(beam) && entry_bytes[head] != 4'b0000;
        ring_write_addr  = entry_addr[head];
        ring_write_data  = entry_data[head];
        ring_write_bytes = entry_bytes[head];
        push             = drain && head_ring == 2'(beam) && entry_push[head];
        push_descriptor  = {entry_close[head], entry_first[head], entry_bank[head]};
      end else begin
        ring_write       = direct_write && cmd.beam == 2'(beam);
        ring_write_addr  = word_addr;
        ring_write_data  = word_data;
        ring_write_bytes = word_bytes;
        push             = direct_push && cmd.beam == 2'(beam);
        push_descriptor  = {word_close, cmd.symbol_first, cmd.bank};
      end
    end

    logic [3:0][2:0] queue;
    logic [1:0]      queue_write;
    logic [1:0]      queue_read;
    logic [2:0]      queue_count;
    logic [7:0]      read_start;
    logic [8:0]      held;

    always_ff @(posedge clk) begin
      if (push) begin
        queue[queue_write] <= push_descriptor;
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
        if (push) begin
          queue_write <= queue_write + 2'd1;
        end
        if (desc_pop[beam]) begin
          queue_read <= queue_read + 2'd1;
        end
        if (desc_pop[beam] && !desc_close[beam]) begin
          read_start <= read_start + 8'(SYMBOL_WORDS);
        end
        queue_count       <= queue_count + 3'(push) - 3'(desc_pop[beam]);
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
    assign ring_room[beam]  = held < 9'd256;

    logic [31:0] dout;

    prach_sram_1p_256x32 u_ring (
      .clk         (clk),
      .rst_n       (rst_n),
      .write       (ring_write),
      .write_addr  (ring_write_addr),
      .write_data  (ring_write_data),
      .write_bytes (ring_write_bytes),
      .read        (ring_rd_en[beam]),
      .read_addr   (ring_rd_addr[beam]),
      .read_data   (dout),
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
      ring_rd_data[beam] <= dout;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 3'd4));
    assert property (@(posedge clk) disable iff (!rst_n) held <= 9'd256);

    // A symbol is queued only once every word of it has left the buffer, so
    // no entry that stays in the buffer after this cycle addresses it. The
    // symbol follows those already in the queue, the oldest of which starts at
    // read_start.
    logic [7:0] queued_start;

    assign queued_start = read_start
                          + ({8{queue_count > 3'd0 && !queue[queue_read][2]}} & 8'(SYMBOL_WORDS))
                          + ({8{queue_count > 3'd1 && !queue[queue_read + 2'd1][2]}} & 8'(SYMBOL_WORDS))
                          + ({8{queue_count > 3'd2 && !queue[queue_read + 2'd2][2]}} & 8'(SYMBOL_WORDS));

    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_queued
      queued_buffered: assert property (@(posedge clk) disable iff (!rst_n)
        !(push && !push_descriptor[2]
          && entry_valid[slot] && entry_ring[slot] == 2'(beam) && entry_bytes[slot] != 4'b0000
          && !(drain && head == INDEX_WIDTH'(slot))
          && 8'(entry_addr[slot] - queued_start) < 8'(SYMBOL_WORDS)));
    end

    queued_entering: assert property (@(posedge clk) disable iff (!rst_n)
      !(push && !push_descriptor[2] && enter && word_write && cmd.beam == 2'(beam)
        && 8'(word_addr - queued_start) < 8'(SYMBOL_WORDS)));

  end

  // A read must never meet a word that is still to be written, since nothing
  // is forwarded from the buffer.
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
    assert property (@(posedge clk) disable iff (!rst_n)
      !(entry_valid[slot] && entry_bytes[slot] != 4'b0000
        && ring_rd_en[entry_ring[slot]] && ring_rd_addr[entry_ring[slot]] == entry_addr[slot]));

    // A word is written at most nine cycles after it reaches the writer, so
    // no entry stays for ten cycles.
    buffer_wait: assert property (@(posedge clk) disable iff (!rst_n)
      !(entry_valid[slot] && $past(entry_valid[slot], 1) && $past(entry_valid[slot], 2)
        && $past(entry_valid[slot], 3) && $past(entry_valid[slot], 4) && $past(entry_valid[slot], 5)
        && $past(entry_valid[slot], 6) && $past(entry_valid[slot], 7) && $past(entry_valid[slot], 8)
        && $past(entry_valid[slot], 9)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(word_write && ring_rd_en[cmd.beam] && ring_rd_addr[cmd.beam] == word_addr));
  assert property (@(posedge clk) disable iff (!rst_n) !(enter && entry_valid[tail]));
  assert property (@(posedge clk) disable iff (!rst_n) !(second_valid && cmd_valid));

endmodule
