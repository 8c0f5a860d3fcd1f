module prach_cand_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [45:0] in_data,

  input  logic [3:0][1:0][1:0] bank_slot,
  input  logic [3:0][2:0]  slot_global,

  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  input  logic        end_valid,
  input  logic [1:0]  end_slot,
  input  logic [3:0]  end_incomplete,
  output logic        end_accept,

  input  logic        cand_grant,
  output logic        cand_valid,
  output logic        cand_end,
  output logic [47:0] cand_data
);

  localparam int LIMIT = 64;

  logic [3:0][6:0] sent;
  logic [3:0][7:0] overflow;

  logic            grant_r;
  logic [2:0]      credits;
  logic            credit;

  // the output flops are the only buffer: the search and the sequencer hold
  // their word until it is taken here, and the top queues the answers itself
  logic [1:0]      in_slot;
  logic            counted;
  logic            take;
  logic            send;

  assign credit     = credits != 3'd0;
  // a candidate leaves with the slot of its beam's bank, which stays in use
  // until the search that sends it has ended
  assign in_slot    = bank_slot[in_data[1:0]][in_data[45]];
  assign counted    = sent[in_slot] == 7'(LIMIT);
  assign end_accept = end_valid && credit;
  assign in_ready   = !end_valid && (credit || counted);
  assign take       = in_valid && in_ready && !counted;
  assign send       = end_accept || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_r <= 1'b0;
      credits <= '0;
    end else begin
      grant_r <= cand_grant;
      credits <= credits + 3'(grant_r) - 3'(send);
    end
  end

  // per-occasion counts, cleared when the slot is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent     <= '0;
      overflow <= '0;
    end else begin
      if (take) begin
        sent[in_slot] <= sent[in_slot] + 7'd1;
      end
      if (in_valid && in_ready && counted && overflow[in_slot] != 8'hff) begin
        overflow[in_slot] <= overflow[in_slot] + 8'd1;
      end
      if (load_valid) begin
        sent[load_slot]     <= '0;
        overflow[load_slot] <= '0;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_end   <= 1'b0;
      cand_data  <= '0;
    end else begin
      cand_valid <= send;
      if (end_accept) begin
        cand_end  <= 1'b1;
        cand_data <= {slot_global[end_slot], 8'd0, end_incomplete, overflow[end_slot], sent[end_slot], 18'd0};
      end else if (take) begin
        cand_end  <= 1'b0;
        cand_data <= {slot_global[in_slot], in_data[44:0]};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(grant_r && credits == 3'd4 && !send));

endmodule
