module prach_occasion_seq
  import prach_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        occ_valid,
  input  logic [7:0]  occ_number,
  input  logic [3:0]  occ_reps,
  input  logic [3:0]  occ_active,
  input  logic        occ_pending,
  input  logic [1:0]  occ_started,
  output logic [1:0]  occ_opened,

  input  logic        cfg_valid,
  input  logic        cfg_bank,

  input  logic        head_valid,
  input  logic [1:0]  head_beam,
  input  logic        head_first,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  output logic        head_pop,
  output logic        head_blocked,
  input  logic        counting,
  output logic        smp_dropped,

  input  logic [3:0]  ring_room,
  output logic [3:0]  ring_alloc,
  output logic [3:0]  ring_rewind,
  output logic [6:0]  rewind_words,
  input  logic [3:0]  marker_popped,
  input  logic [3:0]  marker_popped_bank,

  output logic        cmd_valid,
  output logic        cmd_restart,
  output logic [10:0] cmd_count,
  output logic [15:0] cmd_i,
  output logic [15:0] cmd_q,
  output write_cmd_t  cmd,

  output logic        load_valid,
  output logic        load_bank,
  output logic        end_valid,
  output logic        end_bank,
  output logic [7:0]  end_number,
  output logic [3:0]  end_incomplete,
  input  logic        end_accept
);

  localparam logic [7:0] LAST_SAMPLE = 8'(SYMBOL_SAMPLES - 1);

  // registered occasion pins
  logic       occ_valid_r;
  logic [7:0] occ_number_r;
  logic [3:0] occ_reps_r;
  logic [3:0] occ_active_r;
  logic       occ_pending_r;
  logic [1:0] occ_started_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_valid_r   <= 1'b0;
      occ_pending_r <= 1'b0;
      occ_started_r <= '0;
    end else begin
      occ_valid_r   <= occ_valid;
      occ_pending_r <= occ_pending;
      occ_started_r <= occ_started;
    end
  end

  always_ff @(posedge clk) begin
    occ_number_r <= occ_number;
    occ_reps_r   <= occ_reps;
    occ_active_r <= occ_active;
  end

  // occasion slots, indexed by bank
  logic [1:0]       loaded;
  logic [1:0]       opened;
  logic [1:0][7:0]  number;
  logic [1:0][3:0]  reps;
  logic [1:0][3:0]  active;
  logic [1:0][3:0]  joined;
  logic [1:0][3:0]  closed;
  logic [1:0][3:0]  incomplete;
  logic [1:0][3:0]  marker_due;
  logic [1:0][17:0] timer;
  logic             oldest;

  // beam collection state
  logic [3:0]      collecting;
  logic [3:0]      beam_slot;
  logic [3:0][7:0] sample_index;
  logic [3:0][3:0] symbol_count;
  logic [3:0][7:0] symbol_start;
  logic [2:0]      spacing;
  logic            taking;

  // window limits in units of 1,024 counted cycles, registered because one
  // cycle more or less does not matter here
  logic [1:0] missing_due;
  logic [1:0] window_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_due <= '0;
      window_due  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        missing_due[s] <= timer[s][17:10] >= 8'd5;
        window_due[s]  <= timer[s][17:10] >= {1'b0, reps[s], 3'b000} + {3'b000, reps[s], 1'b0} + 8'd10;
      end
    end
  end

  // The head stays in the ingress until the derotator has taken its four
  // operands, and only the sample behind it counts as a new head.
  logic head_fresh;

  assign head_fresh = head_valid && !taking;

  // close requests
  logic [1:0][3:0] in_slot;
  logic [1:0][3:0] complete_request;
  logic [1:0][3:0] close_request;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        in_slot[s][b]      = collecting[b] && beam_slot[b] == 1'(s);
        complete_request[s][b] = in_slot[s][b] && symbol_count[b] == reps[s];
        close_request[s][b]    = complete_request[s][b]
                             || (in_slot[s][b] && window_due[s])
                             || (in_slot[s][b] && head_fresh && head_first && head_beam == 2'(b))
                             || (opened[s] && missing_due[s] && active[s][b] && !joined[s][b] && !closed[s][b]);
      end
    end
  end

  logic       close_any;
  logic       close_slot;
  logic [1:0] close_beam;

  always_comb begin
    close_any  = 1'b0;
    close_slot = 1'b0;
    close_beam = 2'd0;
    for (int index = 7; index >= 0; index--) begin
      if (close_request[index / 4][index % 4]) begin
        close_any  = 1'b1;
        close_slot = 1'(index / 4);
        close_beam = 2'(index % 4);
      end
    end
  end

  logic close_go;
  logic close_in_slot;
  logic close_marker;

  assign close_go      = spacing == 3'd0 && close_any;
  assign close_in_slot = in_slot[close_slot][close_beam];
  assign close_marker  = close_in_slot && symbol_count[close_beam] != 4'd0;

  // words of the partial symbol, ceil(3n / 4)
  assign rewind_words = 7'(({2'b00, sample_index[close_beam]} + {1'b0, sample_index[close_beam], 1'b0} + 10'd3) >> 2);

  always_comb begin
    ring_rewind = '0;
    ring_rewind[close_beam] = close_go && close_in_slot;
  end

  // head sample
  logic [1:0] avail;
  logic       found;
  logic       found_slot;
  logic       head_join;
  logic       head_write;
  logic       head_hold;
  logic       head_space;
  logic       head_go;
  logic       issue;
  logic       drop;
  logic [7:0] index_now;
  logic       last;
  logic       need_word;
  logic       slot_now;
  logic [7:0] word_offset;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      avail[s] = loaded[s] && !joined[s][head_beam] && !closed[s][head_beam];
    end
  end

  assign found       = |avail;
  assign found_slot  = avail[oldest] ? oldest : !oldest;
  assign head_join   = head_first && found;
  assign head_write  = head_join || (!head_first && collecting[head_beam]);
  assign head_hold   = head_first && !found && (occ_pending_r || occ_valid_r);
  assign index_now   = head_first ? 8'd0 : sample_index[head_beam];
  assign last        = index_now == LAST_SAMPLE;
  assign need_word   = index_now[1:0] != 2'd3;
  assign head_space  = ring_room[head_beam] || !need_word;
  assign slot_now    = head_join ? found_slot : beam_slot[head_beam];
  assign word_offset = 8'(({2'b00, index_now} + {1'b0, index_now, 1'b0}) >> 2);

  // samples of the beam's occasion before this one
  logic [10:0] count_now;

  assign count_now = head_first ? 11'd0
                                : 11'(symbol_count[head_beam]) * 11'(SYMBOL_SAMPLES) + 11'(sample_index[head_beam]);

  assign head_go      = spacing == 3'd0 && !close_any && head_fresh;
  assign issue        = head_go && head_write && head_space;
  assign drop         = head_go && !head_write && !head_hold;
  assign head_pop     = drop || (taking && spacing == 3'd4);
  assign head_blocked = head_fresh && !close_any && ((head_write && !head_space) || head_hold);

  always_comb begin
    ring_alloc = '0;
    ring_alloc[head_beam] = issue && need_word;
  end

  // window cycles
  // a flag held for the bank of the oldest occasion must not stop that
  // occasion's windows, because only they can close it while the stream waits
  logic count_cycle;

  assign count_cycle = counting || (head_fresh && head_hold && &loaded && opened[oldest] && !(&closed[oldest]));

  // beam state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting   <= '0;
      beam_slot    <= '0;
      sample_index <= '0;
      symbol_count <= '0;
      symbol_start <= '0;
      spacing      <= '0;
      taking       <= 1'b0;
    end else begin
      // The derotator takes one entry every eight cycles, so that it can pass
      // the command through to the symbol writer without a copy.
      if (issue || (close_go && close_marker)) begin
        spacing <= 3'd7;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
      if (issue) begin
        taking <= 1'b1;
      end else if (spacing == 3'd4) begin
        taking <= 1'b0;
      end
      if (close_go && close_in_slot) begin
        collecting[close_beam]   <= 1'b0;
        sample_index[close_beam] <= 8'd0;
      end
      if (issue) begin
        sample_index[head_beam] <= last ? 8'd0 : index_now + 8'd1;
        if (last) begin
          symbol_start[head_beam] <= symbol_start[head_beam] + 8'(SYMBOL_WORDS);
          symbol_count[head_beam] <= symbol_count[head_beam] + 4'd1;
        end
        if (head_join) begin
          collecting[head_beam]   <= 1'b1;
          beam_slot[head_beam]    <= found_slot;
          symbol_count[head_beam] <= 4'd0;
        end
      end
    end
  end

  // slot state
  assign end_bank       = oldest;
  assign end_number     = number[oldest];
  assign end_incomplete = incomplete[oldest];
  assign end_valid      = loaded[oldest] && &closed[oldest] && !(|marker_due[oldest]);
  assign load_valid     = occ_valid_r;
  assign load_bank      = occ_number_r[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded     <= '0;
      opened     <= '0;
      joined     <= '0;
      closed     <= '0;
      incomplete <= '0;
      marker_due <= '0;
      timer      <= '0;
      oldest     <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (opened[s] && count_cycle && !(&closed[s])) begin
          timer[s] <= timer[s] + 18'd1;
        end
      end

      if (close_go) begin
        closed[close_slot][close_beam]     <= 1'b1;
        incomplete[close_slot][close_beam] <= !complete_request[close_slot][close_beam];
        if (close_marker) begin
          marker_due[close_slot][close_beam] <= 1'b1;
        end
      end

      if (issue && head_join) begin
        joined[found_slot][head_beam] <= 1'b1;
        opened[found_slot]            <= 1'b1;
      end

      // an occasion opened in another partition opens here too
      for (int s = 0; s < 2; s++) begin
        if (occ_started_r[s] && loaded[s]) begin
          opened[s] <= 1'b1;
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (marker_popped[b]) begin
          marker_due[marker_popped_bank[b]][b] <= 1'b0;
        end
      end

      if (end_accept) begin
        loaded[oldest] <= 1'b0;
        opened[oldest] <= 1'b0;
        oldest         <= !oldest;
      end

      // inactive beams are closed from the start
      if (occ_valid_r) begin
        loaded[occ_number_r[0]]     <= 1'b1;
        opened[occ_number_r[0]]     <= 1'b0;
        joined[occ_number_r[0]]     <= '0;
        closed[occ_number_r[0]]     <= ~occ_active_r;
        incomplete[occ_number_r[0]] <= '0;
        marker_due[occ_number_r[0]] <= '0;
        timer[occ_number_r[0]]      <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (occ_valid_r) begin
      number[occ_number_r[0]] <= occ_number_r;
      reps[occ_number_r[0]]   <= occ_reps_r;
      active[occ_number_r[0]] <= occ_active_r;
    end
  end

  // opening by own flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_opened <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        occ_opened[s] <= issue && head_join && found_slot == 1'(s) && !opened[s];
      end
    end
  end

  // command to the derotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid   <= 1'b0;
      smp_dropped <= 1'b0;
    end else begin
      cmd_valid   <= issue || (close_go && close_marker);
      smp_dropped <= drop;
    end
  end

  assign cmd_i = head_i;
  assign cmd_q = head_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_restart       <= head_join;
      cmd_count         <= count_now;
      cmd.write         <= 1'b1;
      cmd.beam          <= head_beam;
      cmd.bank          <= slot_now;
      cmd.addr          <= symbol_start[head_beam] + word_offset;
      cmd.phase         <= index_now[1:0];
      cmd.symbol_end    <= last;
      cmd.symbol_first  <= symbol_count[head_beam] == 4'd0;
      cmd.marker        <= 1'b0;
    end else if (close_go) begin
      cmd_restart       <= 1'b0;
      cmd.write         <= 1'b0;
      cmd.beam          <= close_beam;
      cmd.bank          <= close_slot;
      cmd.symbol_end    <= 1'b0;
      cmd.marker        <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(occ_valid_r && loaded[occ_number_r[0]]));
  assert property (@(posedge clk) disable iff (!rst_n) !occ_valid_r || occ_number_r[0] == (oldest ^ loaded[oldest]));

  // a push never writes the parameters of an occasion that is still loaded
  assert property (@(posedge clk) disable iff (!rst_n) !(cfg_valid && loaded[cfg_bank]));

endmodule
