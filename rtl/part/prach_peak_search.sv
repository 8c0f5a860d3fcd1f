module prach_peak_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  base_addr,
  input  logic [5:0]  start_word,
  input  logic [1:0]  start_field,
  input  logic [7:0]  zone_last,
  input  logic [7:0]  noise_scale,
  input  logic [7:0]  scale,
  input  logic [5:0]  preamble,
  output logic        busy,

  output logic        read_req,
  output logic [7:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [62:0] read_data,

  output logic        cand_valid,
  output logic [5:0]  cand_preamble,
  output logic [7:0]  cand_timing,
  output logic [20:0] cand_power,
  input  logic        cand_accept
);

  localparam logic [5:0]  LAST_WORD     = 6'd46;
  localparam logic [5:0]  WORDS         = 6'd47;
  localparam logic [7:0]  LAGS          = 8'd139;
  localparam logic [11:0] QUIET_DIVISOR = 12'd2224;

  typedef enum logic [2:0] {
    IDLE,
    TOTAL,
    QUIET_LIMIT,
    NOISE,
    PEAK_LIMIT,
    WALK
  } state_t;

  state_t      state;
  logic [5:0]  fetch_word;
  logic [7:0]  progress;
  logic        outstanding;

  logic [62:0] word;
  logic        word_valid;
  logic        word_end;
  logic [1:0]  field;
  logic        first_word;
  logic [2:0]  field_mask;

  logic [28:0] acc;
  logic [7:0]  noise_count;

  logic [7:0]  position;
  logic [5:0]  zone_preamble;
  logic [20:0] peak;
  logic [7:0]  peak_position;

  logic        limit_start;
  logic        limit_busy;
  logic [21:0] limit;
  logic        quiet_phase;

  logic [20:0] field0;
  logic [20:0] field1;
  logic [20:0] field2;
  logic [22:0] word_sum;
  logic [1:0]  word_count;
  logic        scan_done;

  logic        walking;
  logic        walk_done;
  logic [20:0] value;
  logic        take;
  logic [20:0] best;
  logic [7:0]  best_position;
  logic        zone_end;
  logic        stall;
  logic        consume;
  logic        word_done;
  logic        load;
  logic [5:0]  next_word;
  logic        issue;

  assign busy    = (state != IDLE);
  assign walking = (state == WALK);

  function automatic logic [20:0] field_of(input logic [62:0] data, input logic [1:0] index);
    case (index)
      2'd0:    field_of = data[20:0];
      2'd1:    field_of = data[41:21];
      default: field_of = data[62:42];
    endcase
  endfunction

  // total, then the noise limit, then nsum and ncount, then the peak limit
  assign quiet_phase = (state == TOTAL) || (state == QUIET_LIMIT);
  assign scan_done   = word_valid && word_end && (state == TOTAL || state == NOISE);
  assign limit_start = scan_done;

  // a lag is quiet when S < ceil(total * noise_scale / 2224)
  // a zone gives a candidate when peak > floor(scale * nsum / (16 * ncount))
  prach_muldiv u_limit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (limit_start),
    .round_up     (quiet_phase),
    .multiplicand (acc),
    .multiplier   (quiet_phase ? noise_scale : scale),
    .divisor      (quiet_phase ? QUIET_DIVISOR : {noise_count, 4'b0}),
    .busy         (limit_busy),
    .quotient     (limit)
  );

  // word scans at one word a cycle
  assign field0     = word[20:0];
  assign field1     = word[41:21];
  assign field2     = word[62:42];
  assign word_sum   = 23'(field_mask[0] ? field0 : 21'd0)
                    + 23'(field_mask[1] ? field1 : 21'd0)
                    + 23'(field_mask[2] ? field2 : 21'd0);
  assign word_count = 2'(field_mask[0]) + 2'(field_mask[1]) + 2'(field_mask[2]);

  // zone walk over corrected lags
  assign value         = field_of(word, field);
  assign take          = (position == 8'd0) || (value > peak);
  assign best          = take ? value : peak;
  assign best_position = take ? position : peak_position;
  assign zone_end      = (position == zone_last);
  assign walk_done     = (progress == LAGS);
  assign stall         = zone_end && cand_valid;
  assign consume       = walking && word_valid && !stall && !walk_done;
  assign word_done     = consume && (field == (word_end ? 2'd0 : 2'd2));
  assign load          = walking && read_valid && (!word_valid || word_done);
  assign next_word     = (fetch_word == LAST_WORD) ? 6'd0 : fetch_word + 6'd1;

  // a word that arrives while the walk is stalled is dropped and read again
  assign issue = walking ? ((!outstanding || read_valid) && !walk_done)
                         : ((state == TOTAL || state == NOISE) && fetch_word != WORDS);

  assign read_req  = issue;
  assign read_addr = base_addr + 8'(load ? next_word : fetch_word);

  // the walk holds at the next zone end while a candidate waits, so the zone
  // counter has moved on by exactly one
  assign cand_preamble = zone_preamble - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      fetch_word    <= '0;
      progress      <= '0;
      outstanding   <= 1'b0;
      word_valid    <= 1'b0;
      word_end      <= 1'b0;
      field         <= '0;
      first_word    <= 1'b0;
      field_mask    <= '0;
      position      <= '0;
      zone_preamble <= '0;
      cand_valid    <= 1'b0;
    end else begin
      if (cand_accept) begin
        cand_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state      <= TOTAL;
            fetch_word <= '0;
            progress   <= '0;
            word_valid <= 1'b0;
          end
        end

        TOTAL, NOISE: begin
          if (read_grant) begin
            fetch_word <= fetch_word + 6'd1;
          end
          word_valid <= read_valid;
          if (read_valid) begin
            progress <= progress + 8'd1;
            word_end <= (progress == 8'(LAST_WORD));
            // word 46 holds lag 138 alone
            for (int i = 0; i < 3; i++) begin
              field_mask[i] <= (i == 0 || progress != 8'(LAST_WORD))
                            && ((state == TOTAL) || ({1'b0, field_of(read_data, 2'(i))} < limit));
            end
          end
          if (scan_done) begin
            state <= (state == TOTAL) ? QUIET_LIMIT : PEAK_LIMIT;
          end
        end

        QUIET_LIMIT: begin
          if (!limit_busy) begin
            state      <= NOISE;
            fetch_word <= '0;
            progress   <= '0;
            word_valid <= 1'b0;
          end
        end

        PEAK_LIMIT: begin
          if (!limit_busy) begin
            state         <= WALK;
            fetch_word    <= start_word;
            progress      <= '0;
            outstanding   <= 1'b0;
            word_valid    <= 1'b0;
            first_word    <= 1'b1;
            position      <= '0;
            zone_preamble <= preamble;
          end
        end

        default: begin
          outstanding <= (issue && read_grant) || (outstanding && !read_valid);
          if (load) begin
            fetch_word <= next_word;
            word_valid <= 1'b1;
            word_end   <= (fetch_word == LAST_WORD);
            field      <= first_word ? start_field : 2'd0;
            first_word <= 1'b0;
          end else if (word_done) begin
            word_valid <= 1'b0;
          end else if (consume) begin
            field <= field + 2'd1;
          end
          if (consume) begin
            progress <= progress + 8'd1;
            if (zone_end) begin
              position      <= '0;
              zone_preamble <= zone_preamble + 6'd1;
              if ({1'b0, best} > limit) begin
                cand_valid <= 1'b1;
              end
            end else begin
              position <= position + 8'd1;
            end
          end
          if (walk_done && !outstanding && !cand_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // datapath registers on gated clocks
  logic       clear;
  logic [3:0] enable;
  logic [3:0] gclk;

  assign clear     = (state == IDLE) || (state == QUIET_LIMIT && !limit_busy);
  assign enable[0] = clear || ((state == TOTAL || state == NOISE) && word_valid);
  assign enable[1] = load || (!walking && read_valid);
  assign enable[2] = consume;
  assign enable[3] = consume && zone_end && !cand_valid;

  for (genvar g = 0; g < 4; g++) begin : gen_gate
    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[g]),
      .test_enable (scan_en),
      .gclk        (gclk[g])
    );
  end

  always_ff @(posedge gclk[0]) begin
    acc         <= clear ? '0 : acc + 29'(word_sum);
    noise_count <= clear ? '0 : noise_count + 8'(word_count);
  end

  always_ff @(posedge gclk[1]) begin
    word <= read_data;
  end

  always_ff @(posedge gclk[2]) begin
    peak          <= best;
    peak_position <= best_position;
  end

  always_ff @(posedge gclk[3]) begin
    cand_timing <= best_position;
    cand_power  <= best;
  end

endmodule
