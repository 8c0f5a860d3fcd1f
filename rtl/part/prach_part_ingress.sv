module prach_part_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [1:0]  smp_beam,
  input  logic        smp_first,
  output logic        smp_ready,

  input  logic        bist_run,

  output logic        head_valid,
  output logic [1:0]  head_beam,
  output logic        head_first,
  output logic [15:0] head_i,
  output logic [15:0] head_q,
  input  logic        head_pop,
  input  logic        head_blocked
);

  // smp_ready stays high while at most two samples are held or in the pin
  // flop, and the four that the boundary flops can still deliver then find
  // room. A limit of one lowers smp_ready at the full rate when the four
  // flags of an occasion come close together.
  localparam int DEPTH = 6;
  localparam int LIMIT = 2;

  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [1:0]  in_beam;
  logic        in_first;

  logic [DEPTH-1:0][34:0] entries;
  logic [2:0]             count;
  logic                   bist_hold;

  // pin flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_i     <= smp_i;
    in_q     <= smp_q;
    in_beam  <= smp_beam;
    in_first <= smp_first;
  end

  // sample buffer, shifting towards entry 0 so that the head comes from flops
  logic [2:0]             fill;
  logic [DEPTH-1:0][34:0] shifted;

  assign fill    = head_pop ? count - 3'd1 : count;
  assign shifted = entries >> 35;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (in_valid && 3'(slot) == fill) begin
        entries[slot] <= {in_first, in_beam, in_q, in_i};
      end else if (head_pop) begin
        entries[slot] <= shifted[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(in_valid) - 3'(head_pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_first, head_beam, head_q, head_i} = entries[0];

  // window and bist hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      bist_hold <= bist_hold | bist_run;
      smp_ready <= !bist_hold && !bist_run && !head_blocked
                   && (count + 3'(in_valid) <= 3'(LIMIT));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && count == 3'(DEPTH) && !head_pop));

endmodule
