module prach_cand_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [45:0] in_data,

  input  logic        load_valid,
  input  logic        load_bank,
  input  logic        end_valid,
  input  logic        end_bank,
  input  logic [7:0]  end_number,
  input  logic [3:0]  end_incomplete,
  output logic        end_accept,

  input  logic        cand_grant,
  output logic        cand_valid,
  output logic        cand_end,
  output logic [45:0] cand_data
);

  localparam int LIMIT = 64;

  logic [1:0][6:0] sent;
  logic [1:0][7:0] overflow;

  logic            grant_r;
  logic [2:0]      credits;
  logic            credit;

  // the output flops are the only buffer: the search and the sequencer hold
  // their word until it is taken here, and the top queues the answers itself
  logic            in_bank;
  logic            counted;
  logic            take;
  logic            send;

  assign credit     = credits != 3'd0;
  assign in_bank    = in_data[45];
  assign counted    = sent[in_bank] == 7'(LIMIT);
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

  // per-occasion counts, cleared when the bank is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent     <= '0;
      overflow <= '0;
    end else begin
      if (take) begin
        sent[in_bank] <= sent[in_bank] + 7'd1;
      end
      if (in_valid && in_ready && counted && overflow[in_bank] != 8'hff) begin
        overflow[in_bank] <= overflow[in_bank] + 8'd1;
      end
      if (load_valid) begin
        sent[load_bank]     <= '0;
        overflow[load_bank] <= '0;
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
        cand_data <= {end_bank, end_number, end_incomplete, overflow[end_bank], sent[end_bank], 18'd0};
      end else if (take) begin
        cand_end  <= 1'b0;
        cand_data <= in_data;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(grant_r && credits == 3'd4 && !send));

endmodule
