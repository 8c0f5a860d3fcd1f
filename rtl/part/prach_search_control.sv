module prach_search_control (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           desc_valid,
  input  logic [3:0]           desc_close,
  input  logic [3:0]           desc_bank,
  input  logic [3:0]           inflight,
  output logic [3:0]           search_pop,

  input  logic [1:0][3:0][7:0] par_delay,
  input  logic [1:0][3:0][7:0] par_cell,
  input  logic [1:0][3:0][7:0] par_scale,
  input  logic [1:0][3:0][7:0] par_zone,
  input  logic [1:0][3:0][5:0] par_preamble0,
  input  logic [1:0][3:0][5:0] par_preamble1,
  input  logic [1:0][3:0][7:0] par_noise_scale,

  output logic                 engine_start,
  output logic [7:0]           base_addr,
  output logic [5:0]           start_word,
  output logic [1:0]           start_field,
  output logic [7:0]           zone_last,
  output logic [7:0]           noise_scale,
  output logic [7:0]           scale,
  output logic [1:0][5:0]      preamble,
  input  logic [1:0]           engine_busy,

  input  logic [1:0]           engine_cand_valid,
  input  logic [1:0][5:0]      engine_cand_preamble,
  input  logic [1:0][7:0]      engine_cand_timing,
  input  logic [1:0][20:0]     engine_cand_power,
  output logic [1:0]           engine_cand_accept,

  output logic                 cand_valid,
  input  logic                 cand_ready,
  output logic [45:0]          cand_data
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN
  } state_t;

  state_t      state;
  logic [1:0]  beam;
  logic        bank;

  logic [3:0]  ready;
  logic        found;
  logic [1:0]  pick;

  logic [7:0]  delay;
  logic [7:0]  reduced_delay;
  logic [5:0]  delay_word;

  logic        slot1_turn;
  logic [5:0]  out_preamble;
  logic [7:0]  out_timing;
  logic [20:0] out_power;

  // a close marker is searched once every write of its beam has left the pipeline
  assign ready = desc_valid & desc_close & ~inflight & ~search_pop;

  always_comb begin
    found = 1'b0;
    pick  = '0;
    for (int b = 3; b >= 0; b--) begin
      if (ready[b]) begin
        found = 1'b1;
        pick  = 2'(b);
      end
    end
  end

  // parameters of the beam and bank being searched
  assign delay       = par_delay[bank][beam];
  assign noise_scale = par_noise_scale[bank][beam];
  assign scale       = par_scale[bank][beam];
  assign preamble[0] = par_preamble0[bank][beam];
  assign preamble[1] = par_preamble1[bank][beam];

  assign base_addr = 8'(beam) * 8'd47;

  // d div 3 = (d * 171) >> 9 for d < 256
  assign delay_word = 6'((15'(reduced_delay) * 15'd171) >> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      beam          <= '0;
      bank          <= 1'b0;
      reduced_delay <= '0;
      zone_last     <= '0;
      start_word    <= '0;
      start_field   <= '0;
      engine_start  <= 1'b0;
      search_pop    <= '0;
    end else begin
      engine_start <= 1'b0;
      search_pop   <= '0;
      case (state)
        IDLE: begin
          if (found) begin
            state <= PREPARE;
            beam  <= pick;
            bank  <= desc_bank[pick];
          end
        end
        PREPARE: begin
          state         <= RUN;
          reduced_delay <= (delay >= 8'd139) ? delay - 8'd139 : delay;
          zone_last     <= par_zone[bank][beam] - 8'd1;
          engine_start  <= 1'b1;
        end
        default: begin
          start_word  <= delay_word;
          start_field <= 2'(reduced_delay - 8'(delay_word) * 8'd3);
          if (!engine_start && engine_busy == 2'b00) begin
            state            <= IDLE;
            search_pop[beam] <= 1'b1;
          end
        end
      endcase
    end
  end

  // slot 0 candidates first, then slot 1
  assign slot1_turn = !engine_cand_valid[0] && !engine_busy[0];
  assign cand_valid = engine_cand_valid[0] || (slot1_turn && engine_cand_valid[1]);

  assign engine_cand_accept[0] = cand_ready && engine_cand_valid[0];
  assign engine_cand_accept[1] = cand_ready && slot1_turn && engine_cand_valid[1];

  assign out_preamble = slot1_turn ? engine_cand_preamble[1] : engine_cand_preamble[0];
  assign out_timing   = slot1_turn ? engine_cand_timing[1] : engine_cand_timing[0];
  assign out_power    = slot1_turn ? engine_cand_power[1] : engine_cand_power[0];

  // the bank holds its cell until the end marker of its occasion has left
  assign cand_data = {bank, par_cell[bank][beam], out_preamble, out_timing, out_power, beam};

endmodule
