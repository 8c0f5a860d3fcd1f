module prach_resolver (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 occasion_ready,
  input  logic [7:0]           occasion_number,
  input  logic [15:0]          occasion_active,
  input  logic [15:0]          occasion_incomplete,
  input  logic [7:0]           occasion_overflow,
  input  logic [3:0][6:0]      occasion_count,
  output logic                 occasion_done,

  output logic                 read_next,
  output logic                 read_en,
  output logic [6:0]           read_addr,
  input  logic [1:0][46:0]     read_data,

  output logic                 report_valid,
  output logic [63:0]          report_data,
  input  logic                 report_ready,

  output logic                 done_valid,
  output logic [7:0]           done_number,
  output logic                 done_incomplete,
  output logic                 done_overflow
);

  localparam int ENTRIES = 32;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    REPORT,
    FINISH
  } state_t;

  state_t                      state;
  logic                        start;

  logic [1:0]                  read_part;
  logic [4:0]                  read_index;
  logic [6:0]                  part_count;
  logic                        part_empty;
  logic                        part_last;
  logic                        read_second;
  logic [1:0]                  read_valid;
  logic [1:0]                  fetch_valid;
  logic [1:0]                  loaded_valid;
  logic [1:0]                  staged_valid;
  logic                        drained;

  logic                        loaded_same;
  logic                        loaded_second;
  logic [46:0]                 loaded_lead;
  logic [1:0][20:0]            staged_input;
  logic                        staged_same;
  logic [1:0][46:0]            staged_word;
  logic [1:0][11:0]            staged_low;
  logic [20:0]                 staged_other;
  logic [1:0]                  cand_valid;
  logic [1:0][46:0]            cand_word;
  logic [1:0][20:0]            cand_low;
  logic [1:0][21:0]            cand_high;
  logic [1:0][13:0]            cand_key;
  logic [1:0][20:0]            cand_power;
  logic [1:0][3:0]             cand_beam;
  logic [1:0][7:0]             cand_timing;
  logic                        cand_same;
  logic [20:0]                 cand_other;
  logic                        cand_near;

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][13:0]    entry_key;
  logic [ENTRIES-1:0][20:0]    entry_power;
  logic [ENTRIES-1:0]          entry_near;
  logic [ENTRIES-1:0][3:0]     entry_beam;
  logic [ENTRIES-1:0][7:0]     entry_timing;
  logic [ENTRIES:0]            free_slot;
  logic [5:0]                  used;
  logic [7:0]                  overflow;

  logic [1:0][ENTRIES-1:0]     match;
  logic [1:0][20:0]            match_power;
  logic [1:0][3:0]             match_beam;
  logic [1:0]                  stronger;
  logic [1:0]                  near_low;
  logic [1:0]                  near_high;
  logic [1:0]                  hit;
  logic [1:0]                  fresh;
  logic [1:0]                  allocate;
  logic [ENTRIES:0]            second_slot;

  logic [5:0]                  report_index;
  logic                        report_next;
  logic                        report_load;
  logic                        report_summary;
  logic [4:0]                  report_entry;
  logic                        summary_written;

  assign start = (state == IDLE) & occasion_ready;

  // read sequence, partition by partition, a pair of words a cycle
  assign part_count = occasion_count[read_part];
  assign part_empty = part_count == 7'd0;
  assign part_last = {1'b0, read_index, 1'b0} + 7'd2 >= part_count;
  assign read_second = {1'b0, read_index, 1'b0} + 7'd1 < part_count;
  assign read_next = (state == READ) & ~part_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_part <= '0;
      read_index <= '0;
      read_valid <= '0;
      fetch_valid <= '0;
      loaded_valid <= '0;
      staged_valid <= '0;
      cand_valid <= '0;
      report_index <= '0;
    end else begin
      read_valid <= {read_next & read_second, read_next};
      fetch_valid <= read_valid;
      loaded_valid <= fetch_valid;
      staged_valid <= {loaded_valid[1] & ~loaded_same, loaded_valid[0]};
      cand_valid <= staged_valid;
      case (state)
        IDLE: begin
          if (occasion_ready) begin
            read_part <= '0;
            read_index <= '0;
            report_index <= '0;
            state <= READ;
          end
        end
        READ: begin
          if (part_empty | part_last) begin
            read_index <= '0;
            read_part <= read_part + 2'd1;
            if (read_part == 2'd3) begin
              state <= REPORT;
            end
          end else begin
            read_index <= read_index + 5'd1;
          end
        end
        REPORT: begin
          if (report_next) begin
            if (report_index == used) begin
              state <= FINISH;
            end else begin
              report_index <= report_index + 6'd1;
            end
          end
        end
        FINISH: begin
          if (summary_written) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign read_en = read_valid[0];

  always_ff @(posedge clk) begin
    read_addr <= {read_part, read_index};
  end

  // pair of one key
  // Two words of one key go on as one candidate, the stronger one with the
  // other's power beside it, because an entry takes one candidate a cycle.
  // On equal power and beam the first of the pair is kept.
  assign loaded_same = loaded_valid[1] & (read_data[0][42:29] == read_data[1][42:29]);
  assign loaded_second = loaded_same
                         & ({read_data[1][20:0], ~read_data[1][46:43]} > {read_data[0][20:0], ~read_data[0][46:43]});
  assign loaded_lead = loaded_second ? read_data[1] : read_data[0];

  // candidate register
  // The near-tie limits are formed here, once per candidate and over two stages,
  // so that each entry keeps a flag instead of the second power. floor(8c / 7) is
  // taken as (c * 0x124924A) >> 24, which is exact for every 21-bit c, and
  // c - floor(c / 8) is split at bit 11 to keep each stage's carry chain short.
  always_ff @(posedge clk) begin
    staged_word[0] <= loaded_lead;
    staged_word[1] <= read_data[1];
    staged_other <= loaded_second ? read_data[0][20:0] : read_data[1][20:0];
    staged_same <= loaded_same;
    cand_same <= staged_same;
    cand_other <= staged_other;
    for (int l = 0; l < 2; l++) begin
      staged_low[l] <= {1'b0, staged_input[l][10:0]} + {1'b0, ~staged_input[l][13:3]} + 12'd1;
      cand_word[l] <= staged_word[l];
      cand_low[l] <= {staged_word[l][20:11] + {3'b111, ~staged_word[l][20:14]} + {9'd0, staged_low[l][11]},
                      staged_low[l][10:0]};
      cand_high[l] <= 22'((46'(staged_word[l][20:0]) * 46'h124924A) >> 24);
    end
  end

  assign staged_input[0] = loaded_lead[20:0];
  assign staged_input[1] = read_data[1][20:0];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cand_power[l] = cand_word[l][20:0];
      cand_timing[l] = cand_word[l][28:21];
      cand_key[l] = cand_word[l][42:29];
      cand_beam[l] = cand_word[l][46:43];
    end
  end

  // the pair's second power as a near tie of the kept one
  assign cand_near = cand_same & (cand_other >= cand_low[0]);

  // compare and update
  // Each entry compares its key with both candidates. The power and beam of
  // the one entry that matches a candidate are taken through an OR for the
  // power comparisons, which keeps them to one set per candidate and off the
  // path through the free-entry vector.
  // The flag holds 8 * second >= 7 * power. A stronger candidate c makes the old
  // power the second, so the flag becomes power >= c - floor(c / 8). Any other
  // candidate can only raise the second, so the flag also sets when
  // power <= c + floor(c / 7). The two candidates of a cycle have different
  // keys, and a new key of the second takes the entry after the first's.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      match_power[l] = '0;
      match_beam[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = entry_valid[e] & (entry_key[e] == cand_key[l]);
        match_power[l] = match_power[l] | (match[l][e] ? entry_power[e] : 21'd0);
        match_beam[l] = match_beam[l] | (match[l][e] ? entry_beam[e] : 4'd0);
      end
      hit[l] = |match[l];
      fresh[l] = cand_valid[l] & ~hit[l];
      stronger[l] = {cand_power[l], ~cand_beam[l]} > {match_power[l], ~match_beam[l]};
      near_low[l] = match_power[l] >= cand_low[l];
      near_high[l] = {1'b0, match_power[l]} <= cand_high[l];
    end
    allocate[0] = fresh[0] & ~free_slot[ENTRIES];
    second_slot = allocate[0] ? free_slot << 1 : free_slot;
    allocate[1] = fresh[1] & ~second_slot[ENTRIES];
  end

  // The overflow count needs no saturation because 256 candidates and 32
  // entries leave at most 224 overflows. A merged pair that finds no entry
  // counts as two candidates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      free_slot <= {{ENTRIES{1'b0}}, 1'b1};
      used <= '0;
      overflow <= '0;
    end else if (start) begin
      entry_valid <= '0;
      free_slot <= {{ENTRIES{1'b0}}, 1'b1};
      used <= '0;
      overflow <= '0;
    end else begin
      entry_valid <= entry_valid | (allocate[0] ? free_slot[ENTRIES-1:0] : '0)
                     | (allocate[1] ? second_slot[ENTRIES-1:0] : '0);
      free_slot <= allocate[1] ? second_slot << 1 : second_slot;
      used <= used + 6'(allocate[0]) + 6'(allocate[1]);
      overflow <= overflow + 8'(fresh[0] & ~allocate[0]) + 8'(fresh[0] & ~allocate[0] & cand_same)
                  + 8'(fresh[1] & ~allocate[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[0] & free_slot[e]) begin
        entry_key[e] <= cand_key[0];
        entry_power[e] <= cand_power[0];
        entry_beam[e] <= cand_beam[0];
        entry_timing[e] <= cand_timing[0];
        entry_near[e] <= (cand_power[0] == 21'd0) | cand_near;
      end else if (allocate[1] & second_slot[e]) begin
        entry_key[e] <= cand_key[1];
        entry_power[e] <= cand_power[1];
        entry_beam[e] <= cand_beam[1];
        entry_timing[e] <= cand_timing[1];
        entry_near[e] <= cand_power[1] == 21'd0;
      end else if (cand_valid[0] & match[0][e] & stronger[0]) begin
        entry_power[e] <= cand_power[0];
        entry_beam[e] <= cand_beam[0];
        entry_timing[e] <= cand_timing[0];
        entry_near[e] <= near_low[0] | cand_near;
      end else if (cand_valid[0] & match[0][e] & near_high[0]) begin
        entry_near[e] <= 1'b1;
      end else if (cand_valid[1] & match[1][e] & stronger[1]) begin
        entry_power[e] <= cand_power[1];
        entry_beam[e] <= cand_beam[1];
        entry_timing[e] <= cand_timing[1];
        entry_near[e] <= near_low[1];
      end else if (cand_valid[1] & match[1][e] & near_high[1]) begin
        entry_near[e] <= 1'b1;
      end
    end
  end

  // reports
  assign drained = ~read_en & ~(|fetch_valid) & ~(|loaded_valid) & ~(|staged_valid) & ~(|cand_valid);
  assign report_load = ~report_valid | report_ready;
  assign report_next = report_load & drained & (state == REPORT);
  assign report_entry = report_index[4:0];
  assign summary_written = report_valid & report_ready & report_summary;
  assign occasion_done = summary_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_summary <= 1'b0;
    end else if (report_load) begin
      report_valid <= report_next;
      report_summary <= report_index == used;
    end
  end

  always_ff @(posedge clk) begin
    if (report_next) begin
      if (report_index == used) begin
        report_data <= {1'b1, occasion_number, used, overflow, occasion_overflow, 1'b0,
                        occasion_incomplete, occasion_active};
      end else begin
        report_data <= {1'b0, occasion_number, entry_key[report_entry], entry_timing[report_entry],
                        entry_beam[report_entry], entry_near[report_entry], 7'd0,
                        entry_power[report_entry]};
      end
    end
  end

  // occasion done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_number <= '0;
      done_incomplete <= 1'b0;
      done_overflow <= 1'b0;
    end else begin
      done_valid <= summary_written;
      if (summary_written) begin
        done_number <= occasion_number;
        done_incomplete <= |occasion_incomplete;
        done_overflow <= (overflow != 8'd0) | (occasion_overflow != 8'd0);
      end
    end
  end

endmodule
