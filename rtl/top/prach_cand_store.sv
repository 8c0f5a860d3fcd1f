module prach_cand_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,

  output logic [3:0]           cand_grant,
  input  logic [3:0]           cand_valid,
  input  logic [3:0]           cand_end,
  input  logic [3:0][45:0]     cand_data,

  input  logic                 launch_valid,
  input  logic [7:0]           launch_number,
  input  logic [15:0]          launch_active,
  output logic [1:0]           slot_free,

  output logic                 occasion_ready,
  output logic                 occasion_bank,
  output logic [7:0]           occasion_number,
  output logic [15:0]          occasion_active,
  output logic [15:0]          occasion_incomplete,
  output logic [7:0]           occasion_overflow,
  output logic [3:0][6:0]      occasion_count,
  input  logic                 occasion_done,

  input  logic                 read_en,
  input  logic [7:0]           read_addr,
  output logic [1:0][47:0]     read_data,

  input  logic                 bist_en,
  input  logic [1:0]           bist_men,
  input  logic [1:0]           bist_we,
  input  logic [1:0][7:0]      bist_addr,
  input  logic [1:0][47:0]     bist_din
);

  logic [3:0]                  word_valid;
  logic [3:0][46:0]            word;
  logic [3:0]                  word_direct;
  logic [3:0]                  word_move;

  logic [3:0]                  spare_valid;
  logic [3:0][46:0]            spare;
  logic [3:0]                  spare_pop;
  logic [3:0][1:0]             owed;

  logic [1:0]                  grant_turn;
  logic [3:0]                  grant_request;
  logic [1:0]                  grant_part;
  logic [3:0]                  grant_next;
  logic [1:0]                  pop_turn;
  logic [3:0]                  pop_request;
  logic [3:0]                  pop;
  logic [1:0]                  pop_part;
  logic [46:0]                 pop_word;
  logic                        pop_bank;

  logic                        store_valid;
  logic                        store_bank;
  logic [7:0]                  store_addr;
  logic [46:0]                 store_data;

  logic                        older;
  logic [1:0][7:0]             bank_number;
  logic [1:0][15:0]            bank_active;
  logic [1:0][3:0]             bank_ended;
  logic [1:0][15:0]            bank_incomplete;
  logic [1:0][7:0]             bank_overflow;
  logic [1:0][3:0][6:0]        bank_count;
  logic [8:0]                  overflow_sum;
  logic                        launch_bank;

  logic [1:0]                  memory_en;
  logic [1:0]                  memory_we;
  logic [1:0][7:0]             memory_addr;
  logic [1:0][47:0]            memory_dout;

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

  // grants and answers
  // A grant stays owed until its answer is popped. Two grants owed per partition
  // fit the pin and spare registers, and three partitions that send still keep
  // the store's one write a cycle busy.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_request[p] = (owed[p] != 2'd2) & ~hold & awake[3];
      pop_request[p] = spare_valid[p] | word_valid[p];
    end
    grant_part = round_robin(grant_request, grant_turn);
    grant_next = (|grant_request) ? 4'b0001 << grant_part : 4'b0000;
    pop_part = round_robin(pop_request, pop_turn);
    pop = (|pop_request) ? 4'b0001 << pop_part : 4'b0000;
    pop_word = spare_valid[pop_part] ? spare[pop_part] : word[pop_part];
    pop_bank = pop_word[45];
    for (int p = 0; p < 4; p++) begin
      spare_pop[p] = pop[p] & spare_valid[p];
      word_direct[p] = pop[p] & ~spare_valid[p];
      word_move[p] = word_valid[p] & ~word_direct[p] & (~spare_valid[p] | spare_pop[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_grant <= '0;
      grant_turn <= '0;
      pop_turn <= '0;
      owed <= '0;
      spare_valid <= '0;
    end else begin
      cand_grant <= grant_next;
      if (|grant_next) begin
        grant_turn <= grant_part + 2'd1;
      end
      if (|pop) begin
        pop_turn <= pop_part + 2'd1;
      end
      for (int p = 0; p < 4; p++) begin
        owed[p] <= owed[p] + {1'd0, grant_next[p]} - {1'd0, pop[p]};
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

  // occasion status per bank
  assign launch_bank = launch_number[0];

  always_comb begin
    overflow_sum = {1'b0, bank_overflow[pop_bank]} + {1'b0, pop_word[32:25]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 2'b11;
      older <= 1'b0;
      bank_ended <= '0;
      bank_count <= '0;
      store_valid <= 1'b0;
    end else begin
      store_valid <= |pop & ~pop_word[46];
      if (launch_valid) begin
        slot_free[launch_bank] <= 1'b0;
        bank_ended[launch_bank] <= '0;
        bank_count[launch_bank] <= '0;
      end
      if (occasion_done) begin
        slot_free[older] <= 1'b1;
        older <= ~older;
      end else if (launch_valid & slot_free[~launch_bank]) begin
        older <= launch_bank;
      end
      if (|pop & pop_word[46]) begin
        bank_ended[pop_bank][pop_part] <= 1'b1;
      end
      if (|pop & ~pop_word[46]) begin
        bank_count[pop_bank][pop_part] <= bank_count[pop_bank][pop_part] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      bank_number[launch_bank] <= launch_number;
      bank_active[launch_bank] <= launch_active;
      bank_incomplete[launch_bank] <= '0;
      bank_overflow[launch_bank] <= '0;
    end
    // constant part-selects, because a shifted write with a variable base is
    // read back from synthesis as a negative base that some simulators drop
    if (|pop & pop_word[46]) begin
      for (int p = 0; p < 4; p++) begin
        if (pop_part == 2'(p)) begin
          bank_incomplete[pop_bank][p*4 +: 4] <= pop_word[36:33];
        end
      end
      bank_overflow[pop_bank] <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
    end
    store_bank <= pop_bank;
    store_addr <= {pop_part, bank_count[pop_bank][pop_part][5:0]};
    store_data <= {pop_part, pop_word[1:0], pop_word[44:23], pop_word[22:2]};
  end

  assign occasion_ready = ~slot_free[older] & (&bank_ended[older]);
  assign occasion_bank = older;
  assign occasion_number = bank_number[older];
  assign occasion_active = bank_active[older];
  assign occasion_incomplete = bank_incomplete[older];
  assign occasion_overflow = bank_overflow[older];
  assign occasion_count = bank_count[older];

  // candidate memories
  // a write and a read never meet in one memory, because the bank being
  // resolved takes no words until it is launched again
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      memory_we[b] = store_valid & (store_bank == 1'(b));
      memory_en[b] = memory_we[b] | (read_en & (older == 1'(b)));
      memory_addr[b] = memory_we[b] ? store_addr : read_addr;
    end
  end

  prach_sram_1p_256x48 u_cand_sram0 (
    .clk       (clk),
    .en        (memory_en[0]),
    .we        (memory_we[0]),
    .addr      (memory_addr[0]),
    .din       ({1'b0, store_data}),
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
    .din       ({1'b0, store_data}),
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

endmodule
