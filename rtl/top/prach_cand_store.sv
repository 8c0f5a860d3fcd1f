module prach_cand_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,

  output logic [3:0]           cand_grant,
  input  logic [3:0]           cand_valid,
  input  logic [3:0]           cand_end,
  input  logic [3:0][47:0]     cand_data,

  input  logic                 launch_valid,
  input  logic [2:0]           launch_slot,
  input  logic [7:0]           launch_number,
  input  logic [15:0]          launch_active,
  output logic                 release_valid,
  output logic [2:0]           release_slot,
  output logic [3:0]           part_ended,

  output logic                 occasion_ready,
  output logic                 occasion_queued,
  output logic [7:0]           occasion_number,
  output logic [15:0]          occasion_active,
  output logic [15:0]          occasion_incomplete,
  output logic [7:0]           occasion_overflow,
  output logic [3:0][6:0]      occasion_count,
  input  logic                 occasion_done,

  input  logic                 read_next,
  input  logic                 read_en,
  input  logic [6:0]           read_addr,
  output logic [1:0][47:0]     read_data,

  input  logic                 bist_en,
  input  logic [1:0]           bist_men,
  input  logic [1:0]           bist_we,
  input  logic [1:0][7:0]      bist_addr,
  input  logic [1:0][47:0]     bist_din
);

  logic [3:0]                  word_valid;
  logic [3:0][48:0]            word;
  logic [3:0]                  word_direct;
  logic [3:0]                  word_move;

  logic [3:0]                  spare_valid;
  logic [3:0][48:0]            spare;
  logic [3:0]                  spare_pop;
  logic [3:0][1:0]             owed;

  logic [1:0]                  grant_turn;
  logic [3:0]                  grant_request;
  logic [1:0]                  grant_part;
  logic [1:0]                  grant_other;
  logic [3:0]                  grant_next;
  logic [1:0]                  pop_turn;
  logic [3:0]                  pop_request;
  logic [3:0]                  pop;
  logic [1:0]                  pop_part;
  logic [48:0]                 pop_word;
  logic [2:0]                  pop_slot;
  logic                        pop_end;
  logic [3:0]                  head_memory;
  logic [3:0]                  odd_store;
  logic [1:0]                  second_turn;
  logic [3:0]                  second_request;
  logic [3:0]                  second;
  logic [1:0]                  second_part;
  logic [48:0]                 second_word;
  logic [2:0]                  second_region;
  logic [3:0]                  popped;

  logic [3:0][48:0]            head_word;
  logic [3:0][2:0]             head_slot;
  logic [3:0]                  head_has;
  logic [3:0][2:0]             head_region;
  logic [3:0]                  head_room;
  logic [3:0]                  head_full;
  logic [3:0]                  head_wait;

  logic [1:0]                  store_valid;
  logic [2:0]                  free_region;
  logic                        region_free;
  logic                        owner_ready;
  logic [1:0][7:0]             store_addr;
  logic [1:0][46:0]            store_data;

  logic [7:0]                  loaded;
  logic [7:0][7:0]             slot_number;
  logic [7:0][15:0]            slot_active;
  logic [7:0][3:0]             slot_ended;
  logic [7:0][15:0]            slot_incomplete;
  logic [7:0][7:0]             slot_overflow;
  logic [7:0][6:0]             region_count;
  logic [7:0][3:0]             region_valid;
  logic [7:0][3:0][2:0]        region_index;
  logic [7:0]                  region_used;
  logic [7:0][2:0]             region_owner;
  logic [7:0]                  ready;
  logic [7:0]                  waiting;
  logic [7:0]                  arrived;
  logic [7:0]                  launched;
  logic [7:0][7:0]             earlier;
  logic [7:0]                  first;
  logic [2:0]                  pick;
  logic                        current_valid;
  logic [2:0]                  current;
  logic [3:0][2:0]             current_region;
  logic [3:0]                  current_has;
  logic [8:0]                  overflow_sum;
  logic                        pop_stored;
  logic                        pop_dropped;
  logic [2:0]                  pop_region;

  logic [1:0]                  memory_en;
  logic [1:0]                  memory_we;
  logic [1:0]                  memory_read;
  logic [1:0][7:0]             memory_addr;
  logic [1:0][47:0]            memory_dout;
  logic [2:0]                  read_region;

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] turn);
    logic [1:0] choice;
    logic [1:0] index;
    choice = turn;
    for (int n = 3; n >= 0; n--) begin
      index = turn + 2'(n);
      if (request[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  // partition pins
  // The pin register and one spare register hold a partition's answers. A word
  // is popped from the spare first, else straight from the pin register, and
  // otherwise moves into the spare. Owed grants count both, so no answer arrives
  // while the pin register still waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= cand_valid | (word_valid & ~word_direct & ~word_move);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cand_valid[p]) begin
        word[p] <= {cand_end[p], cand_data[p]};
      end
    end
  end

  // grant start after reset
  // the partitions release their own reset two cycles after the top, so grants
  // wait four cycles to avoid one being lost in a partition still in reset
  logic [3:0] awake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= '0;
    end else begin
      awake <= {awake[2:0], 1'b1};
    end
  end

  // regions for the words at the pins
  // The two memories hold eight regions of 64 words, even words in memory 0
  // and odd words in memory 1, so the resolver reads two words a cycle. An
  // occasion takes a region for each partition at its first candidate from
  // it, and frees them once reported. A word waits while the resolver reads,
  // and, with every region taken, while one of them belongs to an occasion
  // that waits only for the resolver, which keeps back-pressure from the
  // reports lossless. With every region held by occasions that still wait for
  // partitions, the candidate is counted as overflow instead, since waiting
  // could then close a loop between partitions.
  always_comb begin
    free_region = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (!region_used[r]) begin
        free_region = 3'(r);
      end
    end
    region_free = ~(&region_used);
    owner_ready = 1'b0;
    for (int r = 0; r < 8; r++) begin
      owner_ready = owner_ready | ready[region_owner[r]];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_word[p]   = spare_valid[p] ? spare[p] : word[p];
      head_slot[p]   = head_word[p][47:45];
      head_has[p]    = region_valid[head_slot[p]][p];
      head_region[p] = head_has[p] ? region_index[head_slot[p]][p] : free_region;
      head_room[p]   = head_has[p] | region_free;
      head_full[p]   = ~head_room[p] & owner_ready;
      head_wait[p]   = ~head_word[p][48] & ((head_room[p] & read_next) | head_full[p]);
      head_memory[p] = head_has[p] & region_count[head_region[p]][0];
    end
  end

  // grants and answers
  // A grant stays owed until its answer is popped. Two grants owed per partition
  // fit the pin and spare registers. Two partitions are granted a cycle, and
  // each memory has a pop of its own, so that four partitions that send at the
  // end of an occasion are not held to one candidate every four cycles each.
  // Candidates for odd words go by the second pop, and everything else by the
  // first: even words, region starts, end markers and drops.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_request[p] = (owed[p] != 2'd2) & ~hold & awake[3];
      pop_request[p] = (spare_valid[p] | word_valid[p]) & ~head_wait[p];
      odd_store[p] = head_has[p] & ~head_word[p][48] & head_memory[p];
    end
    grant_part = round_robin(grant_request, grant_turn);
    grant_other = round_robin(grant_request & ~(4'b0001 << grant_part), grant_part + 2'd1);
    grant_next = (|grant_request) ? (4'b0001 << grant_part) | (grant_request & (4'b0001 << grant_other))
                                  : 4'b0000;
    pop_part = round_robin(pop_request & ~odd_store, pop_turn);
    pop = (|(pop_request & ~odd_store)) ? 4'b0001 << pop_part : 4'b0000;
    pop_word = head_word[pop_part];
    pop_slot = head_slot[pop_part];
    pop_end = pop_word[48];
    pop_region = head_region[pop_part];
    pop_stored = |pop & ~pop_end & head_room[pop_part];
    pop_dropped = |pop & ~pop_end & ~head_room[pop_part];
    second_request = pop_request & odd_store;
    second_part = round_robin(second_request, second_turn);
    second = (|second_request) ? 4'b0001 << second_part : 4'b0000;
    second_word = head_word[second_part];
    second_region = head_region[second_part];
    popped = pop | second;
    for (int p = 0; p < 4; p++) begin
      spare_pop[p] = popped[p] & spare_valid[p];
      word_direct[p] = popped[p] & ~spare_valid[p];
      word_move[p] = word_valid[p] & ~word_direct[p] & (~spare_valid[p] | spare_pop[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_grant <= '0;
      grant_turn <= '0;
      pop_turn <= '0;
      second_turn <= '0;
      owed <= '0;
      spare_valid <= '0;
    end else begin
      cand_grant <= grant_next;
      if (|grant_next) begin
        grant_turn <= (grant_request[grant_other] ? grant_other : grant_part) + 2'd1;
      end
      if (|pop) begin
        pop_turn <= pop_part + 2'd1;
      end
      if (|second) begin
        second_turn <= second_part + 2'd1;
      end
      for (int p = 0; p < 4; p++) begin
        owed[p] <= owed[p] + {1'd0, grant_next[p]} - {1'd0, popped[p]};
        spare_valid[p] <= word_move[p] | (spare_valid[p] & ~spare_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (word_move[p]) begin
        spare[p] <= word[p];
      end
    end
  end

  // occasion status per slot
  always_comb begin
    overflow_sum = {1'b0, slot_overflow[pop_slot]} + (pop_end ? {1'b0, pop_word[32:25]} : 9'd1);
  end

  // resolver order
  // Occasions are resolved in the order in which they became ready, kept as
  // earlier[s][t] for s < t. Two slots become ready in one cycle only when one
  // of them was launched in the cycle before without an active partition, and
  // that one is taken as the younger.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ready[s] = loaded[s] & (&slot_ended[s]);
      arrived[s] = ready[s] & ~waiting[s];
    end
    for (int s = 0; s < 8; s++) begin
      first[s] = waiting[s];
      for (int t = 0; t < 8; t++) begin
        if (t < s) begin
          first[s] = first[s] & ~(waiting[t] & earlier[t][s]);
        end else if (t > s) begin
          first[s] = first[s] & ~(waiting[t] & ~earlier[s][t]);
        end
      end
    end
    pick = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (first[s]) begin
        pick = 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      launched <= '0;
      earlier <= '0;
    end else begin
      waiting <= ready & ~({7'd0, occasion_done} << current);
      launched <= {7'd0, launch_valid} << launch_slot;
      for (int s = 0; s < 8; s++) begin
        for (int t = s + 1; t < 8; t++) begin
          if (arrived[s] && arrived[t]) begin
            earlier[s][t] <= ~launched[s];
          end else if (arrived[s] || arrived[t]) begin
            earlier[s][t] <= arrived[t];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      slot_ended <= '0;
      region_count <= '0;
      region_valid <= '0;
      region_used <= '0;
      current_valid <= 1'b0;
      current <= 3'd0;
      current_region <= '0;
      current_has <= '0;
      release_valid <= 1'b0;
      release_slot <= 3'd0;
      part_ended <= '0;
      store_valid <= '0;
    end else begin
      store_valid <= {|second, pop_stored};
      release_valid <= occasion_done;
      part_ended <= pop & {4{pop_end}};
      if (occasion_done) begin
        release_slot <= current;
        current_valid <= 1'b0;
        loaded[current] <= 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (region_valid[current][p]) begin
            region_used[region_index[current][p]] <= 1'b0;
          end
        end
      end else if (!current_valid && (|waiting)) begin
        current_valid <= 1'b1;
        current <= pick;
      end
      // An occasion being resolved has ended everywhere, so its regions no
      // longer change and are kept beside it to shorten the store's paths.
      if (!current_valid) begin
        current_region <= region_index[pick];
        current_has <= region_valid[pick];
      end
      if (|second) begin
        region_count[second_region] <= region_count[second_region] + 7'd1;
      end
      if (pop_stored) begin
        region_count[pop_region] <= head_has[pop_part] ? region_count[pop_region] + 7'd1 : 7'd1;
        if (!head_has[pop_part]) begin
          region_valid[pop_slot][pop_part] <= 1'b1;
          region_used[pop_region] <= 1'b1;
        end
      end
      if (|pop & pop_end) begin
        slot_ended[pop_slot][pop_part] <= 1'b1;
      end
      if (launch_valid) begin
        loaded[launch_slot] <= 1'b1;
        // a partition without an active beam has nothing to end
        for (int p = 0; p < 4; p++) begin
          slot_ended[launch_slot][p] <= ~|launch_active[4 * p +: 4];
        end
        region_valid[launch_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_stored && !head_has[pop_part]) begin
      region_index[pop_slot][pop_part] <= pop_region;
      region_owner[pop_region] <= pop_slot;
    end
    if (launch_valid) begin
      slot_number[launch_slot] <= launch_number;
      slot_active[launch_slot] <= launch_active;
      slot_incomplete[launch_slot] <= '0;
      slot_overflow[launch_slot] <= '0;
    end
    // constant part-selects, because a shifted write with a variable base is
    // read back from synthesis as a negative base that some simulators drop
    if (|pop & pop_end) begin
      for (int p = 0; p < 4; p++) begin
        if (pop_part == 2'(p)) begin
          slot_incomplete[pop_slot][p*4 +: 4] <= pop_word[36:33];
        end
      end
    end
    if ((|pop & pop_end) | pop_dropped) begin
      slot_overflow[pop_slot] <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
    end
    store_addr[0] <= {pop_region, head_has[pop_part] ? region_count[pop_region][5:1] : 5'd0};
    store_data[0] <= {pop_part, pop_word[1:0], pop_word[44:23], pop_word[22:2]};
    store_addr[1] <= {second_region, region_count[second_region][5:1]};
    store_data[1] <= {second_part, second_word[1:0], second_word[44:23], second_word[22:2]};
  end

  assign occasion_ready = current_valid;
  assign occasion_queued = current_valid & |(waiting & ~(8'd1 << current));
  assign occasion_number = slot_number[current];
  assign occasion_active = slot_active[current];
  assign occasion_incomplete = slot_incomplete[current];
  assign occasion_overflow = slot_overflow[current];
  // a partition's count stands with its region
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      occasion_count[p] = current_has[p] ? region_count[current_region[p]] : 7'd0;
    end
  end

  // candidate memories
  // the resolver counts pairs of words in partitions, and each partition's
  // words stand in the occasion's region for it
  assign read_region = current_region[read_addr[6:5]];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_we[m] = store_valid[m];
      memory_read[m] = read_en;
      memory_en[m] = memory_we[m] | memory_read[m];
      memory_addr[m] = memory_we[m] ? store_addr[m] : {read_region, read_addr[4:0]};
    end
  end

  prach_sram_1p_256x48 u_cand_sram0 (
    .clk       (clk),
    .en        (memory_en[0]),
    .we        (memory_we[0]),
    .addr      (memory_addr[0]),
    .din       ({1'b0, store_data[0]}),
    .mask      ({48{1'b1}}),
    .dout      (memory_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_we   (bist_we[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  (bist_din[0])
  );

  prach_sram_1p_256x48 u_cand_sram1 (
    .clk       (clk),
    .en        (memory_en[1]),
    .we        (memory_we[1]),
    .addr      (memory_addr[1]),
    .din       ({1'b0, store_data[1]}),
    .mask      ({48{1'b1}}),
    .dout      (memory_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_we   (bist_we[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  (bist_din[1])
  );

  always_ff @(posedge clk) begin
    read_data <= memory_dout;
  end

  // a write never meets a read in one memory
  assert property (@(posedge clk) disable iff (!rst_n) !(memory_we[0] && memory_read[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(memory_we[1] && memory_read[1]));

endmodule
