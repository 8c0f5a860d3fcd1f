module prach_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,
  input  logic [3:0][15:0] in_i,
  input  logic [3:0][15:0] in_q,
  input  logic [3:0][1:0]  in_beam,
  input  logic [3:0]       in_first,
  output logic [3:0]       part_valid,
  output logic [3:0][15:0] part_i,
  output logic [3:0][15:0] part_q,
  output logic [3:0][1:0]  part_beam,
  output logic [3:0]       part_first,
  input  logic [3:0]       part_ready
);

  logic [3:0][1:0][34:0] slot;
  logic [3:0]            write_slot;
  logic [3:0]            read_slot;
  logic [3:0][1:0]       fill;
  logic [3:0][1:0]       fill_next;
  logic [3:0]            ready_copy;
  logic [3:0]            accept;
  logic [3:0]            send;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accept[k] = in_valid[k] & in_ready[k];
      send[k] = (fill[k] != 2'd0) & ready_copy[k] & ~hold;
      fill_next[k] = fill[k] + {1'b0, accept[k]} - {1'b0, send[k]};
    end
  end

  // handshake and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= '0;
      ready_copy <= '0;
      part_valid <= '0;
      fill <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      ready_copy <= part_ready;
      part_valid <= send;
      fill <= fill_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ send;
      for (int k = 0; k < 4; k++) begin
        in_ready[k] <= ~hold & (fill_next[k] != 2'd2);
      end
    end
  end

  // the free slot takes the port data whenever in_ready is high, which keeps
  // in_valid off the data enables
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (in_ready[k]) begin
        slot[k][write_slot[k]] <= {in_first[k], in_beam[k], in_q[k], in_i[k]};
      end
      if (send[k]) begin
        {part_first[k], part_beam[k], part_q[k], part_i[k]} <= slot[k][read_slot[k]];
      end
    end
  end

endmodule
