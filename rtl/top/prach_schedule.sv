module prach_schedule (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             enable,

  input  logic             sched_push,
  input  logic [15:0]      sched_active,
  input  logic [3:0]       sched_reps,
  output logic             sched_full,
  output logic [2:0]       sched_level,
  output logic [7:0]       next_number,

  input  logic             release_valid,
  input  logic [2:0]       release_slot,
  input  logic [3:0]       part_ended,
  input  logic             resolving,

  output logic             push_request,
  output logic [3:0]       push_beam,
  input  logic             push_grant,
  input  logic             push_busy,
  input  logic             push_valid,
  input  logic [5:0]       push_address,
  input  logic [63:0]      push_data,

  output logic [3:0]       cfg_valid,
  output logic             cfg_bank,
  output logic [1:0]       cfg_beam,
  output logic [1:0]       cfg_word,
  output logic [63:0]      cfg_data,
  output logic             occ_valid,
  output logic [2:0]       occ_slot,
  output logic [7:0]       occ_number,
  output logic [3:0]       occ_reps,
  output logic [3:0][3:0]  occ_active,
  output logic             occ_pending,
  output logic             occ_full,
  input  logic [3:0][7:0]  occ_opened,
  output logic [7:0]       occ_started,
  input  logic [3:0][7:0]  occ_freed
);

  logic [3:0][15:0] queue_active;
  logic [3:0][3:0]  queue_reps;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       level;
  logic [7:0]       head_number;

  logic             pushing;
  logic [15:0]      remaining;
  logic [15:0]      lowest;
  logic             start;
  logic             launch;

  logic [7:0]       slot_used;
  logic [2:0]       free_slot;
  logic [2:0]       launch_slot;
  logic [15:0]      next_bank;
  logic [15:0][1:0] busy;
  logic [15:0]      bank_ready;
  logic [3:0][7:0]  freed_r;
  logic [3:0][2:0]  part_used;
  logic [3:0]       part_room;
  logic [3:0]       part_active;

  assign sched_full  = (level == 3'd4);
  assign sched_level = level;
  assign next_number = head_number + 8'(level);

  // descriptor queue
  always_ff @(posedge clk) begin
    if (sched_push) begin
      queue_active[write_pointer] <= sched_active;
      queue_reps[write_pointer]   <= sched_reps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 3'd0;
      head_number   <= 8'd0;
    end else begin
      if (sched_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (launch) begin
        read_pointer <= read_pointer + 2'd1;
        head_number  <= head_number + 8'd1;
      end
      level <= level + 3'(sched_push) - 3'(launch);
    end
  end

  // occasion slots
  // A slot is taken when the push starts and given back once the occasion's
  // reports are written.
  always_comb begin
    free_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_used[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // partition slots
  // Each partition keeps four slots for the occasions in which it has an
  // active beam, and frees one with the occasion's end marker.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      part_active[part] = |queue_active[read_pointer][4 * part +: 4];
      part_room[part]   = ~part_active[part] | (part_used[part] != 3'd4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_used <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        part_used[part] <= part_used[part] + 3'(launch & part_active[part]) - 3'(part_ended[part]);
      end
    end
  end

  // parameter banks
  // Each beam's occasions take its two banks in turn. A bank is busy from the
  // launch until the partition reports the beam's part in that occasion over.
  always_comb begin
    for (int beam = 0; beam < 16; beam++) begin
      bank_ready[beam] = ~queue_active[read_pointer][beam] | ~busy[beam][next_bank[beam]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used   <= '0;
      launch_slot <= 3'd0;
      next_bank   <= '0;
      busy        <= '0;
      freed_r     <= '0;
    end else begin
      freed_r <= occ_freed;
      for (int beam = 0; beam < 16; beam++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (freed_r[beam / 4][2 * (beam % 4) + bank]) begin
            busy[beam][bank] <= 1'b0;
          end
        end
        if (launch & queue_active[read_pointer][beam]) begin
          busy[beam][next_bank[beam]] <= 1'b1;
          next_bank[beam]             <= ~next_bank[beam];
        end
      end
      if (release_valid) begin
        slot_used[release_slot] <= 1'b0;
      end
      if (start) begin
        slot_used[free_slot] <= 1'b1;
        launch_slot          <= free_slot;
      end
    end
  end

  // launch sequence
  assign start  = ~pushing & (level != 3'd0) & enable & ~hold & ~(&slot_used) & (&bank_ready) & (&part_room);
  assign launch = pushing & (remaining == 16'd0) & ~push_busy & ~hold;

  assign lowest       = remaining & (~remaining + 16'd1);
  assign push_request = pushing & (remaining != 16'd0) & ~hold;

  always_comb begin
    push_beam = 4'd0;
    for (int beam = 15; beam >= 0; beam--) begin
      if (remaining[beam]) begin
        push_beam = 4'(beam);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushing   <= 1'b0;
      remaining <= 16'd0;
    end else if (start) begin
      pushing   <= 1'b1;
      remaining <= queue_active[read_pointer];
    end else if (launch) begin
      pushing <= 1'b0;
    end else if (push_grant) begin
      remaining <= remaining & ~lowest;
    end
  end

  // partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid   <= 4'd0;
      cfg_bank    <= 1'b0;
      occ_slot    <= 3'd0;
      cfg_beam    <= 2'd0;
      cfg_word    <= 2'd0;
      occ_valid   <= 1'b0;
      occ_number  <= 8'd0;
      occ_reps    <= 4'd0;
      occ_active  <= '0;
      occ_pending <= 1'b0;
      occ_full    <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        cfg_valid[part] <= push_valid & ~hold & (push_address[5:4] == 2'(part));
      end
      cfg_bank    <= next_bank[push_address[5:2]];
      cfg_beam    <= push_address[3:2];
      cfg_word    <= push_address[1:0];
      occ_valid   <= launch;
      occ_pending <= (level != 3'd0);
      occ_full    <= (level != 3'd0) & ~pushing & (&slot_used) & ~resolving & ~release_valid;
      if (launch) begin
        occ_slot   <= launch_slot;
        occ_number <= head_number;
        occ_reps   <= queue_reps[read_pointer];
      end
      // the head's beams between launches, so that a partition can tell what
      // a held flag waits for
      if (level != 3'd0) begin
        occ_active <= queue_active[read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= push_data;
  end

  // an occasion that opens in one partition opens in all
  logic [3:0][7:0] opened_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_r    <= '0;
      occ_started <= '0;
    end else begin
      opened_r    <= occ_opened;
      occ_started <= opened_r[0] | opened_r[1] | opened_r[2] | opened_r[3];
    end
  end

endmodule
