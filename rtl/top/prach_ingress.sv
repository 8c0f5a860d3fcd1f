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

  logic [3:0][34:0] slot;
  logic [3:0]       slot_full;
  logic [3:0]       slot_full_next;
  logic [3:0]       ready_copy;
  logic [3:0]       accept;
  logic [3:0]       pass;
  logic [3:0]       send_slot;
  logic [3:0]       send_direct;

  // a sample goes straight to the partition register when the slot is empty
  // and the partition has room, and waits in the slot otherwise
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accept[k] = in_valid[k] & in_ready[k];
      pass[k] = ready_copy[k] & ~hold;
      send_slot[k] = slot_full[k] & pass[k];
      send_direct[k] = accept[k] & pass[k];
      slot_full_next[k] = slot_full[k] ? ~pass[k] : accept[k] & ~pass[k];
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= '0;
      ready_copy <= '0;
      part_valid <= '0;
      slot_full <= '0;
    end else begin
      ready_copy <= part_ready;
      part_valid <= send_slot | send_direct;
      slot_full <= slot_full_next;
      in_ready <= ~{4{hold}} & ~slot_full_next;
    end
  end

  // in_ready high means the slot is empty, so the slot takes the port data
  // without looking at in_valid. The partition reads its data only with
  // part_valid, and its register follows the slot or the port every cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (in_ready[k]) begin
        slot[k] <= {in_first[k], in_beam[k], in_q[k], in_i[k]};
      end
      if (slot_full[k]) begin
        {part_first[k], part_beam[k], part_q[k], part_i[k]} <= slot[k];
      end else begin
        {part_first[k], part_beam[k], part_q[k], part_i[k]} <= {in_first[k], in_beam[k], in_q[k], in_i[k]};
      end
    end
  end

endmodule
