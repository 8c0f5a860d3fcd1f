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

  input  logic [1:0]       slot_free,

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
  output logic [7:0]       occ_number,
  output logic [3:0]       occ_reps,
  output logic [3:0][3:0]  occ_active,
  output logic             occ_pending,
  input  logic [3:0][1:0]  occ_opened,
  output logic [1:0]       occ_started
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

  // launch sequence
  // the next occasion has the other parity, so slot_free from the detector
  // has fallen for this one before the same parity is checked again
  assign start  = ~pushing & (level != 3'd0) & enable & ~hold & slot_free[head_number[0]];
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
      cfg_beam    <= 2'd0;
      cfg_word    <= 2'd0;
      occ_valid   <= 1'b0;
      occ_number  <= 8'd0;
      occ_reps    <= 4'd0;
      occ_active  <= '0;
      occ_pending <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        cfg_valid[part] <= push_valid & ~hold & (push_address[5:4] == 2'(part));
      end
      cfg_bank    <= head_number[0];
      cfg_beam    <= push_address[3:2];
      cfg_word    <= push_address[1:0];
      occ_valid   <= launch;
      occ_pending <= (level != 3'd0);
      if (launch) begin
        occ_number <= head_number;
        occ_reps   <= queue_reps[read_pointer];
        occ_active <= queue_active[read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= push_data;
  end

  // an occasion that opens in one partition opens in all
  logic [3:0][1:0] opened_r;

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
