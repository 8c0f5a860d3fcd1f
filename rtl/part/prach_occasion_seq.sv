module prach_occasion_seq
  import prach_part_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             occ_valid,
  input  logic [2:0]       occ_slot,
  input  logic [3:0]       occ_reps,
  input  logic [3:0]       occ_active,
  input  logic             occ_pending,
  input  logic             occ_full,
  input  logic [7:0]       occ_started,
  output logic [7:0]       occ_opened,
  output logic [7:0]       occ_freed,

  input  logic             cfg_valid,
  input  logic             cfg_bank,
  input  logic [1:0]       cfg_beam,

  input  logic             head_valid,
  input  logic [1:0]       head_beam,
  input  logic             head_first,
  input  logic [15:0]      head_i,
  input  logic [15:0]      head_q,
  output logic             head_pop,
  output logic             head_blocked,
  input  logic             counting,
  output logic             smp_dropped,

  input  logic [3:0]       ring_room,
  output logic [3:0]       ring_alloc,
  output logic [3:0]       ring_rewind,
  output logic [6:0]       rewind_words,
  input  logic [3:0]       marker_popped,
  input  logic [3:0]       marker_popped_bank,

  output logic             cmd_valid,
  output logic             cmd_restart,
  output logic [10:0]      cmd_count,
  output logic [15:0]      cmd_i,
  output logic [15:0]      cmd_q,
  output write_cmd_t       cmd,

  output logic [3:0][1:0][1:0] bank_slot,
  output logic [3:0][2:0]  slot_global,

  output logic             load_valid,
  output logic [1:0]       load_slot,
  output logic             end_valid,
  output logic [1:0]       end_slot,
  output logic [3:0]       end_incomplete,
  input  logic             end_accept
);

  localparam logic [7:0] LAST_SAMPLE = 8'(SYMBOL_SAMPLES - 1);

  // registered occasion pins
  logic       occ_valid_r;
  logic [2:0] occ_slot_r;
  logic [3:0] occ_reps_r;
  logic [3:0] occ_active_r;
  logic       occ_pending_r;
  logic       occ_full_r;
  logic [7:0] occ_started_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_valid_r   <= 1'b0;
      occ_pending_r <= 1'b0;
      occ_full_r    <= 1'b0;
      occ_started_r <= '0;
    end else begin
      occ_valid_r   <= occ_valid;
      occ_pending_r <= occ_pending;
      occ_full_r    <= occ_full;
      occ_started_r <= occ_started;
    end
  end

  always_ff @(posedge clk) begin
    occ_slot_r   <= occ_slot;
    occ_reps_r   <= occ_reps;
    occ_active_r <= occ_active;
  end

  // occasion slots
  // The top numbers eight slots. The partition keeps four of its own for the
  // occasions in which it has an active beam, each with the top's number,
  // and the top sends no occasion that would need a fifth.
  logic [3:0]       loaded;
  logic [3:0]       opened;
  logic [3:0][3:0]  reps;
  logic [3:0][3:0]  joined;
  logic [3:0][3:0]  closed;
  logic [3:0][3:0]  incomplete;
  logic [3:0][3:0]  marker_due;
  logic [3:0][17:0] timer;
  logic             load;
  logic [1:0]       load_local;

  assign load = occ_valid_r && |occ_active_r;

  always_comb begin
    load_local = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!loaded[s]) begin
        load_local = 2'(s);
      end
    end
  end

  // parameter banks of each beam, used in turn by the beam's occasions
  logic [3:0]      next_bank;
  logic [3:0][1:0] in_use;

  // beam collection state
  logic [3:0]      collecting;
  logic [3:0][1:0] beam_slot;
  logic [3:0]      beam_bank;
  logic [3:0][7:0] sample_index;
  logic [3:0][3:0] symbol_count;
  logic [3:0][7:0] symbol_start;
  logic [2:0]      spacing;
  logic            taking;

  // window limits in units of 1,024 counted cycles, registered because one
  // cycle more or less does not matter here
  logic [3:0] missing_due;
  logic [3:0] window_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_due <= '0;
      window_due  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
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
  // An inactive beam is closed at the load, so a beam not yet closed or
  // joined is an active one still missing.
  logic [3:0][3:0] in_slot;
  logic [3:0][3:0] complete_request;
  logic [3:0][3:0] close_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        in_slot[s][b]          = collecting[b] && beam_slot[b] == 2'(s);
        complete_request[s][b] = in_slot[s][b] && symbol_count[b] == reps[s];
        close_request[s][b]    = complete_request[s][b]
                                 || (in_slot[s][b] && window_due[s])
                                 || (in_slot[s][b] && head_fresh && head_first && head_beam == 2'(b))
                                 || (opened[s] && missing_due[s] && !joined[s][b] && !closed[s][b]);
      end
    end
  end

  logic       close_any;
  logic [1:0] close_slot;
  logic [1:0] close_beam;

  always_comb begin
    close_any  = 1'b0;
    close_slot = 2'd0;
    close_beam = 2'd0;
    for (int index = 15; index >= 0; index--) begin
      if (close_request[index / 4][index % 4]) begin
        close_any  = 1'b1;
        close_slot = 2'(index / 4);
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

  // target of a flag
  // A beam's pending occasions sit in its banks. With both pending, the
  // older is the bank that the beam's next occasion would take.
  logic [1:0] pending;
  logic       found;
  logic       found_bank;
  logic [1:0] found_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending[k] = in_use[head_beam][k]
                   && !joined[bank_slot[head_beam][k]][head_beam]
                   && !closed[bank_slot[head_beam][k]][head_beam];
    end
  end

  assign found      = |pending;
  assign found_bank = &pending ? next_bank[head_beam] : pending[1];
  assign found_slot = bank_slot[head_beam][found_bank];

  // head sample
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
  logic       bank_now;
  logic [7:0] word_offset;

  assign head_join   = head_first && found;
  assign head_write  = head_join || (!head_first && collecting[head_beam]);
  assign head_hold   = head_first && !found && (occ_pending_r || occ_valid_r);
  assign index_now   = head_first ? 8'd0 : sample_index[head_beam];
  assign last        = index_now == LAST_SAMPLE;
  assign need_word   = index_now[1:0] != 2'd3;
  assign head_space  = ring_room[head_beam] || !need_word;
  assign bank_now    = head_join ? found_bank : beam_bank[head_beam];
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
  // A held flag's cycles count only while the schedule's next occasion needs
  // a top slot, a slot here or a bank here that only the close of an open
  // occasion can free, because the samples that would close it wait behind
  // the flag. Whatever else the flag waits for frees by itself, so the
  // windows wait with it.
  logic [3:0] slot_done;
  logic       slot_wait;
  logic       bank_wait;
  logic       hold_count;
  logic       count_cycle;

  always_comb begin
    bank_wait = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slot_done[s] = &closed[s];
    end
    for (int b = 0; b < 4; b++) begin
      if (occ_active_r[b] && in_use[b][next_bank[b]] && !closed[bank_slot[b][next_bank[b]]][b]) begin
        bank_wait = 1'b1;
      end
    end
  end

  assign slot_wait   = |occ_active_r && &loaded && !(|slot_done);
  assign hold_count  = occ_full_r || (occ_pending_r && (slot_wait || bank_wait));
  assign count_cycle = counting || (head_fresh && head_hold && hold_count);

  // beam state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting   <= '0;
      beam_slot    <= '0;
      beam_bank    <= '0;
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
          beam_bank[head_beam]    <= found_bank;
          symbol_count[head_beam] <= 4'd0;
        end
      end
    end
  end

  // bank release
  // A beam's bank is free once the beam is closed in the bank's occasion and
  // the search of its last symbols has ended.
  logic [3:0][1:0] release_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        release_bank[b][k] = in_use[b][k]
                             && closed[bank_slot[b][k]][b]
                             && !marker_due[bank_slot[b][k]][b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= '0;
      in_use    <= '0;
      bank_slot <= '0;
      occ_freed <= '0;
    end else begin
      occ_freed <= release_bank;
      in_use    <= in_use & ~release_bank;
      if (load) begin
        for (int b = 0; b < 4; b++) begin
          if (occ_active_r[b]) begin
            in_use[b][next_bank[b]]    <= 1'b1;
            bank_slot[b][next_bank[b]] <= load_local;
            next_bank[b]               <= !next_bank[b];
          end
        end
      end
    end
  end

  // slot state
  logic [3:0] end_ready;

  always_comb begin
    end_valid = 1'b0;
    end_slot  = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      end_ready[s] = loaded[s] && &closed[s] && !(|marker_due[s]);
      if (end_ready[s]) begin
        end_valid = 1'b1;
        end_slot  = 2'(s);
      end
    end
  end

  assign end_incomplete = incomplete[end_slot];
  assign load_valid     = load;
  assign load_slot      = load_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded     <= '0;
      opened     <= '0;
      joined     <= '0;
      closed     <= '0;
      incomplete <= '0;
      marker_due <= '0;
      timer      <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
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
      for (int s = 0; s < 4; s++) begin
        if (occ_started_r[slot_global[s]] && loaded[s]) begin
          opened[s] <= 1'b1;
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (marker_popped[b]) begin
          marker_due[bank_slot[b][marker_popped_bank[b]]][b] <= 1'b0;
        end
      end

      if (end_accept) begin
        loaded[end_slot] <= 1'b0;
        opened[end_slot] <= 1'b0;
      end

      // inactive beams are closed from the start
      if (load) begin
        loaded[load_local]     <= 1'b1;
        opened[load_local]     <= 1'b0;
        joined[load_local]     <= '0;
        closed[load_local]     <= ~occ_active_r;
        incomplete[load_local] <= '0;
        marker_due[load_local] <= '0;
        timer[load_local]      <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      reps[load_local]        <= occ_reps_r;
      slot_global[load_local] <= occ_slot_r;
    end
  end

  // opening by own flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_opened <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        occ_opened[g] <= issue && head_join && slot_global[found_slot] == 3'(g) && !opened[found_slot];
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
      cmd.bank          <= bank_now;
      cmd.addr          <= symbol_start[head_beam] + word_offset;
      cmd.phase         <= index_now[1:0];
      cmd.symbol_end    <= last;
      cmd.symbol_first  <= symbol_count[head_beam] == 4'd0;
      cmd.marker        <= 1'b0;
    end else if (close_go) begin
      cmd_restart       <= 1'b0;
      cmd.write         <= 1'b0;
      cmd.beam          <= close_beam;
      cmd.bank          <= beam_bank[close_beam];
      cmd.symbol_end    <= 1'b0;
      cmd.marker        <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(load && &loaded));

  // an occasion never takes a bank that a beam still uses
  for (genvar b = 0; b < 4; b++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(load && occ_active_r[b] && in_use[b][next_bank[b]]));
  end

  // a push never writes the parameters of a bank in use
  assert property (@(posedge clk) disable iff (!rst_n) !(cfg_valid && in_use[cfg_beam][cfg_bank]));

endmodule
