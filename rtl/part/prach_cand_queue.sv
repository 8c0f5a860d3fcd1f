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

  localparam int DEPTH = 4;
  localparam int LIMIT = 64;

  logic [DEPTH-1:0][46:0] entries;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic                   full;

  logic [1:0][6:0]        sent;
  logic [1:0][7:0]        overflow;

  logic                   grant_r;
  logic [2:0]             credits;
  logic                   send;

  // an end marker takes the write port ahead of the correlator
  logic        take;
  logic        write;
  logic [46:0] write_word;
  logic        in_bank;

  assign full       = count == 3'(DEPTH);
  assign in_ready   = !full && !end_valid;
  assign end_accept = end_valid && !full;
  assign in_bank    = in_data[45];
  assign take       = in_valid && in_ready && sent[in_bank] != 7'(LIMIT);
  assign write      = end_accept || take;
  assign write_word = end_accept
                      ? {1'b1, end_bank, end_number, end_incomplete, overflow[end_bank], sent[end_bank], 18'd0}
                      : {1'b0, in_data};

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_ptr] <= write_word;
    end
  end

  assign send = credits != 3'd0 && count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      grant_r   <= 1'b0;
      credits   <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count   <= count + 3'(write) - 3'(send);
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
      if (in_valid && in_ready && !take && overflow[in_bank] != 8'hff) begin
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
      if (send) begin
        {cand_end, cand_data} <= entries[read_ptr];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(grant_r && credits == 3'd4 && !send));

endmodule
